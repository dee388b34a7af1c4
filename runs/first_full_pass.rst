First full pass
===============

This pass takes the six-lane RTL (frozen at b0ecd3c) from the placed database
through the clock trees and global routing, with no overflow, and on into
detailed routing, which did not finish in the time of the pass. The stages are
the make targets ``place``, ``cts``, ``groute`` and ``droute``, run with
``THREADS=8`` (tree and global route on 6 threads, detailed route on 12). Final
views (database, DEF, netlist, GDS, LEF abstract) and a whole sign-off run were
made only from the global-routed database of the first clock tree
(runs/first_clock_tree.rst), to try the stages after routing and the sign-off
configuration early.

Scan enable
-----------

In the first routed pass the scan enable was one ``BUFx4`` on 12,715 ``SE``
pins, with 178 ns of slew. The functional SDC holds ``scan_en`` at 0, and the
resizer leaves a constant net alone. Placement now lifts that case analysis for
one ``repair_design``, which built a buffer tree on the enable (477 buffers on
81 nets in that call), and sets it again before timing repair. Two other ways
were tried and dropped. With the enable free for timing, every ``SE`` pin
(10,343 endpoints) went into setup repair 1,180 ps short, because the enable
carries 424 ps of input delay in the functional mode. A false path from the
port instead left 12,714 endpoints unconstrained, which the placement gate
rejects.

Clock trees
-----------

The SRAM gates now hang one level above the leaf nearest to them, on the
register tree's last H-tree level (``clknet_5_*__leaf_clk_regs``, 9 to 38 um
away). After repair on placement estimates the tree stage read:

=============  ==============  ============
Clock, corner  Worst slack     Failing
=============  ==============  ============
clk SS setup   +2.6 ps         0
clk FF hold    +6.8 ps         0
fabric SS      +538.8 ps       0
fabric FF      +10.5 ps        0
=============  ==============  ============

Global route
------------

Global routing on M2 to M7 (clock nets on M4 to M7) ended with no overflow,
1,086,516 um of wire. On its parasitics the block read -140.6 ps of setup
(326 endpoints) and -78.2 ps of hold at FF before repair. Slew, capacitance and
setup repair with incremental routing brought setup to +1.3 ps. Hold then read
-162.3 ps over 1,813 endpoints (TNS -46.0 ns), and it is not repaired in this
pass: ``repair_timing -hold`` on global-route parasitics ran 50 minutes on
2,735 endpoints (with the 10 ps margin) without finishing its first pass, so
the run was stopped and the stage now repairs setup only.

The worst hold path is a scan path from a rotation lane register into the
covariance builder, and its cause is the tree, not the path::

    Startpoint: u_jacobi/g_lane[1].g_slot[15].g_pass.y_value[8]$_DFF_P_
    Endpoint: u_covariance/staged[22][18]$_DFFE_PP_
                            302.13  302.13   clock network delay (propagated)
                            514.40  514.40   clock network delay (propagated)
                                   -162.26   slack (VIOLATED)

The covariance builder's 2,978 registers sit behind one clock gate, and on
routed clock wires their branch arrives about 200 ps after the rest of the
register tree (``report_clock_skew``: 258 ps of hold skew, 271 ps of setup
skew). The gated branches are therefore not balanced after routing, although
the tree stage's estimate showed them close. The fix belongs in the tree: split
the covariance gate into clones over its register clusters, so that its
branch is no deeper than the others, and then repair hold on the routed
database.

Detailed route
--------------

Detailed routing of this database did not finish within the pass, so there is
no routed database, GDS or whole sign-off run of the routed layout yet. Three
attempts ran on 12 threads:

=========================  ===============================================  ======================
Attempt                    Where it was stopped by hand                     Markers
=========================  ===============================================  ======================
no iteration cap           at the start of its second iteration             61,355 after the first
``-droute_end_iter 3``     at 20% of its second iteration                   61,355 after the first
``-droute_end_iter 1``     at the start of its second iteration             61,355 after the first
=========================  ===============================================  ======================

The first iteration takes 35 to 40 minutes and 40 GB, and leaves mostly M2
end-of-line keep-outs (21,000), M2 shorts (5,795) and M2 and M3 spacing. The
second iteration went at 10% in 7 minutes. The router counts its last
iteration from 0, so ``-droute_end_iter 1`` still runs two; the flow now sets 0,
which has not run yet. The M2 markers point at pin access in dense rows rather
than at global congestion (global route had no overflow at 45% use of M2). The
next pass should judge a global-route adjustment on M2 and cell padding at
global route before detailed routing, as well as the hold repair above.

Sign-off run on the global-routed layout
----------------------------------------

To find the sign-off's own problems early, a whole run went over final views
written from the first clock tree's global-routed database (``flow/final.tcl``
on that ``groute.odb``, GDS streamed by ``scripts/stream_gds.sh``, ``-D final=...``).
It is not a sign-off of this layout, since nothing is detail-routed, and it
ended SIGNOFF FAIL. It took 66 minutes on 4 cores. Its findings:

- Every check that needs extracted parasitics (timing, power, drop) stopped
  with "extraction found no routed net", and routing and LVS found the nets
  open, as expected without detailed routing.
- Equivalence with the synthesized netlist (273 s), the RTL comparison
  (3,073 s), gate-level simulation of all 16 bench runs on both netlists
  (2,923 s), bench, coverage (98.1% lines, 97.8% branches), mutants (93.3%,
  85.0% of control mutants), size (104,217 logic cells), structure, placement,
  macros and DRC on 106 of 529 windows passed.
- The grid check found 14,298 supply pins of tree and repair cells on no net;
  ``flow/final.tcl`` and the detailed route stage now run ``global_connect``.
- LVS found 28,145 n-wells with no tap; the filler cells, now placed before
  detailed routing, close the rows.
- Crossings found two pointer bits that synthesis shares between the Gray and
  binary counts of the detection FIFO (``u_det_fifo.crossing[4]`` and
  ``u_det_fifo.read_pointer[4]``); the synchroniser entry now names them. This
  has not been rerun.
- The record check needs a first ``--record`` run; ``make signoff`` passes it.

Project checks on the same views
--------------------------------

``scripts/project_checks.sh`` ran on those views, without the loop-path and
SRAM drop checks, which need the sign-off's extraction and voltage maps:

================  =========================================================
Check             Result
================  =========================================================
floorplan         utilization 55.6% of the L core, notch empty and obstructed
                  on M1 to M9, pins on their edges, 16 chains of 841 to 842
                  ``clk`` flops and 86 ``fabric_clk`` flops
SLVT share        23.2% of 122,524 cells (limit 28%)
scan shift        16 of 16 chains on the netlist with the tree and repair
                  buffers, after the chain walker was made to search every
                  buffer branch (the first walker stopped at a functional
                  buffer on chain 0)
four-state reset  no control output unknown after reset
LEF abstract      L drawn by OBS on M1 to M9, notch free, 207 pins on the
                  edges; the check fails on a copy with OBS over the notch
clock-pin slew    not applicable, since neither SDC limits clock-path slew
================  =========================================================

``scripts/sram_drop.py`` has run only on made-up voltage maps, where it
passed a flat map and failed one with a 40 mV dip over an SRAM; it has not
read the sign-off's maps yet. The loop-path report read placement estimates
only (worst angle unit +115.5 ps, worst lane +198.4 ps), since no extracted
parasitics exist yet.

Open
----

- Hold at FF: -162.3 ps over 1,813 endpoints at global route, from the
  covariance builder's gated branch, unrepaired.
- Detailed routing: not finished; no GDS of a routed layout, no whole run.
- Clock tree: gated branches unbalanced after routing (258 ps of hold skew).
- ``scan_shift.tcl``'s new walker has not been seen failing on a broken chain
  (the simulation's own failure on a wrong chain was shown on the placed
  database).
