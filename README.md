# Eder-SRE

Eder-SRE is the super-resolution peak refiner of an FMCW lidar SoC. For every peak
that the range FFT flags as two unresolved returns, it mixes the captured up and
down chirps to baseband, builds an 8x8 covariance matrix of each, diagonalizes it
with a Jacobi solver, estimates up to two fine frequencies per chirp by unitary
ESPRIT, and pairs them into range, velocity and amplitude records. It is a flat
ASAP7 block at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C) with eight 256x64 SRAMs
and an L-shaped outline.

![Layout C (runs/timing_repair.rst), by unit](runs/layout.png)

The design is described in [doc/plan.rst](doc/plan.rst), the ports and records in
[doc/interface.rst](doc/interface.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen with `LANES` = 6 and the outline fixed (doc/plan.rst, RTL
freeze). The layout is detail-routed for two router iterations only, streamed
to GDS with a LEF abstract of the L, and has a whole sign-off run in both
modes at every corner (layout C, runs/timing_repair.rst). The block is **not
signed off**. Its first whole run ended SIGNOFF FAIL only because the pending
row for the clocks check matched nothing any more (port skew is now met); with
the row removed, the whole run again ends **SIGNOFF OPEN**, every failing
check with its row in `signoff/pending`. Open are the detailed route (markers, shorts, DRC, LVS),
hold at FF and TT by up to 6.5 ps, setup at two clock-gate enables by 9.6 ps,
and slew at scan-enable pins after routing.

All figures below come from layout C (flow scripts of commit 800959c, built
and checked by `make signoff SIGNOFF_JOBS=12`; the whole run `signoff run
signoff/eder_sre.toml --record -j 12` on its views in `build/flow/final`,
repeated with the pending list of commit 00b29a3, which ended SIGNOFF OPEN;
figures in runs/signoff.csv, summary lines in runs/timing_repair_signoff.txt),
unless a row names another run.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput: lanes x cycles per detection at most 192,000 | 6 x 27,476 = 164,856 | sign-off bench and goal |
| `clk` 941 ps at SS | -9.6 ps setup, 2 of 26,001 endpoints, both clock-gate enables (extracted, 5% OCV) | sign-off slack |
| `fabric_clk` 1,876 ps at SS | met | sign-off slack |
| Hold met at FF | -6.5 ps, 22 endpoints (TT: -3.1 ps, 3; SS met), after hold repair on global-route parasitics | sign-off slack |
| Size about 52,000 placed cells | 114,931 synthesized; 1.0422e5 logic cells, buffers and ties aside | sign-off size check |
| Utilization 53% of the L | 56.2% (cells, taps and SRAMs over the L core) | project checks |
| SLVT at most 28% of cells | 22.6% of 124,452 cells | project checks |
| Micro-rotation loops closed with no exception | worst angle unit +96.2 ps, worst lane +187.3 ps, on extracted SS parasitics with propagated clocks | project checks (loop paths on the sign-off's SS parasitics) |
| Coverage 90% of lines and branches | 98.1% lines, 97.8% branches | sign-off coverage |
| Scan: 16 chains, 0 to 14 within 10% | 841 to 842 `clk` flops, chain 15 86 `fabric_clk` flops; shift simulation 16 of 16 on the final netlist | project checks |
| Port-register clock skew 5% of the period | 45.2 ps at SS against 47.05 ps | sign-off clocks |
| Routing with no overflow, clean detailed route | global route: 0 overflow; detailed route: two iterations, 39,761 router markers | global and detailed route |
| DRC, LVS | DRC: 16 rules broken in the 106 windows checked; LVS: 822 shorts | sign-off drc, lvs |
| Static IR drop 3% per rail | VDD 0.70% (4.90 mV), VSS 0.52% (static, ideal supplies); SRAM columns 0.55% at worst | sign-off ir; SRAM columns by project check |
| GDS, LEF abstract of the L, Liberty, SPEF | streamed; the abstract check passes; Liberty at SS and FF and SPEF by `make handoff` (estimates: unfinished route, typical-only SRAM model) | project checks; hand-off views |

The size is the main deviation from the plan: the block synthesizes to about
2.2 times the estimated cell count, and the outline is 223.56 x 222.75 um. The
record of the first synthesis explains where the cells are.

## Tools

The project needs the installed `signoff` command (version 1.6), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog (scan shift and reset checks), Python 3 with
NumPy, and KLayout. Only a SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make -j3 test` | What CI runs: sign-off's lock, design, bench, mutants and coverage checks, the lane-count lint, the flow through global placement, `signoff run --early` on that database, the floorplan and scan check, and the scan-chain probe |
| `make unit` | The unit benches |
| `make selfcheck` | The reference model's self-checks |
| `make cases` | Regenerates `tests/cases/` and `rtl/nco_table.sv` from the model |
| `make synth floorplan pdn place cts groute droute final gds abstract` | The flow stages; each reruns only when its inputs' content changes |
| `make signoff` | The flow from a clean checkout to the GDS and LEF abstract, the whole sign-off run (`--record`, `SIGNOFF_JOBS` jobs), then the project's own checks of the same layout (`make project-checks`) |
| `make handoff` | The hand-off views in `build/flow/handoff`: GDS, LEF abstract, Liberty at SS and FF, the scan-inserted netlist, SPEF and both SDC files (doc/integration.rst) |
| `make probe-handoff` | Cuts one net out of a copy of the hand-off SPEF and passes only if the Liberty step stops on it |
| `make probe-scan-chains` | Cuts one scan chain in a copy of the placed database and passes only if both chain walkers fail on it (part of `make test`) |
| `make bench`, `make mutants`, `make coverage` | Sign-off's function checks |
| `make scan-shift x-check loop-paths` | The project's scan shift simulation, four-state reset check and loop-path report on the placed database |

Results go to `build/`. Run records are in `runs/`.
