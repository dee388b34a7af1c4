Timing repair before detailed routing (layout C)
================================================

Layout B of runs/routed_pass.rst ended SIGNOFF OPEN with hold missed at every
corner (-33.9 ps at FF over 349 endpoints), two clock-gate enables missing
setup at SS, 11 scan outputs without a port buffer and one port register
clocked 56.8 ps early. Layout C starts from the same global-routed database
(placement, tree and global route of layout B) and changes only the
detailed-route stage (``flow/droute.tcl``, ``flow/pre_droute.tcl``, commit
800959c), which now does, before routing and inside one incremental global
route:

1. ``repair_design`` with the test controls free and 20% margins, as before;
2. a clock delay for early port registers: a register whose clock arrives
   more than 35 ps before the mean of the 66 registers next to the data ports
   (through buffers) gets a BUFx2 ahead of its clock pin, in rounds;
3. a BUFx2 port buffer on each scan output driven straight by its flop;
4. ``repair_timing -setup -setup_margin 20`` at SS;
5. ``repair_timing -hold -hold_margin 10`` at FF;

then legalization, the incremental global route of the changed nets, fillers,
and two router iterations (``-droute_end_iter 1``) on 12 threads.

Repair on global-route parasitics
---------------------------------

The margins come from layout B: global route read its hold to within 0.1 ps
of the sign-off (-34.0 against -33.9 ps), and its setup 16 ps optimistic at
the two clock-gate enables (+3.4 against -12.6 ps).

=================================  ===================  =====================
Stage log (``droute.log``)         before               after
=================================  ===================  =====================
slew / capacitance violations, SS  672 / 7              0 / 0 (739 buffers,
                                                        41 resized)
port registers over 35 ps early    2 (worst -89.2 ps)   0 (worst -30.9 ps; 7
                                                        BUFx2 in 3 rounds)
scan outputs without buffer        11                   0
clk setup, SS                      +3.4 ps              +20.7 ps (6 buffers,
                                                        21 resized)
clk hold, FF                       -34.0 ps, 337 ends   +10.0 ps (1,521 hold
                                                        buffers)
clk hold, FF, after reroute        \-                   +5.5 ps
fabric_clk setup / hold            +533.0 / +10.5 ps    unchanged
=================================  ===================  =====================

The hold repair took about 15 minutes on one thread; most of it went to the
incremental global router, which the resizer calls for every buffer it
inserts (seen in a stack sample: ``RepairHold::makeHoldDelay`` to
``GlobalRouter::updateDirtyRoutes``). The port-register mean here (543 ps)
is on global-route wires, not the sign-off's extracted ones (424 ps on
layout B), so the 35 ps threshold is a guess at the sign-off's 47.05 ps bound;
the sign-off run below judges it.

Detailed route
--------------

Two router iterations (``make droute``, ``-droute_end_iter 1``, 12 threads),
started from the repaired database with 151,803 fillers and decaps:

===============================  =====================  =====================
Detailed route                   B, 1 iteration         C, 2 iterations
===============================  =====================  =====================
iteration 0: time, markers       46 min, 84,230         47 min, 90,810
iteration 1: time, markers       \-                     50 min, 39,761
peak memory                      42.5 GB                45.8 GB
wire                             890,106 um             888,753 um
M2 end-of-line keep-outs         24,801                 9,156
M2 shorts                        9,663                  3,317
M3 shorts                        4,783                  2,611
M4 shorts                        1,563                  1,441
===============================  =====================  =====================

Iteration 0 left 8% more markers than on layout B, with 1,545 more cells from
the repair. The second iteration took 56% of them away in 50 minutes; the
router's later iterations, which work only where markers are left, have not
run. The peak of 45.8 GB came within 2.5 GB of the machine's 48 GB, and a
16 GB swap file was added by hand during the run as a guard (not part of the
flow, removed afterwards; whether the router touched it was not recorded).
Twelve threads are the most this size allows here.

Whole run on layout C
---------------------

``make signoff SIGNOFF_JOBS=12`` (``THREADS=8``) built the final views, GDS
and LEF abstract of layout C from the routed database, ran
``signoff run signoff/eder_sre.toml --record -j 12`` and then the project's
checks. The run took 59 minutes and ended **SIGNOFF FAIL**: 22 checks
passed; routing, drc, lvs, slack and electrical are open; clocks failed only
on its pending row, since nothing under ``eder_sre:clocks`` failed any more
(``pending/*: nothing fails under the pending row eder_sre:clocks: remove the
row``). The row is removed and the other rows carry layout C's figures; a
clocks-only run and a second whole run with the new list are below. The
figures are in runs/signoff.csv.

==========================  =========================  =========================
Check                       layout B                   layout C
==========================  =========================  =========================
setup, SS (func)            -12.6 ps, 2 (clock-gate    -9.6 ps, 2 (the same
                            enables)                   enables)
hold, FF                    -33.9 ps, 349              -6.5 ps, 22
hold, TT                    -27.4 ps, 100              -3.1 ps, 3
hold, SS                    -33.8 ps, 36               met
slew over 320 ps, SS        27 pins, worst 335 ps      65 pins, worst 349 ps
slew over 320 ps, FF        40 pins, worst 361 ps      142 pins, worst 376 ps
capacitance, SS             0 (worst 22.54 fF)         1 pin, 24.44 fF
port buffers                11 scan outputs            0
port skew, SS (clk)         56.8 ps, 1 of 130          45.2 ps, 0 of 130
router markers              84,230                     39,761
routing-check violations    58,614                     32,464
routing-check metal shorts  14,678                     7,842
LVS shorts                  2,569                      822
DRC rules failed            19                         16
static drop, VDD            0.70% (4.89 mV)            0.70% (4.90 mV)
power                       44.95 mW                   44.97 mW
cell area                   16,545 um2                 16,658 um2
==========================  =========================  =========================

``report_design_area`` on the final databases gives 22,420 um2 for layout C
and 22,307 um2 for layout B; runs/table.rst lists layout B at 22,163 um2,
from a measure that its record does not name. The run table's row for layout
C carries the second run's OPEN.

The metal-short counts of both layouts are summed from the routing check's
``Short`` items in its report.json; runs/routed_pass.rst gave 14,246 for
layout B, which that sum does not reproduce.

Project checks (``make project-checks``, run by ``make signoff`` on the same
views) all pass: utilization 56.2% of the L core, notch empty, pins on their
edges, 16 chains (841 to 842 ``clk`` flops, 86 ``fabric_clk``), signals on M7
and below; SLVT 22.6% of 124,452 cells; loop paths worst +96.2 ps (angle
unit 0), lanes +187.3 ps at worst (lane 3), on the run's SS parasitics; SRAM
column drop 0.55% at worst; scan shift 16 of 16 chains on the final netlist;
no control output unknown after reset; the abstract's L, pins and supplies.

Findings
--------

- Hold: 22 endpoints at FF still miss, by 6.5 ps at most, against +5.5 ps on
  global-route parasitics after the reroute. Global route read hold 12 ps
  optimistic here, where it matched layout B to 0.1 ps: the repaired paths
  sit on the 10 ps margin, and the detailed route's wires are not the global
  route's. A larger margin, or a hold round on the extracted layout, is the
  next step.
- Setup: the two misses are clock-gating checks on Jacobi column gates
  (``g_a_column[3]``, ``cov_valid`` to the gate's enable). The gate hangs on
  a leaf of the ``clk`` gate tree whose clock arrives at 270 ps, 184 ps
  before the launching register's (454 ps), and the enable logic after
  ``cov_valid`` is seven cells deep (690 ps). Global route read +20.7 ps for
  the worst ``clk`` endpoint after the setup repair; the 20 ps margin did
  not cover these two. A register ahead of the gate's enable, or an earlier
  clock on ``cov_valid``, would end it; RTL changes after freeze need this
  report as their reason.
- Slew: the misses are scan-enable pins of Jacobi lane registers, the most
  crowded region: 82% of the routing check's 32,464 violations lie in seven
  25 um squares within x 100 to 175 um, y 50 to 125 um, and 30% in the one
  at x 125 to 150, y 75 to 100. The 20% slew margin on global-route
  parasitics left them at 256 ps or less before routing; routed, they reach
  335 to 376 ps. They grew from 27 to 65 pins at SS with the 1,545 new
  cells in the same region.
- Port skew is met at every corner after 7 clock buffers on port registers;
  the worst is now 45.2 ps at SS against 47.05 ps, on ``u_order_freq``, which
  the flow did not delay (the port-register search follows buffers only and
  found 66 of the sign-off's 130 port registers).

Whole run with the new pending list
-----------------------------------

The whole run ``signoff run signoff/eder_sre.toml --record -j 12`` on the same
views, with the pending list of commit 00b29a3, ended **SIGNOFF OPEN** after
69 minutes (sharing the machine with the clocks-only run and a CI run): 23
checks passed, and routing, drc, lvs, slack and electrical are open, each
with its row. Its figures equal the first run's; the summary lines in
runs/timing_repair_signoff.txt are from this run.

Clocks-only run
---------------

With the clocks row removed from signoff/pending,
``signoff run signoff/eder_sre.toml --only clocks -j 12`` on the same views
passed: 16 of 16 items, port skew at SS 45.2 ps on ``clk`` and 2.3 ps on
``fabric_clk``, clock-pin slew at TT 50.4 ps against 60 ps.

Open
----

- The router's later iterations (39,761 markers after two), and with them
  routing, DRC and LVS.
- Hold at FF and TT by up to 6.5 ps; setup at two clock-gate enables by
  9.6 ps.
- Slew on scan-enable pins after routing (65 pins at SS), one output over
  its capacitance limit.
- The detailed-route stage peaks at 45.8 GB on 12 threads, within 2.5 GB of
  the machine.
