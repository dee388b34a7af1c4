Whole flow and sign-off from a clean checkout
=============================================

This run is the closing evidence for the block: one ``make signoff`` on a
fresh clone of commit 875d347 (release 1.1), with an empty ``build/``, so
that every stage from synthesis to the hand-off views was made from the
committed files and nothing else. Every figure here comes from this run's
output, its stage logs and its sign-off report, unless it names another.

How it ran
----------

A clone of the repository was made in a folder of its own, with ``build/``
a plain empty folder there, and started as::

    env -i PATH=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty folder> \
        /usr/bin/time -v make signoff SIGNOFF_JOBS=12 THREADS=8

Nothing else heavy ran on the machine while it ran (15 cores, 47 GB, no
swap). It started at 21:55:15 UTC and ended at 02:00:54 UTC, **4 h 05 min
38 s**, with exit status 0. The largest resident set of any process in it
was 46,975,084 kB (the detailed router).

=========================================  ============  ======================
Stage                                      Wall time     Output
=========================================  ============  ======================
Synthesis                                  6 min 50 s    scan-ready netlist
Floorplan and unit cells                   11 s          floorplan database
Power grid                                 2 min 7 s     grid database
Placement (global on 4 threads)            10 min 48 s   placed database
Clock tree                                 12 min 29 s   tree database
Global route                               9 min 4 s     0 overflow
Detailed-route stage: repairs before       17 min 30 s   repaired input
routing (hold margins, three corners, both
modes, test-control splits, leaf buffers)
Detailed router (10 threads)               1 h 45 min    0 violations
Detailed-route stage in all                2 h 10 min    routed database
Post-route ECO (8 threads)                 19 min 2 s    6 swaps, 0 failing
Final views, GDS, LEF abstract             56 s
SPEF and Liberty at SS and at FF           9 min 0 s     one corner a session
``signoff run --record -j 12``             32 min        SIGNOFF PASS
Project checks and views checks            12 min 26 s   all pass
=========================================  ============  ======================

The router's iterations, from its own log (its memory figures are in MB as
it prints them):

=========  ============  ===========  ===========
Iteration  Wall time     Violations   Peak memory
=========  ============  ===========  ===========
0          28 min 11 s   37,627       41,796 MB
1          35 min 49 s   6,510        45,874 MB
2          25 min 1 s    5,016        45,874 MB
3          11 min 15 s   143          45,874 MB
4          1 min 22 s    5            45,874 MB
5          51 s          2            45,874 MB
6          48 s          2            45,874 MB
7          2 min 22 s    0            45,874 MB
=========  ============  ===========  ===========

The router's peak stays above the about 40 GB that the closure work aimed
for, as in layout F's run (runs/layout_f.rst). At ten threads it ran to the
end with no swap; ``free`` read 3 GB available at its busiest reading
(iterations 1 and 2).

The verdict
-----------

The sign-off step ended (summary lines in runs/clean_checkout_signoff.txt)::

    SIGNOFF PASS eder_sre: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

The project checks that followed all passed: utilization 57.1% of the
39,875 um2 L core; notch empty and obstructed on M1 to M9; every port group
on its edge; SRAM columns mirrored with their pins facing the channel; 16
chains (842 to 843 ``clk`` flops, 86 ``fabric_clk``); signals on M7 and
below; SLVT 23.2% of 126,989 cells; 10 loop paths, worst +109.7 ps; SRAM
column drop 0.87% at worst; scan shift through all 16 chains; no control
output unknown after reset; the abstract's size, cover on M1 to M9, 207 pins
and supplies. The clock-slew check had nothing to judge (neither SDC limits
clock-path slew) and says so. The views checks passed: Liberty at SS and at
FF against the layout (237 setup and 234 hold figures equal, clock to output
within 0.10 ps at SS), and the LEF against the GDS (outline, cover, 207 pins
with 226 shapes).

Against layout F
----------------

The sign-off report's figures were compared one by one with those of layout
F's sign-off run in the earlier build folder (runs/layout_f_signoff.txt):
of its 95 figures, 94 are equal and one differs, the RTL simulation's run
time (24.7 s against 28.1 s); of its 258 item lines, all are equal but for
the folder named in five of them. Setup at SS is +25.3 ps, hold at FF +0.2 ps, TT +7.3 ps and SS +10.7 ps
in both modes, slew 308.5 ps at worst, power 45.07 mW, static drop 1.27% on
VDD, 126,989 placed cells and 931,927 um of wire, as in release 1.1.

The final DEF and the scan-inserted netlist are byte-equal to layout F's.
The SPEF differs only in its date line, and the GDS only in its 184 date
stamps (one library and 183 structure records), found by reading both
files' records. The hand-off LEF abstract is byte-equal to ``views/``. The
post-route ECO stage's log lines (its checks and its six swaps) are equal to
layout F's.

Stages before detailed route did not repeat byte for byte. The netlist, the
floorplan and the grid databases are equal to the build folder's; the placed,
tree and global-route databases differ in bytes, and their logs differ in a
few counts: the placement's mirroring step reports 42,817 mirrored cells
against 42,816 in the build folder's log, the tree stage's 45,816 against
45,818, and global route 3 vias fewer. The build folder's logs were not
shown to be those of the runs that made its databases, so this does not
prove that the placer differs from run to run; OpenROAD's change "dpl: make
optimize_mirroring deterministic" (pull request 10573) addresses a
mirroring step that was not repeatable. From detailed route on, the router's
violation counts per iteration are those of layout F's run, and the result
is the same layout.

The release bars
----------------

``signoff run signoff/eder_sre.toml --release -j 10``, with an output
folder of its own, then ran in the same clone on the same build folder, from
02:02:10 to 02:38:56 UTC (37 minutes, partly beside a CI run), and ended
(summary lines in runs/clean_checkout_release.txt)::

    SIGNOFF PASS eder_sre: 30 passed; not applicable: frozen, antenna,
    levels, faults

What this run leaves open
-------------------------

Nothing in the sign-off. The open items of release 1.1 other than the clean
checkout stay as they were (release note, What is open): the thin hold
margin at FF, hold margins derived from layout D, the ECO stage's counting
fault, and the typical-only SRAM model.
