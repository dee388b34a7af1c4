# Eder-SRE

Eder-SRE is the super-resolution peak refiner of an FMCW lidar SoC. For every peak
that the range FFT flags as two unresolved returns, it mixes the captured up and
down chirps to baseband, builds an 8x8 covariance matrix of each, diagonalizes it
with a Jacobi solver, estimates up to two fine frequencies per chirp by unitary
ESPRIT, and pairs them into range, velocity and amplitude records. It is a flat
ASAP7 block at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C) with eight 256x64 SRAMs
and an L-shaped outline.

![Layout B of the routed pass, by unit](runs/layout.png)

The design is described in [doc/plan.rst](doc/plan.rst), the ports and records in
[doc/interface.rst](doc/interface.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen with `LANES` = 6 and the outline fixed (doc/plan.rst, RTL
freeze). The layout is detail-routed for one router iteration only, streamed
to GDS with a LEF abstract of the L, and has a whole sign-off run in both
modes at every corner. That run ends **SIGNOFF OPEN**: every failing check is
listed in `signoff/pending`, and the block is **not signed off**. Open are the
detailed route (markers, shorts, DRC), hold at every corner and two setup
endpoints, scan-enable slew and scan-output port buffers, and port-register
clock skew.

All figures below come from layout B of runs/routed_pass.rst (flow scripts as
of commit 04cae31; whole run `signoff run signoff/eder_sre.toml --record -j 12`
on its views, figures in runs/signoff.csv), unless a row names another run.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput: lanes x cycles per detection at most 192,000 | 6 x 27,476 = 164,856 | sign-off bench and goal |
| `clk` 941 ps at SS | -12.6 ps setup, 2 of 26,001 endpoints (extracted, 5% OCV) | sign-off slack |
| `fabric_clk` 1,876 ps at SS | met: both setup misses at SS are `clk` clock-gate enables | sign-off slack |
| Hold met at FF | -33.9 ps, 349 endpoints; not repaired after the tree stage | sign-off slack |
| Size about 52,000 placed cells | 114,931 synthesized, 104,217 logic cells | sign-off size check |
| Utilization 53% of the L | 55.9% (cells, taps and SRAMs over the L core) | project checks |
| SLVT at most 28% of cells | 22.8% of 122,907 cells | project checks |
| Micro-rotation loops closed with no exception | worst angle unit +89.9 ps, worst lane +185.1 ps, on extracted SS parasitics with propagated clocks | project checks (loop paths on the sign-off's SS parasitics) |
| Coverage 90% of lines and branches | 98.1% lines, 97.8% branches | sign-off coverage |
| Scan: 16 chains, 0 to 14 within 10% | 841 to 842 `clk` flops, chain 15 86 `fabric_clk` flops; shift simulation 16 of 16 on the final netlist | project checks |
| Routing with no overflow, clean detailed route | global route: 0 overflow; detailed route: one iteration, 84,230 router markers | global and detailed route |
| DRC, LVS | DRC: 19 rules broken in the 106 windows checked; LVS: 2,569 shorts | sign-off drc, lvs |
| Static IR drop 3% per rail | VDD 0.70% (4.89 mV), VSS 0.52% (static, ideal supplies); SRAM columns 0.55% at worst | sign-off ir; SRAM columns by project check |
| GDS, LEF abstract of the L | streamed; the abstract check passes | project checks |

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
| `make probe-scan-chains` | Cuts one scan chain in a copy of the placed database and passes only if both chain walkers fail on it (part of `make test`) |
| `make bench`, `make mutants`, `make coverage` | Sign-off's function checks |
| `make scan-shift x-check loop-paths` | The project's scan shift simulation, four-state reset check and loop-path report on the placed database |

Results go to `build/`. Run records are in `runs/`.
