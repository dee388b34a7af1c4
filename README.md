# Eder-SRE

Eder-SRE is the super-resolution peak refiner of an FMCW lidar SoC. For every peak
that the range FFT flags as two unresolved returns, it mixes the captured up and
down chirps to baseband, builds an 8x8 covariance matrix of each, diagonalizes it
with a Jacobi solver, estimates up to two fine frequencies per chirp by unitary
ESPRIT, and pairs them into range, velocity and amplitude records. It is a flat
ASAP7 block at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C) with eight 256x64 SRAMs
and an L-shaped outline.

![Layout of the first full pass, by unit](runs/layout.png)

The design is described in [doc/plan.rst](doc/plan.rst), the ports and records in
[doc/interface.rst](doc/interface.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen with `LANES` = 6 and the outline fixed (doc/plan.rst, RTL
freeze). It passes sign-off's design, bench, coverage, mutants, equivalence and
gate-level checks. The layout reaches global route with no overflow and setup
met on its parasitics. Detailed routing has not finished, so there is no GDS of
a routed layout and no whole sign-off run of one yet, and the block is **not
signed off**. Hold at FF, the clock tree's gated branches and detailed routing
are the open items. The first clock tree's global-routed database went through
the final views (GDS, LEF abstract) and a whole sign-off run as a trial of
those stages.

All figures below come from the runs of runs/first_full_pass.rst (flow
scripts as of commit 732a919 and the commit that adds that record), unless a row names
another run. No whole sign-off run of a routed layout exists yet, so no row
below is signed off.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput: lanes x cycles per detection at most 192,000 | 6 x 27,476 = 164,856 | sign-off bench and goal, trial whole run |
| `clk` 941 ps at SS | +1.3 ps setup after repair on global-route parasitics (5% OCV); no extracted figure yet | global route |
| `fabric_clk` 1,876 ps at SS | +536.6 ps setup on global-route parasitics | global route |
| Hold met at FF | +6.8 ps after the tree stage's repair (placement estimates); -162.3 ps over 1,813 endpoints at global route, unrepaired | tree stage, global route |
| Size about 52,000 placed cells | 114,931 synthesized, 104,217 logic cells | sign-off size check, trial whole run |
| Utilization 53% of the L | 55.6% (cells, taps and SRAMs over the L core) | project checks on the first clock tree's global-routed views |
| SLVT at most 28% of cells | 23.2% of 122,524 cells | same |
| Micro-rotation loops closed with no exception | worst angle unit +115.5 ps, worst lane +198.4 ps, placement estimates and ideal clocks only | runs/dft_checks.rst |
| Coverage 90% of lines and branches | 98.1% lines, 97.8% branches | sign-off coverage, trial whole run |
| Scan: 16 chains, 0 to 14 within 10% | 841 to 842 `clk` flops, chain 15 86 `fabric_clk` flops; shift simulation 16 of 16 | project checks |
| Routing with no overflow | global route: 0 overflow; detailed route: not finished (61,355 markers after its first iteration) | global and detailed route |
| GDS, LEF abstract of the L | streamed and written from global-routed views only; the abstract check passes | trial views |
| Static IR drop 3% per rail, DRC, LVS | not measured on a routed layout | |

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
| `make -j3 test` | What CI runs: sign-off's lock, design, bench, mutants and coverage checks, the lane-count lint, the flow through global placement, `signoff run --early` on that database, and the floorplan and scan check |
| `make unit` | The unit benches |
| `make selfcheck` | The reference model's self-checks |
| `make cases` | Regenerates `tests/cases/` and `rtl/nco_table.sv` from the model |
| `make synth floorplan pdn place cts groute droute final gds abstract` | The flow stages; each reruns only when its inputs' content changes |
| `make signoff` | The flow from a clean checkout to the GDS and LEF abstract, the whole sign-off run (`--record`), then the project's own checks of the same layout (`make project-checks`) |
| `make bench`, `make mutants`, `make coverage` | Sign-off's function checks |
| `make scan-shift x-check loop-paths` | The project's scan shift simulation, four-state reset check and loop-path report on the placed database |

Results go to `build/`. Run records are in `runs/`.
