# Eder-SRE

Eder-SRE is the super-resolution peak refiner of an FMCW lidar SoC. For every peak
that the range FFT flags as two unresolved returns, it mixes the captured up and
down chirps to baseband, builds an 8x8 covariance matrix of each, diagonalizes it
with a Jacobi solver, estimates up to two fine frequencies per chirp by unitary
ESPRIT, and pairs them into range, velocity and amplitude records. It is a flat
ASAP7 block at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C) with eight 256x64 SRAMs
and an L-shaped outline.

![Layout F (runs/layout_f.rst), by unit, with its legend](runs/layout.png)

The design is described in [doc/plan.rst](doc/plan.rst), the ports and records in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs in
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.2 (doc/release.rst) is release 1.1 with one functional ECO: an
empty record now carries the up chirp's model order in [3:2] and the down
chirp's in [1:0] (doc/interface.rst). The change went into release 1.1's
routed layout as patches (`eco/empty_orders/`) and a scripted ECO
(`eco/eco.mk`, runs/eco_empty_orders.rst), and release 1.1's sources, flow
and views stay on main unchanged. **Release 1.2 is not signed off**: its whole sign-off run ends SIGNOFF OPEN (28 passed),
with nine corner-spacing misses in the routing check and three M3.S.6 errors
in the DRC open in signoff/pending (the router does not keep the 20 nm
corner spacing against the nets that the ECO holds fixed; three attempts
are in runs/eco_empty_orders.rst). Every other check of its configuration
passes, and so do the project and views checks on its layout. **Release
1.1 stays the signed-off release.** The figures below come from the ECO's
second whole sign-off run (`make eco-signoff SIGNOFF_JOBS=12 THREADS=8`
on the tree of commit 11d27eb, runs/eco_empty_orders_signoff_2.txt) and
the ECO stages on release 1.1's final database, which the clean-checkout
run of commit 875d347 rebuilt byte for byte. The layout was made by the
ECO stages of commit ce83f0c; those of commit 1807f1d, whose repair step
was mended since, rebuilt the same final database, DEF and netlist. No
`make signoff` from a clean checkout has run the ECO yet.

| ECO target | Goal | Measured | Run |
|---|---|---|---|
| Frozen against release 1.1 | ports, pins, pin order, outline, clock tree, placement | unchanged (frozen check, 7 items; the 8 removed cells excepted) | ECO sign-off run |
| Cells added | at most 12 | 12 | ECO sign-off run: goals |
| Cells removed | at most 8 | 8 | ECO sign-off run: goals |
| Start cells moved | 0 | 0 | ECO sign-off run: goals |
| Nets rerouted | at most 40 (36 routed, 4 removed) | 40; the first run's goal of 36 left out the removed nets | ECO sign-off run: goals |
| Every other net keeps its wires | all | 127,222 nets and both supplies unchanged | `make eco-wires` |
| Directed empty records (0,0), (0,1), (0,2), (1,0), (2,0) | whole record equal to the model's | pass; on release 1.1's RTL 4 of 5 fail | ECO sign-off run: bench; runs/empty_orders_bench_on_release_1_1.txt |
| Cycles per detection | unchanged | 27,476 (6 x 27,476 = 164,856 against 192,000) | ECO sign-off run: bench and goals |
| Bench, mutants, coverage, gatesim, equiv, rtl | pass | pass | ECO sign-off run |
| Setup and hold | met at every corner, both modes | SS +25.3 ps, hold +0.2 ps at worst (release 1.1's paths); at the 1,002 endpoints that the ECO's nets reach, hold at FF +9.4 ps before and +11.7 ps after | ECO sign-off run: slack; `make eco-timing` |
| Routing and DRC | clean | **open**: 9 corners 17 to 20 nm apart (routing), 3 of them M3.S.6 (DRC) | ECO sign-off runs 1 and 2 |
| Project and views checks | pass | pass (utilization 57.1%, SLVT 23.2%, loops +109.7 ps, Liberty within 0.14 ps, LEF equal to the GDS) | ECO sign-off run |
| View probes on the ECO's views | fail on broken views | failed on the scaled arc and both broken abstracts | `make probe-liberty probe-lef` |

### Release 1.1

The block is **signed off**. Release 1.1 (doc/release.rst) is layout F with
its base-layer ECO, and its whole sign-off run ends **SIGNOFF PASS**: 29
checks passed, and frozen, antenna, levels, faults and record had nothing to
judge, each with its reason. signoff/pending is empty. The RTL is frozen with
`LANES` = 6 and the outline fixed (doc/plan.rst, RTL freeze), with one change
since, for the storage's clock-gate enables (doc/plan.rst, changes after
freeze). Release 1.0 (layout D) ended SIGNOFF OPEN on hold, slew and
clock-pin slew; layout F closed those three (runs/layout_f.rst).

Layout F shares layout D's placement, clock tree and global route. Its
detailed-route stage repairs hold at three corners in both modes' hold paths
with a margin of its own for each register that layout D's sign-off found
under 8 ps (derived from D's global-route and extracted slacks, `make
hold-margins`), splits the test-control nets that routing pushed over the
slew limit, and gives long clock branches leaf buffers. The router converged
to no violation in 1 h 47 min. The post-route ECO stage then checks the
layout on the sign-off's extraction and makes threshold-voltage swaps only,
which change no wire: here three clock-tree buffers above one failing
register went from L to SL.

The figures below come from one `make signoff SIGNOFF_JOBS=12 THREADS=8`
on a clean checkout of commit 875d347 with `build/` empty
(runs/clean_checkout.rst): synthesis to the hand-off views, the whole
sign-off run, the project checks and the views checks took 4 h 06 min and
ended **SIGNOFF PASS** (29 passed; runs/clean_checkout_signoff.txt) with
every project and views check passing. It rebuilt layout F: the final DEF
is byte-equal to the one signed off before, and all of the sign-off's
figures but a simulation's run time are equal to layout F's first run
(runs/layout_f_signoff.txt). `signoff run signoff/eder_sre.toml --release`
then passed on the same clone and build with nothing open (SIGNOFF PASS, 30
passed; runs/clean_checkout_release.txt), as it had on commit 25f3255's
tree (runs/release_1_1_signoff.txt).

| Target (specification) | Measured | Run |
|---|---|---|
| Verdict | SIGNOFF PASS: 29 checks pass, 5 have nothing to judge | clean-checkout run |
| Throughput: lanes x cycles per detection at most 192,000 | 6 x 27,476 = 164,856 | clean-checkout run: bench and goal |
| `clk` 941 ps at SS | met, worst +25.3 ps (extracted, 5% OCV); all 46 clock-gate enables met, worst +65.5 ps | clean-checkout run: slack; ECO check |
| `fabric_clk` 1,876 ps at SS | met | clean-checkout run: slack |
| Hold met at every corner | met in both modes: FF +0.2 ps, TT +7.3 ps, SS +10.7 ps (the shift mode's worst are the same paths) | clean-checkout run: slack |
| Slew 320 ps | met: worst 308.5 ps at SS | clean-checkout run: electrical |
| Capacitance | met: worst 17.8 fF against 23.04 fF | clean-checkout run: electrical |
| Clock-pin slew 60 ps at TT | met: worst 43.85 ps | clean-checkout run: clocks |
| Port-register clock skew 5% of the period | 43.2 ps at SS against 47.05 ps (`clk`), 3.1 ps (`fabric_clk`) | clean-checkout run: clocks |
| Size about 125,000 placed cells (limit 250,000) | 126,989 placed cells; sign-off size 104,279 logic cells, buffers and ties aside | clean-checkout run: size |
| Utilization 53% of the L | 57.1% of the 39,875 um2 L core | clean-checkout project checks |
| SLVT at most 28% of cells | 23.2% of 126,989 cells | clean-checkout project checks |
| Micro-rotation loops closed with no exception | worst angle unit +109.7 ps (unit 3), worst lane +173.4 ps (lane 2); every unit in doc/plan.rst | clean-checkout project checks, SS extracted |
| Coverage 90% of lines and branches | 99.25% of lines (1,456 of 1,467), 99.03% of branches (818 of 826) | clean-checkout run: coverage |
| Scan: 16 chains, 0 to 14 within 10% | 842 to 843 `clk` flops in chains 0 to 14, chain 15 86 `fabric_clk` flops; shift simulation 16 of 16 on the final netlist | clean-checkout project checks |
| Routing with no overflow, clean detailed route | global route 0 overflow; detailed route 0 router violations after 8 iterations; routing check: 0 opens, shorts or rule violations | clean-checkout run: route logs, routing |
| DRC, LVS | both pass (DRC deck, 258 rules; LVS traces metal and vias to the cells' pins, SRAMs as LEF black boxes) | clean-checkout run: drc, lvs |
| Power at the workload | 45.07 mW at TT: 19.8 mW in the cells (clock 5.90, sequential 6.77, combinational 7.17), 25.2 mW for the eight SRAMs, mostly the assumed 3 mW each (an estimate) | clean-checkout run: power |
| Static IR drop 3% per rail | VDD 1.27% (8.89 mV), VSS 1.03% (7.24 mV), estimates | clean-checkout run: ir |
| GDS, LEF abstract of the L, Liberty, SPEF | built by `make handoff`; views/ holds the LEF and both Liberty models of this layout, equal to the rebuilt ones (rebuilt check); view checks pass (Liberty setup, hold and clock to output within 0.14 ps of the layout at SS and FF; the LEF outline, cover and 207 pins equal to the GDS) | clean-checkout run: rebuilt; `make check-liberty check-lef` |

The project needs the installed `signoff` command (version 1.6), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog (scan shift and reset checks), Python 3 with
NumPy, and KLayout. Only a SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make -j3 test` | What CI runs: sign-off's lock, design, bench, mutants and coverage checks, the same lock, design and bench checks on release 1.2's patched sources, the lane-count lint, the flow through global placement, `signoff run --early` on that database, the floorplan and scan check, and the scan-chain probe |
| `make unit` | The unit benches |
| `make selfcheck` | The reference model's self-checks |
| `make cases` | Regenerates `tests/cases/` and `rtl/nco_table.sv` from the model |
| `make synth floorplan pdn place cts groute droute eco final gds abstract` | The flow stages; each reruns only when its inputs' content changes (`eco` checks the routed layout on the sign-off's extraction and makes threshold-voltage swaps only, which change no wire) |
| `make hold-margins HOLD_REF_SIGNOFF=... HOLD_REF_DB=...` | Derives flow/hold_margins.txt (generated, committed), the detailed-route stage's per-register hold margins, from a whole sign-off run's timing folder and that layout's detailed-route checkpoint |
| `make signoff` | The flow from a clean checkout to the GDS and LEF abstract, the whole sign-off run (`--record`, `SIGNOFF_JOBS` jobs), then the project's own checks of the same layout (`make project-checks`) and the views' checks; then release 1.2's ECO on that layout and `make eco-signoff` |
| `make handoff` | The hand-off views in `build/flow/handoff`: GDS, LEF abstract, Liberty at SS and FF, the scan-inserted netlist, SPEF and both SDC files (doc/integration.rst) |
| `make views` | Copies the LEF abstract and both Liberty models of the final layout into `views/`, which the sign-off holds equal to the rebuilt ones |
| `make check-liberty check-lef` | The Liberty models' setup, hold and clock-to-output against the layout's own timing, and the LEF's outline and pins against the GDS (`make probe-liberty probe-lef` must see each fail on a broken copy) |
| `make probe-handoff` | Cuts one net out of a copy of the hand-off SPEF and passes only if the Liberty step stops on it |
| `make probe-scan-chains` | Cuts one scan chain in a copy of the placed database and passes only if both chain walkers fail on it (part of `make test`) |
| `make bench`, `make mutants`, `make coverage` | Sign-off's function checks |
| `make eco-sources`, `make eco-bench`, `make eco-cases` | Release 1.2: applies the patches in `eco/empty_orders/` to a copy in `build/eco/empty_orders/src`, runs the sign-off's lock, design and bench checks on it, and regenerates its cases from its model to compare them |
| `make eco-final` | Release 1.2's layout from release 1.1's final database: synthesis of the patched copy, the changed cones, placement of the new cells, routing of the changed nets only, repair and the final views (`eco/eco.mk`) |
| `make eco-signoff` | The wire check, the whole sign-off run of `signoff/eder_sre_empty_orders.toml`, and the project and views checks on release 1.2's layout (part of `make signoff`) |
| `make eco-timing`, `make eco-wires` | Setup and hold before and after the ECO at the endpoints that its nets reach, in both modes; the check that every other net keeps its pins and wires |
| `make eco-handoff`, `make eco-views` | Release 1.2's hand-off views in `build/eco/empty_orders/handoff`, and its LEF and Liberty models copied into `views/empty_orders/` |
| `make probe-eco-wires probe-eco-repair` | The wire check must fail on a DEF with one other net moved, and the repair step must count paths under a 100 ps hold margin |
| `make scan-shift x-check loop-paths` | The project's scan shift simulation, four-state reset check and loop-path report on the placed database |

Results go to `build/`. Run records are in `runs/`.
