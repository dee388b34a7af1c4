Routed pass
===========

This pass routes the six-lane RTL (frozen at b0ecd3c) in detail for the first
time and takes it through whole sign-off runs. It has two layouts:

- **A**, the first full pass's global-routed database (first clock tree,
  runs/first_full_pass.rst), detail-routed with ``-droute_end_iter 0``;
- **B**, the same placement with a new clock tree, global route and a last
  repair before detailed routing, routed the same way.

A third layout, C, with timing repair before detailed routing and two router
iterations, is recorded in runs/timing_repair.rst.

Both are routed for one iteration only, which leaves tens of thousands of
router markers: neither is a clean layout, and both runs show it. The stages
ran with ``THREADS=8`` (tree and global route on 6 threads, detailed route on
12), layout B through ``make cts groute droute final gds abstract``; layout A's
final views were made by the same scripts (``flow/final.tcl``,
``scripts/stream_gds.sh``, ``scripts/abstract.tcl``) into a folder of its own.

Clock tree: leaf clusters
-------------------------

The first tree's hold misses after global route (-162.3 ps over 1,813
endpoints at FF) were traced on its global-routed database:

- The worst endpoint, ``u_covariance/staged[22][18]``, sat on a leaf net whose
  other seven registers were 40 um away. The tree builder had chosen its own
  clusters (up to 30 sinks within 50 um). On the tree stage's M5 estimate that
  leaf cost little; global route laid it on M2 and M3 (guides: 72 on M2, 57 on
  M3, 15 on M4), and the register's clock arrived 146 ps after its leaf
  buffer, with 438 ps of slew, at the slow corner.
- Most other misses were scan hops between branches whose leaves differ in
  length, such as the Jacobi column gates' leaves, up to 84 um across. On
  routed wires those branches drifted apart by up to 150 ps at FF.

The tree now holds leaf clusters to 16 sinks within 25 um
(``flow/cts.tcl``). It came out smaller, 1,125 buffers and 345 dummy loads
against 1,525 and 1,128, and the tree stage read +7.9 ps setup and +4.1 ps
hold after repair (22,121 um2 of cells, against 22,248).

==========================  =====================  =====================
Global route, after repair  first tree (A)         leaf clusters (B)
==========================  =====================  =====================
clk setup, SS               +1.3 ps                +3.4 ps
clk hold, FF                -162.3 ps, 1,813 ends  -34.0 ps, 318 ends
hold skew, FF               258 ps                 127 ps
wire                        1,086,516 um           1,085,733 um
overflow                    0                      0
==========================  =====================  =====================

Hold is still not repaired on global-route parasitics, where the first pass's
attempt ran 50 minutes without finishing a pass.

A global-route adjustment of 0.45 on M2 and 0.35 on M3 (against the platform's
0.25) was tried with the new tree, to thin M2 for the detailed router. Global
route still had overflow after 21 extra iterations, against 15 for the whole
of the 0.25 run, and it was stopped; the flow keeps 0.25.

Repair before detailed routing
------------------------------

Layout A's whole run (below) found the test controls unbuffered. The
functional SDC holds ``test_mode`` and ``scan_en`` constant, so repairs after
placement left them alone, and ``test_mode`` reached the clock gates' ``SE``
pins with 1.17 ns of slew. The detailed route stage now starts with one
``repair_design`` on global-route parasitics with both controls free and 20%
margins on slew and capacitance, then legalizes and routes the changes
incrementally. On layout B it inserted 739 buffers in 332 nets and resized 41
cells; the slow corner's slew violations went from 672 to 0 and capacitance
violations from 7 to 0 on those parasitics.

Detailed route
--------------

Both layouts were routed with ``-droute_end_iter 0``, the router's first
iteration only, on 12 threads; fillers and decaps were placed first and the
antenna check found nothing to repair (the kit's LEFs carry no antenna
areas).

===============================  =====================  =====================
Detailed route, one iteration    layout A               layout B
===============================  =====================  =====================
time, peak memory                41 min, 40.0 GB        46 min, 42.5 GB
wire                             893,221 um             890,106 um
markers                          61,355                 84,230
M2 end-of-line keep-outs         21,000                 24,801
M2 shorts                        5,795                  9,663
M3 shorts                        1,810                  4,783
===============================  =====================  =====================

Layout B left more markers than A after the same single iteration. It has
739 more buffers from the last repair and a different tree; which of them
crowds M2 and M3 has not been traced. The markers after one iteration do not
show how the router would converge, and no later iteration has run on either
layout: the first iteration alone takes 40 to 46 minutes at this size, and the
first full pass saw its second iteration at 10% after 7 minutes.

Whole run on layout A
---------------------

``signoff run signoff/eder_sre.toml -D final=<layout A's views> --record -j 12``
ended SIGNOFF FAIL after 53 minutes: 22 checks passed; routing, drc, lvs,
slack, clocks and electrical failed. Its figures were the first written to
runs/signoff.csv. Its failures, and what was done about each:

- routing and lvs: 7,805 shorts in the routing check and 2,804 in LVS, from
  the single router iteration. DRC, on 106 of 529 windows, failed 17 rules
  (M4 spacing and bends most), besides 70,104 markers in rules that stock
  blocks break too. Open: the router needs its later iterations.
- slack: setup -76.3 ps at SS (42 endpoints), hold -156.2 ps at FF (1,775
  endpoints, the first tree), a pulse-width miss at the covariance register
  above; in shift mode, recovery -3.56 ns from ``rst_n`` and hold -288 ps
  from ``fabric_rst_n``. The shift SDC's reset bound was the functional
  941 ps, with the shift mode's 4 ns port budget counted into the arrival; it
  is now one shift period. ``fabric_rst_n`` reaches the clk domain's first
  synchroniser stage directly when the reset synchronisers are bypassed, and
  the two clocks share the shift period; its hold is now left to the
  synchroniser, as at the FIFO crossings. Hold at FF is the new tree's work.
- electrical: 1,430 pins over the slew limit at SS and 18 over capacitance;
  the repair above answers them. Open: ``port_buffers`` found 15 scan outputs
  driven straight from a flop, with no buffer between the chain's last flop
  and the port.
- clocks: port skew at SS up to 62.6 ps against 47.05 ps (26 of 130 port
  registers over), and two clock pins over 60 ps of slew at TT, the far
  covariance register above.

The project's floorplan check stopped on the routed database: a routed
wire's bounding box comes back to Tcl as an opaque ``std::optional``. It now
decodes each wire's points (``scripts/check_floorplan.tcl``).

Whole run on layout B
---------------------

With the pending list written from layout A's run and a clocks-only run on
layout B (``--only clocks``, which found one port register over), the whole
run ``signoff run signoff/eder_sre.toml --record -j 12`` on layout B's views
(``build/flow/final``, flow scripts of commit 04cae31) ended **SIGNOFF OPEN**
after about an hour: 22 checks passed, and routing, drc, lvs, slack, clocks and
electrical are open, each with a row in signoff/pending. Its figures replace
layout A's in runs/signoff.csv, and its summary lines are in
runs/routed_pass_signoff.txt.

==========================  =======================  =========================
Check                       layout A                 layout B
==========================  =======================  =========================
setup, SS (func)            -76.3 ps, 42 endpoints   -12.6 ps, 2 (clock-gate
                                                     enables)
hold, FF                    -156.2 ps, 1,775         -33.9 ps, 349
hold, SS                    -132.3 ps, 711           -33.8 ps, 36
recovery, shift             -3.56 ns                 met
setup, fabric_clk           not read                 met
slew over 320 ps, SS        1,430 pins               27 pins (scan enable,
                                                     worst 335 ps)
capacitance, SS             18 pins                  0
port buffers                15 scan outputs          11 scan outputs
clock pin slew, TT          2 pins over 60 ps        0
port skew, SS               62.6 ps, 26 of 130       56.8 ps, 1 of 130
router markers              61,355                   84,230
routing-check shorts        7,805                    14,246 (14,678 summed
                                                     from its Short items)
LVS shorts                  2,804                    2,569
DRC rules failed            17                       19
static drop, VDD            \-                       0.70% (4.89 mV)
power                       46.4 mW                  45.0 mW
==========================  =======================  =========================

Both layouts passed lock, size, design, placement, structure, bench, grid,
macros, equivalence, coverage (98.1% of lines, 97.8% of branches),
crossings, mutants (93.3%, 85.0% of control mutants), parasitics, corners,
gate-level simulation (16 runs), exceptions, constrained, sdc, power, IR
(static, ideal supplies on the M9 pins), RTL comparison and goals. DRC ran
on 106 of the die's 529 windows, as the sign-off draws them.

Project checks
--------------

``scripts/project_checks.sh`` ran on layout B's final views and on the
whole run's parasitics and voltage maps, in three calls (the checks that
need no sign-off output while the run went, then ``loop-paths``, then
``sram-drop``):

================  =========================================================
Check             Result
================  =========================================================
floorplan         pass: utilization 55.9% of the L core, notch empty of
                  cells and routed wires, obstructed on M1 to M9, pins on
                  their edges, 16 chains of 841 to 842 ``clk`` flops and 86
                  ``fabric_clk`` flops, signals on M7 and below
SLVT share        pass: 22.8% of 122,907 cells (limit 28%)
loop paths        pass: worst angle unit +89.9 ps (unit 0), worst lane
                  +185.1 ps (lane 2), SS parasitics, propagated clocks
SRAM column drop  pass: worst 3.86 mV (0.55%) on VDD, 3.15 mV on VSS
scan shift        pass: 16 of 16 chains on the final netlist
four-state reset  pass: no control output unknown after reset
LEF abstract      pass: L drawn by OBS on M1 to M9, notch free, 207 pins
clock-pin slew    not applicable: neither SDC limits clock-path slew (the
                  sign-off's clocks check judges clock-pin slew itself)
================  =========================================================

Two project checks failed on the routed views and were mended:

- The floorplan check stopped on routed wires (see above). Its notch and
  layer tests now decode the wires; each was seen failing on a copy of the
  database with one probe wire, in the notch and on M8.
- The loop-path check failed every loop on extracted parasitics, since the
  reconvergence credit of propagated clocks lifted the required time above
  one period. It now bounds the capture edge at one and a half periods; a
  copy of the SDC with a two-cycle exception on lane 0 fails that lane alone.

``scripts/sram_drop.py`` has now read real voltage maps, of both runs, and
``scripts/scan_shift.tcl``'s chain walker has still not been seen failing on
a broken chain.

Open
----

- Detailed routing: one iteration only. The router's later iterations, at
  40 minutes or more each at this size, have not run; routing, DRC and LVS
  stay open until they do. Layout B's extra markers over layout A have not
  been traced.
- Hold at every corner (-33.9 ps at FF, 349 endpoints): no hold repair after
  the tree stage. It needs a scripted ECO on the routed database, with
  incremental detailed routing.
- Setup: two clock-gate enables at SS, -12.6 and -1.7 ps.
- Scan outputs: 11 ports driven straight from the chain's last flop; the
  placement stage should buffer them after stitching.
- Scan-enable slew after detailed routing, 27 pins up to 335 ps at SS, in
  spite of the 20% margin on global-route parasitics.
- Port skew: one port register 56.8 ps early at SS; the tree does not
  balance port registers against their mean.
- Global-route layer adjustments that thin M2 for the router overflowed;
  cell padding has not been tried.
