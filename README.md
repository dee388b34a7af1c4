# Eder-SRE

Eder-SRE is the super-resolution peak refiner of an FMCW lidar SoC. For every peak
that the range FFT flags as two unresolved returns, it mixes the captured up and
down chirps to baseband, builds an 8x8 covariance matrix of each, diagonalizes it
with a Jacobi solver, estimates up to two fine frequencies per chirp by unitary
ESPRIT, and pairs them into range, velocity and amplitude records. It is a flat
ASAP7 block at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C) with eight 256x64 SRAMs
and an L-shaped outline.

![Layout G (runs/layout_g.rst), by unit, with its legend](runs/layout.png)

The design is described in [doc/plan.rst](doc/plan.rst), the ports and records in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs in
[doc/integration.rst](doc/integration.rst).

## Status

**Release 1.3 is not signed off.** Release 1.3 (doc/release.rst) is layout G. Its
RTL gives an empty record's model orders ([3:2] up, [1:0] down), keeps a
32-entry record-order queue in which the lost peaks of one dropped frame
share one entry, so a stream with one flagged peak a frame keeps the
sustained rate, and frees a buffer that no record can close any more (after
a renumbering FRAME packet, or left more than 8 frames behind) (design
review, Findings on the record-order queue and buffer release). With two
flagged peaks in every frame the solver idles 2,200 to 2,400 cycles once a
frame, 28,557 to 28,654 cycles a detection at six lanes against the budget
of 32,000 (design plan, Peak input and configuration).

`make signoff` from a clean checkout of commit 520cdf4, the specification's
sign-off run, does not rebuild layout G and ends **SIGNOFF FAIL**
(runs/clean_checkout_g.rst): 27 checks passed, and the rebuilt check failed.
Placement's `optimize_mirroring` turned one cell the other way, and the
layout differs from there on; the step takes its cells in an order that
follows the nets' memory addresses in its session, so the flow's result
depends on more than its committed inputs. That layout met every target
(setup SS +22.5 ps, hold FF +0.045 ps), but its Liberty models differ from
those in `views/` by up to 30.1 ps at SS and 15.8 ps at FF at the capture
ports, so the views checks failed too. Both stand in signoff/pending.

The figures below are layout G's. They come from `make signoff
SIGNOFF_JOBS=12 THREADS=8` on commit 8b4b953, in a build folder whose
stages had been made by three starts of the flow from the scripts of commit
2b479ad and were up to date, so that run rebuilt nothing (runs/layout_g.rst,
summary lines in runs/layout_g_signoff.txt). It ended SIGNOFF PASS with 29
checks passed, and `signoff run --release` on the same build ended SIGNOFF
PASS with 30 (runs/layout_g_release.txt).

| Target (specification) | Measured | Run |
|---|---|---|
| Verdict | from a clean checkout SIGNOFF FAIL (rebuilt); in layout G's build folder SIGNOFF PASS: 29 checks pass, 5 have nothing to judge | runs/clean_checkout_g.rst; sign-off run |
| Throughput: lanes x cycles per detection at most 192,000 | 6 x 27,476 = 164,856; with 7 or 27 frames dropped between two bound peaks the next one follows in 27,454 cycles (two solver chirps: 27,568); with two flagged peaks in every frame 28,557 to 28,654 a detection (stream runs outside the bench) | sign-off run: bench and goal; bench run `lost_stream`; runs/several_peaks.rst |
| `clk` 941 ps at SS | met, worst +33.7 ps (extracted, 5% OCV); 46 clock-gate enables met, worst +72.2 ps | sign-off run: slack; ECO stage |
| `fabric_clk` 1,876 ps at SS | met | sign-off run: slack |
| Hold met at every corner | met in both modes: FF +0.5 ps, TT +3.1 ps, SS +8.5 ps | sign-off run: slack |
| Slew 320 ps | met: worst 297.2 ps at SS | sign-off run: electrical |
| Capacitance | met: worst 15.5 fF against 23.04 fF | sign-off run: electrical |
| Clock-pin slew 60 ps at TT | met: worst 30.4 ps | sign-off run: clocks |
| Port-register clock skew 5% of the period | 26.5 ps at SS against 47.05 ps (`clk`), 2.1 ps (`fabric_clk`) | sign-off run: clocks |
| Size about 125,000 placed cells (limit 250,000) | 131,338 placed cells; sign-off size 108,467 logic cells, buffers and ties aside | sign-off run: size |
| Utilization 53% of the L | 58.4% of the 39,875 um2 L core | project checks |
| SLVT at most 28% of cells | 22.9% of 131,338 cells | project checks |
| Micro-rotation loops closed with no exception | 10 loops, worst +103.7 ps | project checks, SS extracted |
| Coverage 90% of lines and branches | 99.27% of lines (1,491 of 1,502), 99.05% of branches (834 of 842) | sign-off run: coverage |
| Mutants | 28 of 30 and 18 of 20 caught (bars 85% and 70%) | sign-off run: mutants |
| Scan: 16 chains, 0 to 14 within 10% | 869 to 870 `clk` flops in chains 0 to 14, chain 15 86 `fabric_clk` flops; shift simulation 16 of 16 on the final netlist | project checks |
| Routing with no overflow, clean detailed route | global route 0 overflow; detailed route 0 router violations after 7 iterations; routing check: 0 opens, shorts or rule violations | route logs; sign-off run: routing |
| DRC, LVS | both pass (DRC deck, 258 rules; LVS traces metal and vias to the cells' pins, SRAMs as LEF black boxes) | sign-off run: drc, lvs |
| Power at the workload | 46.07 mW at TT: 20.8 mW in the cells (clock 6.37, sequential 7.32, combinational 7.15), 25.2 mW for the eight SRAMs, mostly the assumed 3 mW each (an estimate) | sign-off run: power |
| Static IR drop 3% per rail | VDD 1.14% (7.97 mV), VSS 1.01% (7.10 mV), estimates; SRAM columns 0.90% at worst | sign-off run: ir; project checks |
| GDS, LEF abstract of the L, Liberty, SPEF | built by `make handoff`; views/ holds the LEF and both Liberty models of layout G, equal to the rebuilt ones (rebuilt check); Liberty setup, hold and clock to output within 0.11 ps of the layout at SS and FF; the LEF outline, cover and 207 pins equal to the GDS | sign-off run: rebuilt; `make check-liberty check-lef` |

### Open

- Not signed off: `make signoff` from a clean checkout makes a layout that
  is not layout G and fails the rebuilt check and the views checks
  (signoff/pending; runs/clean_checkout_g.rst). The mirroring step's result
  follows the nets' memory addresses in its session; on a database that it
  had just read it gave layout G's orientation four times out of four. A
  mend (mirroring first in a session of its own, every OpenROAD session
  without address randomization) made every stage from synthesis to the
  router's input repeat byte for byte, but its layout, H, stopped in the
  post-route ECO with 6 hold endpoints still under 0 ps (worst -0.7 ps), so
  it has no views or sign-off run and its changes are not on the main line
  (runs/layout_h_attempt.rst; the diff in runs/layout_h_changes.patch).
- `peak_in` uses `job_count` one block ahead of its declaration. Verilator and
  synthesis (slang with `--compat=vcs`) accept it and a strict slang read
  rejects it, so the four-state reset check reads the RTL with the same
  option as synthesis. Moving the declaration changes the synthesis input and
  so the whole layout: a scratch synthesis with it moved gave a netlist that
  differs in more than source lines, so the layout would be new. It waits for
  the next layout (the edit is in runs/layout_h_changes.patch), together
  with peak_in's comment on the record-order
  queue's depth, which leaves out that the depth covers a stream with one
  flagged peak a frame (design plan, Peak input and configuration, states
  both cases).
- Hold at FF is met by 0.5 ps at worst, on the sign-off's extraction, and by
  0.045 ps on the layout that the clean checkout made.
- The detailed router peaked at 46,577 MB on ten threads on layout G, with
  free memory down to about 1 GB, and at 47,741 MB on layout H, where free
  memory fell to 116 MB and about 510 MB of a 16 GB swap file were used
  (runs/layout_h_attempt.rst). The machine has 47 GB.
- The per-register hold margins of the detailed-route stage
  (flow/hold_margins.txt) are still those derived from layout D. On layout
  H the post-route ECO found 674 hold endpoints under 5 ps, against 100 on
  layout G, and its clock-side search, one timing update a trial, ran for
  over an hour (runs/layout_h_attempt.rst).
- Four mutants of the draw survive, the order_freq, SRAM test-mode, SRAM
  read-enable and angle-unit ones that runs/mutants.rst answers.
- The bench's runs take 44 s together under the sign-off's load, over its
  40 s guideline, which slows gatesim and the mutant check.
- The SRAM model is typical-only, so SRAM-path timing, power and drop are
  estimates.

### Earlier releases

Release 1.1 (layout F) was signed off from a clean checkout of commit
875d347 (runs/clean_checkout.rst). Release 1.2 was release 1.1 with the
empty-record change made as an ECO on layout F's routed database; its whole
sign-off run ended SIGNOFF OPEN on nine corner spacings that the ECO's
rerouted nets left against held nets, and it was never signed off
(runs/eco_empty_orders.rst). Layout G carries the same change from
synthesis, so the ECO is not needed. Its patches (`eco/empty_orders/`),
stages (`eco/eco.mk`, `eco/apply.sh`, `scripts/eco_*.py`,
`scripts/eco_*.tcl`) and configuration
(`signoff/eder_sre_empty_orders.toml`) stay in the tree outside the build
and CI, and run at commit f6cdb13, where release 1.1's sources and views
are what they were made for.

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
| `make synth floorplan pdn place cts groute droute eco final gds abstract` | The flow stages; each reruns only when its inputs' content changes (`eco` checks the routed layout on the sign-off's extraction and makes threshold-voltage swaps only, which change no wire) |
| `make hold-margins HOLD_REF_SIGNOFF=... HOLD_REF_DB=...` | Derives flow/hold_margins.txt (generated, committed), the detailed-route stage's per-register hold margins, from a whole sign-off run's timing folder and that layout's detailed-route checkpoint |
| `make signoff` | The flow from a clean checkout to the GDS and LEF abstract, the whole sign-off run (`--record`, `SIGNOFF_JOBS` jobs), then the project's own checks of the same layout (`make project-checks`) and the views' checks |
| `make handoff` | The hand-off views in `build/flow/handoff`: GDS, LEF abstract, Liberty at SS and FF, the scan-inserted netlist, SPEF and both SDC files (doc/integration.rst) |
| `make views` | Copies the LEF abstract and both Liberty models of the final layout into `views/`, which the sign-off holds equal to the rebuilt ones |
| `make check-liberty check-lef` | The Liberty models' setup, hold and clock-to-output against the layout's own timing, and the LEF's outline and pins against the GDS (`make probe-liberty probe-lef` must see each fail on a broken copy) |
| `make probe-handoff` | Cuts one net out of a copy of the hand-off SPEF and passes only if the Liberty step stops on it |
| `make probe-scan-chains` | Cuts one scan chain in a copy of the placed database and passes only if both chain walkers fail on it (part of `make test`) |
| `make bench`, `make mutants`, `make coverage` | Sign-off's function checks |
| `make scan-shift x-check loop-paths` | The project's scan shift simulation, four-state reset check and loop-path report on the placed database |

Results go to `build/`. Run records are in `runs/`.
