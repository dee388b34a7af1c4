Eder-SRE release 1.3
====================

Release 1.3 is layout G, laid out from synthesis on the RTL that carries two
changes since release 1.1. An empty record (kind 1) gives the model order of
the up chirp in [3:2] and of the down chirp in [1:0] (interface
description, Detection records). Peak input keeps a 32-entry record-order
queue in which the lost peaks of one dropped frame share one entry, and the
block frees a buffer that no record can close any more, after a FRAME
packet that renumbers or when the expected frame has moved more than 8
past it (design plan, Peak input and configuration; design review, Findings
on the record-order queue and buffer release). The ports, the port budgets
and the throughput in a stream without drops are those of release 1.1.
**Release 1.3 is not signed off**: ``make signoff`` from a clean checkout
of it ends SIGNOFF FAIL on the rebuilt check (below).

Release 1.3
-----------

``make signoff THREADS=8`` from a clean checkout of commit 520cdf4, with
an empty build folder, built a layout that is not layout G and ended:

    SIGNOFF FAIL eder_sre (not signed off): 27 passed; failed: rebuilt;
    not applicable: lock, frozen, antenna, levels, faults, record

Placement's ``optimize_mirroring`` turned one AND2x2 the other way, since
the step takes its cells in an order that follows the nets' memory
addresses in its session, and the layout differs from there on. That
layout met every target (setup SS +22.5 ps, hold FF +0.045 ps), but its
Liberty models differ from those in ``views/`` in 303 entries, by up to
30.1 ps at SS and 15.8 ps at FF at the capture ports, so the rebuilt check
and the views checks failed (runs/clean_checkout_g.rst; summary lines in
runs/clean_checkout_g_signoff.txt). Both stand in ``signoff/pending``.
A mend of the flow made the stages up to the router's input repeat byte
for byte, but the layout that it made from a clean checkout stopped in the
post-route ECO with hold unmet, so it is not released
(runs/layout_h_attempt.rst).

The figures below are layout G's, from ``make signoff SIGNOFF_JOBS=12
THREADS=8`` on commit 8b4b953 in a build folder whose stages had been made
by three starts of the flow from the scripts of commit 2b479ad and were up
to date, so that run rebuilt nothing. It ended SIGNOFF PASS (29 passed;
not applicable: frozen, antenna, levels, faults, record), and the
project's checks and the views' checks passed on the same layout
(runs/layout_g.rst; summary lines in runs/layout_g_signoff.txt).

=====================  =======================================================
Deliverable            Figure (layout G's sign-off run unless named)
=====================  =======================================================
Cycles per detection   27,476 at six lanes, 164,856 lane cycles against the
                       goal of 192,000; with 7 or 27 frames dropped between
                       two bound peaks the second follows the first by
                       27,454 cycles (bench run ``lost_stream``); with
                       two flagged peaks in every frame 28,557 to 28,654
                       cycles a detection (runs/several_peaks.rst)
Power at the workload  46.07 mW at TT in ``func`` (clock 6.37, sequential
                       7.32, combinational 7.15, SRAMs 25.22 mW, mostly the
                       assumed 3 mW each; an estimate)
Static drop            VDD 1.14%, VSS 1.01%; SRAM columns 0.90% at worst
                       (project checks); estimates
Loop paths             10 loops, worst +103.7 ps at SS on the sign-off's
                       parasitics, no exception (project checks)
Setup                  met at every corner, SS +33.7 ps
Hold                   met at every corner in both modes: FF +0.5 ps, TT
                       +3.1 ps, SS +8.5 ps
Slew, capacitance,     met: slew 297.2 ps at worst against 320 ps, 15.5 fF
clock-pin slew         against 23.04 fF, clock pins 30.4 ps at TT against
                       60 ps
Routing, DRC, LVS      pass (0 router violations; DRC deck 258 rules; LVS by
                       tracing metal and vias to the cells' pins)
Project checks         utilization 58.4% of the L core, SLVT 22.9% of 131,338
                       cells, 16 chains (869 to 870 ``clk`` flops, 86
                       ``fabric_clk``), scan shift through all 16, no control
                       output unknown after reset, notch empty and
                       obstructed, pins on their edges
Views                  Liberty within 0.11 ps of the layout at SS and FF;
                       LEF outline, cover and 207 pins equal to the GDS
=====================  =======================================================

``signoff run --release`` on layout G's build, at commit 520cdf4, ended
SIGNOFF PASS with 30 checks passed (runs/layout_g_release.txt). What else is open is listed in the README.

Release 1.2
-----------

Release 1.2 was release 1.1 with the empty-record change made as an ECO on
layout F's routed database (runs/eco_empty_orders.rst). Its whole sign-off
run ended SIGNOFF OPEN on nine corner spacings between the ECO's rerouted
nets and the nets that it held fixed (three of them M3.S.6 errors in the
deck), and it was never signed off. Release 1.3 carries the same change from
synthesis. The ECO's patches, stages and sign-off configuration
(``eco/``, ``scripts/eco_*``, ``signoff/eder_sre_empty_orders.toml``) are
kept outside the build and CI, and run at commit f6cdb13.

Release 1.1
-----------

Release 1.1 was the block as chip integration received it: the frozen RTL at
``LANES`` = 6, layout F with its base-layer ECO, its hand-off views, and the
records of how it got there. **Release 1.1 was signed off**: the whole sign-off
run of this release ends SIGNOFF PASS, with an empty pending list. It
replaces release 1.0 (layout D), whose run ended SIGNOFF OPEN on hold, slew
and clock-pin slew (last section). Every figure here names the run that made
it.

Release 1.1 content
-------------------

==========================  ====================================================
Item                        Where
==========================  ====================================================
RTL                         ``rtl/`` (frozen, one change after freeze: the
                            storage's clock-gate enables, design plan, Changes
                            after freeze)
Reference model and cases   ``model/``, ``tests/cases/``, ``rtl/nco_table.sv``
Testbench and unit benches  ``tb/``, ``tests/``
Constraints                 ``constraints/func.sdc``, ``constraints/shift.sdc``
Flow                        ``flow/`` (synthesis to the post-route ECO),
                            ``scripts/`` (final views, hand-off, project checks);
                            ``flow/hold_margins.txt``, generated by
                            ``scripts/hold_margins.py`` and
                            ``flow/hold_reference.tcl`` (``make hold-margins``)
                            from layout D's release run
Sign-off configuration      ``signoff/eder_sre.toml``, the locked limits
                            ``signoff/eder_sre.limits.toml``, ``signoff/pending``
Generated views             ``views/eder_sre.lef``, ``views/eder_sre_slow.lib``,
                            ``views/eder_sre_fast.lib``, written by
                            ``scripts/abstract.tcl`` and ``scripts/handoff.tcl``
                            (``make views``); the sign-off holds each equal to
                            the one the flow rebuilds
Documents                   design plan, interface description, design review,
                            integration notes, this release note
Run records                 ``runs/`` (one record per run that decided
                            something, the run table, the layout picture and
                            summary lines of the sign-off runs)
==========================  ====================================================

Not committed, as the project's rules require: the GDS, the netlists, the SPEF,
the routed databases and every log. ``make handoff`` rebuilds them; from a
clean checkout it makes a layout that meets every target but is not layout
G (runs/clean_checkout_g.rst).

Release 1.1 sign-off run
------------------------

``make signoff SIGNOFF_JOBS=12 THREADS=8`` ran on a clean checkout of
commit 875d347, with ``build/`` empty and an empty HOME, and nothing else
heavy on the machine (runs/clean_checkout.rst). It made every stage from
the committed files: synthesis, floorplan, grid, placement, clock tree,
global route, the detailed-route stage (1 h 45 min in the router, peak
45,874 MB), the post-route ECO, the final views, GDS, LEF abstract, SPEF
and both Liberty models; then ``signoff run signoff/eder_sre.toml --record
-j 12`` (32 minutes), the project checks and the views checks. The whole
target took **4 h 05 min 38 s**, exited with status 0, and its sign-off run
ended:

    SIGNOFF PASS eder_sre: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

Its summary lines are in runs/clean_checkout_signoff.txt. ``signoff run
signoff/eder_sre.toml --release -j 10`` then ran in the same clone on the
same build folder, with an output folder of its own, in 37 minutes, and
passed the release bars with nothing open (SIGNOFF PASS, 30 passed;
runs/clean_checkout_release.txt). The layout it
rebuilt is layout F: the final DEF and netlist are byte-equal to those of
layout F's first sign-off run, the SPEF and GDS differ only in date stamps,
and 94 of the sign-off's 95 figures are equal (the one that differs is a
simulation's run time).

That first run of layout F (``make signoff`` on the build folder in which
each stage had been made from the scripts of commits 1accd62 and c030fdd,
39 minutes for ``signoff run``) had ended with the same verdict; its summary
lines are in runs/layout_f_signoff.txt. A first start of it stopped at the
rebuilt check, since views/ still held layout D's Liberty models; ``make
views`` copied layout F's, and the run started again with them (commit
b5568be).

``signoff run signoff/eder_sre.toml --release -j 10`` (its own output
folder) ran on commit 25f3255's tree, the same layout and views, in 43
minutes beside a CI run, and passed the release bars with nothing open:

    SIGNOFF PASS eder_sre: 30 passed; not applicable: frozen, antenna,
    levels, faults

Its summary lines are in runs/release_1_1_signoff.txt. CI (``.ci/run``) on a
clean clone of that commit with an empty HOME passed in 17 minutes 10 seconds.

=====================  =======================================================
Deliverable            Figure (clean-checkout run unless named)
=====================  =======================================================
Cycles per detection   27,476 at six lanes, 164,856 lane cycles against the
                       goal of 192,000 (bench and goals checks)
Power at the workload  45.07 mW at TT in ``func`` (clock 5.90, sequential
                       6.77, combinational 7.17, SRAMs 25.22 mW, mostly the
                       assumed 3 mW each; an estimate)
Static drop            VDD 1.27%, VSS 1.03%; SRAM columns 0.87% at worst
                       (project checks); estimates
Loop paths             angle units +109.7 to +124.2 ps, lanes +173.4 to +204.7
                       ps at SS on the sign-off's parasitics, no exception
                       (project checks; design plan, Clocking)
Setup                  met at every corner, SS +25.3 ps
Hold                   met at every corner in both modes: FF +0.2 ps, TT
                       +7.3 ps, SS +10.7 ps
Slew, capacitance,     met: slew 308.5 ps at worst against 320 ps, 17.8 fF
clock-pin slew         against 23.04 fF, clock pins 43.85 ps at TT against
                       60 ps
Routing, DRC, LVS      pass (0 router violations; DRC deck 258 rules; LVS by
                       tracing metal and vias to the cells' pins)
=====================  =======================================================

The project's checks (``make project-checks``) then ran on the same views
and parasitics, and all passed: utilization 57.1% of the L core, notch empty
and obstructed on M1 to M9, pins on their edges, SRAM columns mirrored, 16
chains (842 to 843 ``clk`` flops, 86 ``fabric_clk``), signals on M7 and
below, SLVT 23.2% of 126,989 cells, loop paths (worst +109.7 ps), SRAM column
drop 0.87% at worst, scan shift through all 16 chains, no control output
unknown after reset, and the abstract's outline, obstructions, 207 pins and
supplies. Its clock-slew check has nothing to judge, since neither SDC
limits clock-path slew, and says so (N/A).

Release 1.1 hand-off views and their checks
-------------------------------------------

``make handoff`` writes the GDS, the LEF abstract, Liberty at SS and at FF (each
in a session with one corner loaded and no driving cell), the scan-inserted
netlist, the SPEF and both SDC files to ``build/flow/handoff`` (integration
notes, Hand-off views).

``make signoff`` then ran both views checks on the same layout, and both
passed:

=================  ==============================================================
Check              Clean-checkout run (layout F; layout F's first run the same)
=================  ==============================================================
Liberty, SS        237 setup and 234 hold figures equal to the layout's timing
                   (0.00 ps), clock to output at the 82 outputs within 0.10 ps
Liberty, FF        237 setup and 234 hold figures equal, clock to output within
                   0.14 ps
LEF against GDS    outline equal, nothing of the block in the notch, 207 pins
                   with 226 shapes equal
=================  ==============================================================

Each check was seen to fail on a broken copy of its view on layout C (``make
probe-liberty probe-lef``; integration notes, Hand-off views); the probes were
not run again on this layout. The committed views are equal to the ones that
the flow rebuilt (the sign-off's rebuilt check).

Pending rows
------------

Release 1.1's pending list was empty: nothing was open in its sign-off.

What is open
------------

- The detailed router peaks at 45,874 MB on ten threads, above the about
  40 GB that the closure work aimed for; it ran with no swap, but leaves
  little of the machine's 47 GB to anything beside it.
- The placement stages do not repeat byte for byte: the placed, tree and
  global-route databases of the clean-checkout run differ in bytes from the
  build folder's, though the routed layout came out the same
  (runs/clean_checkout.rst).
- Hold at FF is met by 0.2 ps at worst. It rests on the sign-off's
  extraction; a change of extraction or libraries could turn it.
- The per-register hold margins of the detailed-route stage
  (flow/hold_margins.txt) are derived from layout D's sign-off run; a layout
  whose routing moves far from D's needs them derived again
  (``make hold-margins``).
- The ECO stage's failing counts are counts under 0 ps, not under its 5 ps
  margin (design review, Findings from layout F).
- The SRAM model is typical-only, so SRAM-path timing, power and drop are
  estimates.

Release 1.0
-----------

Release 1.0 was layout D with its base-layer ECO. Its whole sign-off run
(``make signoff`` on the configuration of commit 878b365, 39 minutes) ended
SIGNOFF OPEN: 26 checks passed, and slack (hold at FF -8.2 ps over 88
endpoints, TT -5.9 ps over 24, SS -3.3 ps over 4, and -51.8 ps at SS over 32
SE pins in the shift mode), electrical (3 pins up to 341.4 ps of slew) and
clocks (one clock pin at 67.95 ps at TT) were open under their pending rows.
Its summary lines are in runs/release_1_0_signoff.txt and its record in
runs/post_route_eco.rst.
