Eder-SRE release 1.0
====================

Release 1.0 is the block as chip integration receives it: the frozen RTL at
``LANES`` = 6, layout D with its base-layer ECO, its hand-off views, and the
records of how it got there. **The block is not signed off**: the whole
sign-off run of this release ends SIGNOFF OPEN, with hold, slew and
clock-pin slew open under their pending rows (below). Every figure here
names the run that made it.

Content
-------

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
                            ``scripts/`` (final views, hand-off, project checks)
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

The sign-off run
----------------

``make signoff SIGNOFF_JOBS=12 THREADS=8`` ran on the build folder in which
each stage had been made from the committed scripts (the flow from synthesis
to the routed database was not run again: about five hours on this machine).
It rebuilt the final views, GDS, LEF abstract and both Liberty models from
the ECO stage's database, then ran ``signoff run signoff/eder_sre.toml
--record -j 12`` on the configuration of commit 878b365, which took 39
minutes and ended:

    SIGNOFF OPEN eder_sre (not signed off): 26 passed; open: slack, clocks,
    electrical; not applicable: frozen, antenna, levels, faults, record

The summary lines are in runs/release_signoff.txt and the figures in
runs/signoff.csv. ``signoff run --release`` was not run, since nothing may be
open for it.

=====================  =======================================================
Deliverable            Figure (release run unless named)
=====================  =======================================================
Cycles per detection   27,476 at six lanes, 164,856 lane cycles against the
                       goal of 192,000 (bench and goals checks)
Power at the workload  45.05 mW at TT in ``func`` (clock 5.89, sequential
                       6.77, combinational 7.17, SRAMs 25.22 mW, mostly the
                       assumed 3 mW each; an estimate)
Static drop            VDD 1.34%, VSS 1.12%; SRAM columns 0.87% at worst
                       (project checks); estimates
Loop paths             angle units +109.4 to +118.7 ps, lanes +170.1 to +206.2
                       ps at SS on the sign-off's parasitics, no exception
                       (project checks; design plan, Clocking)
Setup                  met at every corner, SS +22.3 ps
Hold                   open (Pending rows)
Routing, DRC, LVS      pass (0 router violations; DRC deck 258 rules; LVS by
                       tracing metal and vias to the cells' pins)
=====================  =======================================================

The project's checks (``make project-checks``) then ran on the same views
and parasitics, and all passed: utilization 56.9% of the L core, notch empty
and obstructed on M1 to M9, pins on their edges, SRAM columns mirrored, 16
chains (842 to 843 ``clk`` flops, 86 ``fabric_clk``), signals on M7 and
below, SLVT 23.3% of 126,286 cells, loop paths (worst +109.4 ps), SRAM column
drop 0.87% at worst, scan shift through all 16 chains, no control output
unknown after reset, and the abstract's outline, obstructions, 207 pins and
supplies. Its clock-slew check has nothing to judge, since neither SDC
limits clock-path slew, and says so (N/A).

Hand-off views and their checks
-------------------------------

``make handoff`` writes the GDS, the LEF abstract, Liberty at SS and at FF (each
in a session with one corner loaded and no driving cell), the scan-inserted
netlist, the SPEF and both SDC files to ``build/flow/handoff`` (integration
notes, Hand-off views).

``make signoff`` then ran both views checks on the same layout, and both
passed:

=================  ==============================================================
Check              Release run
=================  ==============================================================
Liberty, SS        237 setup and 234 hold figures equal to the layout's timing
                   (0.00 ps), clock to output at the 82 outputs within 0.10 ps
Liberty, FF        237 setup and 234 hold figures equal, clock to output within
                   0.12 ps
LEF against GDS    outline equal, nothing of the block in the notch, 207 pins
                   with 226 shapes equal
=================  ==============================================================

Each check was seen to fail on a broken copy of its view on layout C (``make
probe-liberty probe-lef``; integration notes, Hand-off views); the probes were
not run again on this layout. The committed views are equal to the ones that
the flow rebuilt (the sign-off's rebuilt check).

Pending rows
------------

Each row of ``signoff/pending`` names a check that is open, with its best
figure and what limits it:

=========================  ===================================================
Row                        Reason (abridged; the full text is in the file)
=========================  ===================================================
``eder_sre:slack``         hold at FF -8.2 ps over 88 endpoints, TT -5.9 ps
                           over 24, SS -3.3 ps over 4 (``func``); in
                           ``shift`` -51.8 ps at SS over 32 SE pins from
                           ``scan_en``. Three attempts missed: pre-route repair
                           with 10 ps at FF, post-route repair with rerouting
                           (out of memory), pre-route repair with 25 ps at
                           three corners (stopped, 10,729 endpoints);
                           threshold-voltage swaps gained 1.6 ps at FF
``eder_sre:electrical``    3 pins over 320 ps of slew, worst 341.4 ps; the
                           drivers are BUFx24 at SL already, and a fix needs a
                           buffer and rerouting
``eder_sre:clocks``        ``u_mixer/x_re[11]``'s clock pin at 67.95 ps at TT
                           against 60 ps; the fix is a leaf buffer, which needs
                           rerouting
=========================  ===================================================

What is open
------------

- Hold at FF, TT and SS in the functional mode, and at SE pins from
  ``scan_en`` in the shift mode (pending row ``eder_sre:slack``).
- Three pins over the 320 ps slew limit (``eder_sre:electrical``).
- One register clock pin over the 60 ps clock-pin slew limit at TT
  (``eder_sre:clocks``).
- ``make signoff`` has not been run from a clean checkout: the flow from
  synthesis to the routed database takes about five hours on this machine
  (detailed route alone two hours at 45 GB), and the run above used the
  build folder in which each stage had been made from the committed scripts.
- The SRAM model is typical-only, so SRAM-path timing, power and drop are
  estimates.

The post-route ECO stage cannot add cells here: this router, started on a
routed database, routes every net again, and ran out of the machine's memory
doing so (runs/post_route_eco.rst). The three open classes each need new
cells on the routed layout, or wider margins before routing than the routing
can carry.
