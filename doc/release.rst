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

@RUN@

Hand-off views and their checks
-------------------------------

``make handoff`` writes the GDS, the LEF abstract, Liberty at SS and at FF (each
in a session with one corner loaded and no driving cell), the scan-inserted
netlist, the SPEF and both SDC files to ``build/flow/handoff`` (integration
notes, Hand-off views).

@VIEWS@

Pending rows
------------

Each row of ``signoff/pending`` names a check that is open, with its best
figure and what limits it:

@PENDING@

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
