Layout G: release 1.3 from synthesis
====================================

Layout G is the first layout of the RTL with the empty record's model orders
and the two peak-input mends (design review, Findings on the record-order
queue and buffer release). The RTL changed in ``capture``, ``peak_in``,
``pairing`` and the top, so every stage ran again from synthesis with the
committed scripts, in the build folder of this work. Each figure here names
the log or report that gave it.

How it ran
----------

``make views THREADS=8`` started at 20:27 UTC and was started three times,
each from the stage that had changed:

==========  ==================================================================
Start       Outcome
==========  ==================================================================
1 (20:27)   stopped in global route, on the flow's own overflow gate
2 (20:59)   global route again, detailed route, then stopped in the post-route
            ECO stage (STA-0125)
3 (23:00)   post-route ECO, final views, GDS, LEF, SPEF and both Liberty
            models, done at 23:16
==========  ==================================================================

``make signoff SIGNOFF_JOBS=12 THREADS=8`` then ran on the same build folder
with every stage up to date, from 23:17.

The global-route stop
---------------------

The first global route ended with no overflow on any layer, but the stage
stopped::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 1/50
    [INFO GRT-0102] Start extra iteration 2/50
    ...
    Total          5243533       1626697           31.02%             0 /  0 /  0
    Error: route.tcl, 87 global route overflow, see build/flow/reports/groute_congestion.rpt

The stage stopped on any non-empty congestion file. This one listed two 2D
edges near (120, 101) um one track over capacity (``capacity:18 usage:19``,
``on Layer -``), which layer assignment had resolved: the router printed no
GRT-0115, so its own overflow count was 0. The incremental routes after
repair write no such file at all, so the same gate there could never fire.
Every global route of the flow now runs without ``-allow_congestion``, so
that the router's own verdict (GRT-0116) stops the stage on overflow
(commit d55fb0d). The second start reran only the global-route stage.

The post-route ECO stop
-----------------------

The ECO stage's clock-side hold swaps stopped on a tree buffer::

    eco: clock-side hold swaps: 6 endpoints under 0 ps, worst -3.2 ps
    [ERROR STA-0125] instance 'clkbuf_leaf_13_u_jacobi/g_a_column[2].gated_clk' not found.

The buffer's name holds its net's divider and brackets, and the stage swapped
cells by name, which the timer reads as hierarchy. Layout F's swaps never met
such a buffer. The stage now passes the timer's cell object (commit
2b479ad). Before the stage first ran, its 5 ps margins were made to reach
``find_timing_paths`` in ps, the timer's unit; they had been converted to
seconds, so layout F's stage counted paths under 0 ps (commit 5ee3e5b;
design review, Findings from layout F). Every stage's scripts are those of
commit 2b479ad, whose flow files are unchanged on later commits.

Stages
------

=============================  ==============  ==============================
Stage                          Finished (UTC)  Figures
=============================  ==============  ==============================
Synthesis                      20:31           119,494 cells, 15,122 um2
                                               (unit_cells.txt); peak_in
                                               6,312 cells, 964 flops
Floorplan, grid                20:32
Placement                      20:37           22,539 um2, 46% of the core
Clock tree with repair         20:45           clk +1.4 ps setup (SS), +6.0 ps
                                               hold (FF), placement estimates
Global route with repair       21:06           0 overflow; clk +0.6 ps setup,
                                               -1.3 ps hold at FF over 9
                                               endpoints (repaired next)
Detailed-route stage repairs   21:17           clk +20.0 ps setup, hold FF
                                               +9.9 ps, TT +12.7, SS +18.3,
                                               both modes, global-route RC
Detailed router (10 threads)   22:32           0 violations after 7
                                               iterations, 1 h 15 min
Post-route ECO                 23:09           35 Vt swaps, no wire changed
Final views, GDS, LEF, SPEF,   23:16
Liberty
=============================  ==============  ==============================

The router's iterations, from its log:

=========  ============  ===========  ===========
Iteration  Wall time     Violations   Peak memory
=========  ============  ===========  ===========
0          18 min 04 s   39,969       42,835 MB
1          23 min 53 s   6,660        46,577 MB
2          16 min 34 s   5,269        46,577 MB
3          8 min 23 s    214          46,577 MB
4          1 min 23 s    10           46,577 MB
5          1 min 20 s    5            46,577 MB
6          under 1 min   0            46,577 MB
=========  ============  ===========  ===========

During iteration 1 the machine's free memory fell to about 1 GB with the
router at 46.3 GB resident, so a 16 GB swap file was switched on beside the
run. ``free`` read no swap in use at each later look; the router was not
slowed measurably, but the run did depend on that file being there.

Post-route ECO
--------------

On the sign-off's extraction of the routed layout (``build/flow/logs/eco.log``)::

    slack: clk slow max worst 33.7 ps, total 0.0 ps over 0 endpoints
    slack: clk fast min worst -3.2 ps, total -10.0 ps over 5 endpoints
    eco: round 0: setup endpoints under 5 ps 0, hold endpoints under 5 ps 100 (both modes, three corners), slew 0, capacitance 0, clock pins over 55.0 ps at TT 0
    eco: hold pass 1: 100 paths under the margin, 21 cells slowed to L
    eco: clock-side hold swap: clkbuf_leaf_13_u_jacobi/g_a_column[2].gated_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL kept: 2 endpoints under 0 ps, worst -2.1 ps
    eco: clock-side hold swap: clkbuf_leaf_5_u_jacobi/g_a_column[1].gated_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL kept: 0 endpoints under 0 ps, worst 1000000000.0 ps
    eco: base-layer ECO: 0 drivers for slew and 0 clock drivers to SL, 21 cells on hold paths to L, 2 clock buffers swapped for hold
    round 0: build/flow/routed.odb: failing 100; after the swaps: failing 84

The failing counts are now endpoints under the 5 ps margin. None is under
0 ps after the swaps, and the 84 left under 5 ps are what the margin covers.

Sign-off
--------

Two whole runs were made on this layout. The first (``make signoff`` on
commit 1d97758, 42 min 28 s) ended SIGNOFF PASS, 29 passed, with two
mutants surviving in capture's start distance of buffer 1, and its project
checks failed in the four-state reset check alone::

    rtl/peak_in.sv:225:76: error: identifier 'job_count' used before its declaration

Synthesis reads the RTL with slang's ``--compat=vcs``, which accepts the
forward use, while the check read it strictly. The check now reads it as
synthesis does (commit 523f4fe), and the testbench's ``renumber`` run gained
meeting starts on both buffers, which catch both mutants (commits 27458c3
and 8b4b953). The declaration itself stays where it is until the next RTL
change, since moving it changes the synthesis input and so the layout.

The second run, ``make signoff SIGNOFF_JOBS=12 THREADS=8`` on commit
8b4b953 with every stage up to date, ended::

    SIGNOFF PASS eder_sre: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the project checks and both views checks passed (summary lines in
runs/layout_g_signoff.txt). Its figures, with release 1.1's for comparison:

======================  ======================  ======================
Figure                  Release 1.1 (layout F)  Release 1.3 (layout G)
======================  ======================  ======================
Setup, SS               +25.3 ps                +33.7 ps
Hold, FF / TT / SS      +0.2 / +7.3 / +10.7 ps  +0.5 / +3.1 / +8.5 ps
Slew, worst             308.5 ps                297.2 ps
Clock-pin slew, TT      43.85 ps                30.4 ps
Port skew, ``clk``, SS  43.2 ps                 26.5 ps
Synthesized cells       114,995                 119,494
Placed cells            126,989                 131,338
Cell area               16,991 um2              17,544 um2
Utilization of the L    57.1%                   58.4%
SLVT share              23.2%                   22.9%
Worst loop path         +109.7 ps               +103.7 ps
Wire length             931,927 um              962,010 um
Power, TT               45.07 mW                46.07 mW
IR drop VDD / VSS       1.27% / 1.03%           1.14% / 1.01%
Coverage, lines         99.25%                  99.27%
Mutants caught          28 of 30, 17 of 20      28 of 30, 18 of 20
Cycles per detection    27,476                  27,476
======================  ======================  ======================

Not done on layout G: ``make signoff`` from a clean checkout, which would
rebuild the layout from the committed files in about four hours, and
``signoff run --release``. Layout G's stages were run three times in one
build folder, each start from the stage that had changed, so this record
does not show that they repeat byte for byte.
