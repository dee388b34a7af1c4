Eder-SRE release 1.2
====================

Release 1.2 is release 1.1 with one functional ECO: an empty record (kind 1)
now carries the model order of the up chirp in [3:2] and of the down chirp in
[1:0] (interface description, Detection records). Nothing else in the
function, the ports, the port budgets or the throughput changes. The ECO was
made on release 1.1's routed layout: 12 cells were added, 8 removed, no
start cell moved, and only the 36 nets whose pins changed were routed again
(runs/eco_empty_orders.rst).

Release 1.2
-----------

Release 1.1's sources, flow and views stay on main as they were, so that
``make signoff`` still rebuilds release 1.1 byte for byte. The ECO is kept
beside them:

==========================  ====================================================
Item                        Where
==========================  ====================================================
Patches                     ``eco/empty_orders/``: RTL, model, bench and cases,
                            applied to a copy in ``build/eco/empty_orders/src``
                            by ``eco/apply.sh`` (``make eco-sources``)
ECO stages                  ``eco/eco.mk``: synthesis of the patched copy, the
                            changed cones (``scripts/eco_cone.py``), netlist
                            edit and placement (``scripts/eco_apply.py``),
                            routing of the changed nets
                            (``scripts/eco_route.py``, ``scripts/eco_splice.py``),
                            repair (``scripts/eco_repair.tcl``), final views
Sign-off configuration      ``signoff/eder_sre_empty_orders.toml``, with the same
                            locked limits, a ``[frozen]`` table against release
                            1.1's final database and goals on the ECO's size
Generated views             ``views/empty_orders/``: the LEF abstract and both
                            Liberty models of the patched layout (``make
                            eco-views``), held equal to their rebuild
==========================  ====================================================

**Release 1.2 is not signed off.** Its configuration's whole sign-off run
ends SIGNOFF OPEN, 28 passed (runs/eco_empty_orders_signoff_2.txt): every check passes but
routing, with nine convex corners of rerouted nets 17 to 20 nm from held
nets' corners against the LEF's 20 nm, and drc, where three of those M3
corners break M3.S.6. Both stand in signoff/pending with their cause. The
ECO routes its 36 nets with every other net held as special shapes, and the
router does not keep the corner spacing against those; growing the held
shapes and blocking the corners that were found were tried and did not
close them (runs/eco_empty_orders.rst). Release 1.1 therefore stays the
signed-off release.

=======================  ======================================================
Item                     Release 1.2 (ECO sign-off run unless named)
=======================  ======================================================
Frozen                   ports, pins, pin order, outline, clock tree and
                         placement unchanged against release 1.1's final
                         database; the 8 removed cells excepted
Size of the ECO          12 cells added, 8 removed, none moved, 40 nets
                         rerouted (36 routed, 4 removed), each within its goal
Other nets               127,222 nets and both supply nets keep their pins and
                         wires (``make eco-wires``)
Function                 bench with the five directed empty records, mutants,
                         coverage, gatesim, equiv and rtl pass; 27,476 cycles
                         per detection, as in release 1.1
Timing                   SS setup +25.3 ps and hold +0.2 ps at worst, on
                         release 1.1's paths; at the 1,002 endpoints the ECO's
                         nets reach, FF hold went from +9.4 to +11.7 ps
                         (``make eco-timing``)
Routing, DRC             open: 9 corner spacings, 3 M3.S.6
Project, views checks    pass; the view probes fail on broken copies of the
                         ECO's views, as they must
=======================  ======================================================

The ECO's hand-off views come from ``make eco-handoff``. Its LEF abstract is
byte-equal to release 1.1's, and its Liberty models differ by 0.586 um2 of
area and at most 0.015 ps in any arc. Not done for release 1.2: ``make
signoff`` from a clean checkout, which now runs release 1.1 and then the ECO
(about five hours), and ``signoff run --release`` on its configuration.

Release 1.1
-----------

Release 1.1 is the block as chip integration receives it: the frozen RTL at
``LANES`` = 6, layout F with its base-layer ECO, its hand-off views, and the
records of how it got there. **The block is signed off**: the whole sign-off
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
the routed databases and every log. ``make handoff`` rebuilds them.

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

``signoff/pending`` is empty: nothing is open in the sign-off.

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
