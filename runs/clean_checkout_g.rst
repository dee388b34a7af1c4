Whole flow and sign-off of release 1.3 from a clean checkout
============================================================

One ``make signoff THREADS=8`` on a fresh clone of commit 520cdf4 (release
1.3), with an empty ``build/``, so that every stage from synthesis to the
hand-off views was made from the committed files. Every figure here comes
from this run's output, its stage logs and its sign-off report
(``build/signoff/eder_sre/report.json`` in the clone), unless it names
another. The layout that it made is called G' here, since it is not
layout G.

How it ran
----------

The clone was made in a folder of its own, with ``build/`` a plain empty
folder there, and started with an empty HOME as::

    make signoff THREADS=8

so the sign-off step ran with ``-j 8``. For its first hour a ``signoff run
--release -j 6`` ran beside it, in the build folder of layout G
(runs/layout_g_release.txt). A 16 GB swap file was switched on for the
detailed router; the router's resident set reached 46.8 GB, ``MemAvailable``
fell to 737 MB at its lowest (sampled every 30 s), and no swap was used.
The run started at 02:09 UTC and took **4 h 04 min 38 s**. Its exit status
was 1, from the rebuilt check and the views checks (below).

=========================================  ============  ======================
Stage                                      Ended (UTC)   Output
=========================================  ============  ======================
Synthesis                                  02:13:59      netlist, byte-equal to
                                                         layout G's
Floorplan, unit cells, power grid          02:15:54      grid database,
                                                         byte-equal to G's
Placement                                  02:26:39      placed database
Clock tree                                 02:37:53      tree database
Global route                               02:45:28      0 overflow
Repairs before routing                     03:04:31      router's input
Detailed router (10 threads)               04:37:28      0 violations after
                                                         iteration 5
Post-route ECO                             05:01:44      ECO database
Final views, GDS, LEF abstract             05:02:36
SPEF and Liberty at SS and at FF           05:10:41      one corner a session
``signoff run --record -j 8``              06:01:13      SIGNOFF FAIL, rebuilt
Project checks, views checks               06:12:37      project checks pass,
                                                         Liberty checks fail
=========================================  ============  ======================

The router's iterations, from its log, against layout G's:

=========  ===========  ===========  =================
Iteration  Violations   Wall time    Layout G's count
=========  ===========  ===========  =================
0          39,217       22 min 54 s  39,969
1          6,851        30 min 15 s  6,660
2          5,310        20 min 38 s  5,269
3          164          11 min 9 s   214
4          4            1 min 11 s   10
5          0            4 s          (0 after 7)
=========  ===========  ===========  =================

Where G' parts from layout G
----------------------------

The netlist, the floorplan and the grid databases are byte-equal to the
build folder's. The placement log equals layout G's line for line up to the
mirroring step, which reports 45,108 mirrored cells against 45,107, and the
placed databases, read cell by cell (master, location and orientation of
all 128,950 cells), differ in one cell only:
``u_covariance/g_multiplier[1].u_multiplier/_2715_`` (AND2x2) is MY in G'
and R0 in layout G. Every later stage differs from there: the tree stage's
mirroring reports 48,540 against 48,538, global route 71 vias fewer, and
the final DEF differs throughout.

The placement stage was then rerun in a scratch folder from layout G's grid
database up to the mirroring step, and ``optimize_mirroring`` was run four
times on that database, each in a session of its own, twice on eight
threads and twice on one. The cells' places before mirroring equal both
layouts' in every cell, and all four runs mirrored 45,107 cells and left
the AND2x2 at R0, as in layout G. So the step that parted the layouts gave
layout G's answer every time it ran on a loaded database, and G''s answer
once, inside the whole placement session. The cause inside the tool was
not found.

The verdict
-----------

The sign-off step ended (summary lines in runs/clean_checkout_g_signoff.txt)::

    SIGNOFF FAIL eder_sre (not signed off): 27 passed; failed: rebuilt;
    not applicable: lock, frozen, antenna, levels, faults, record

The rebuilt check failed because ``views/`` holds layout G's Liberty
models and the flow built G''s: 303 entries of each model differ, the
largest at ``cap_start``, whose pin capacitance is 2.32 fF in G' against
1.76 fF in G at SS. The LEF abstract is equal. The lock check had nothing
to compare in the clone's folder, and the record check only wrote the
figures. Every other check passed on G' at the same targets:

=====================  ==================  ==================
Figure                 G' (this run)       Layout G
=====================  ==================  ==================
Setup, SS              +22.5 ps            +33.7 ps
Hold, FF               +0.045 ps           +0.5 ps
Hold, TT and SS        +3.7 ps, +3.9 ps    +3.1 ps, +8.5 ps
Slew, worst            286.8 ps            297.2 ps
Capacitance, worst     15.9 fF             15.5 fF
Clock-pin slew, TT     31.6 ps             30.4 ps
Port skew, clk, SS     29.6 ps             26.5 ps
Power, TT              46.07 mW            46.07 mW
Static drop            VDD 1.14%,          VDD 1.14%,
                       VSS 1.02%           VSS 1.01%
Cell area              17,545 um2          17,544 um2
Wire                   961,980 um          962,010 um
Mutants                28 of 30, 18 of 20  28 of 30, 18 of 20
=====================  ==================  ==================

The project checks all passed on G': utilization 58.4%, SLVT 22.9% of
131,336 cells, 16 chains of 869 to 870 ``clk`` flops and 86 ``fabric_clk``
flops shifted through, 10 loop paths with the worst at +96.5 ps, SRAM
column drop 0.90% at worst, no control output unknown after reset, and the
abstract's outline, cover and 207 pins. The views checks compared the
committed models with G' and failed, as they must for another layout: the
setup and hold figures at the capture ports differ by up to 30.1 ps at SS
and 15.8 ps at FF, clock to output by up to 4.5 ps. The LEF check did not
run, since make stopped at the Liberty check; the rebuilt check found the
LEF equal.

What this run shows and leaves open
-----------------------------------

``make`` rebuilds from the committed files a layout that meets every target
of the sign-off, but not layout G: one cell's orientation at placement
parts the two, and G''s views differ from the committed ones by up to 30 ps
at the capture ports. Release 1.3 stays layout G, whose views are in
``views/`` and whose whole run ended SIGNOFF PASS in its build folder
(runs/layout_g.rst). Hold at FF is met by 0.045 ps on G', against 0.5 ps on
G, so the hold margin at FF rests on the layout that the run happens to
make.

Not done here: a second clean build to see how often the mirroring step
parts, and a placement stage that runs ``optimize_mirroring`` on a database
that it has just read, which gave layout G's answer four times out of four
in the scratch runs. Either changes the placement stage and so needs a new
layout and its whole run.
