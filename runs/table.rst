Runs
====

=================================  ===========================  ==========  ==========  =========  ==========  =================  ===========  =================
Run                                Stage reached                WNS clk     WNS fabric  TNS        Hold        Overflow           DRC          Area
=================================  ===========================  ==========  ==========  =========  ==========  =================  ===========  =================
first_synthesis (8 lanes)          synthesis                    \-          \-          \-         \-          \-                 \-           16,231 um2 cells
timing-driven placement (8 lanes)  stopped in global placement  \-          \-          \-         \-          \-                 \-           \-
first_placement (6 lanes)          detailed placement           +12.3 ps    +548.9 ps   0          \-          222 tiles (0.15%)  \-           21,379 um2, 53.6%
SRAM gates on gate tree (6 lanes)  stopped in hold repair       -55.1 ps    +539.1 ps   -1,550 ps  -303 ps     \-                 \-           \-
first_clock_tree (6 lanes)         global route                 -83.7 ps    +534.9 ps   -3,515 ps  -61 ps      0                  \-           22,174 um2
first_full_pass (6 lanes)          global route                 +1.3 ps     +536.6 ps   0          -162 ps     0                  \-           22,248 um2
routed_pass A (6 lanes)            whole sign-off run, FAIL     -76.3 ps    \-          -1,227 ps  -156 ps     0                  17           22,183 um2
routed_pass B (6 lanes)            whole sign-off run, OPEN     -12.6 ps    met         -14 ps     -34 ps      0                  19           22,163 um2
timing_repair C (6 lanes)          whole sign-off run, OPEN     -9.6 ps     met         -18 ps     -6.5 ps     0                  16           22,420 um2
routability D (6 lanes)            partial sign-off, no ECO     +22.3 ps    met         0          -9.8 ps     0                  0            16,938 um2 cells
ECO route step (D)                 stopped in detailed route    +22.3 ps    met         0          -9.8 ps     0                  2,971,630 *  \-
layout E, hold margin 25 ps        stopped in hold repair       +2.1 ps *   \-          0          -27.6 ps *  0                  \-           \-
D, swaps in extracted session      sign-off stopped, LVS fail   +22.3 ps *  met         0          -8.2 ps *   0                  \-           \-
release 1.0 (D, base-layer ECO)    whole sign-off run, OPEN     +22.3 ps    met         0          -8.2 ps     0                  0            16,938 um2 cells
layout F, first ECO swap step      stopped after its check      +25.3 ps *  met         0          -6.8 ps *   0                  0            \-
layout F, first sign-off start     stopped at rebuilt check     \-          \-          \-         \-          \-                 \-           \-
release 1.1 (F, base-layer ECO)    whole sign-off run, PASS     +25.3 ps    met         0          +0.2 ps     0                  0            16,991 um2 cells
clean checkout (875d347)           whole sign-off run, PASS     +25.3 ps    met         0          +0.2 ps     0                  0            16,991 um2 cells
clean checkout, release bars       --release run, PASS          +25.3 ps    met         0          +0.2 ps     0                  0            16,991 um2 cells
ECO trial, whole-block route       stopped in detailed route    \-          \-          \-         \-          \-                 \- *         \-
ECO trial, stock legalizer         stopped in ECO route step    \-          \-          \-         \-          0                  18 *         \-
release 1.2 ECO, first run         whole sign-off run, FAIL     +25.3 ps    met         0          +0.2 ps     0                  3 *          16,991 um2 cells
release 1.2 ECO, second run        whole sign-off run, OPEN     +25.3 ps    met         0          +0.2 ps     0                  3 *          16,991 um2 cells
layout G, first global route       stopped at overflow gate     \-          \-          \-         \-          0                  \-           22,539 um2
layout G, first ECO stage          stopped in the ECO stage     +33.7 ps *  met         0          -3.2 ps *   0                  0 *          \-
release 1.3 (layout G)             whole sign-off run, PASS     +33.7 ps    met         0          +0.5 ps     0                  0            17,544 um2 cells
release 1.3, release bars          --release run, PASS          +33.7 ps    met         0          +0.5 ps     0                  0            17,544 um2 cells
clean checkout (520cdf4)           whole sign-off run, FAIL     +22.5 ps    met         0          +0.045 ps   0                  0            17,545 um2 cells
layout H (48de43c), clean clone    stopped in the ECO stage     \-          \-          0          -0.7 ps *   0                  0 *          \-
=================================  ===========================  ==========  ==========  =========  ==========  =================  ===========  =================

The three layout G rows are recorded in runs/layout_g.rst, and the release
bars run on the same build in runs/layout_g_release.txt. The clean checkout
of commit 520cdf4 made another layout, recorded in runs/clean_checkout_g.rst,
whose run failed only the rebuilt check. Layout H's row is recorded in
runs/layout_h_attempt.rst: its hold figure is the ECO stage's own count on
the sign-off's extraction when the stage was stopped, its TNS column the
same check's setup count under 5 ps (none), and its DRC column the router's
count. Layout G's first ECO
stage's timing figures are the stage's check on the sign-off's extraction,
and its DRC column is the router's count; the layout G area is the placed
area with the SRAMs at its first start, and the sign-off's cell area at the
release run.

The four ECO rows are recorded in runs/eco_empty_orders.rst. The whole-block
trial was stopped at 20% of the router's first iteration, at 33 GB, and the
legalizer trial's DRC column is the scratch router's markers after its
third iteration, all against held wires; it was stopped there. The two
sign-off runs' DRC column counts the deck's M3.S.6 errors; their routing
check also found nine corner spacings under 20 nm (signoff/pending). The
first run failed on those and on the nets-rerouted goal, whose first bound
left out the nets removed with the old cones.

Rows marked * read differently: the ECO route step's DRC column is the
router's marker count at 60% of its first iteration, and layout E's figures
are from global route before its hold repair, and the stopped sign-off run's
timing figures are the ECO stage's check on the same extraction. These three
rows and the release run are recorded in runs/post_route_eco.rst; the
release run's hold column is the functional mode's at FF (the shift mode's
SE pins miss by 51.8 ps at SS).

Layout F's rows are recorded in runs/layout_f.rst: its first ECO swap step's
figures are the stage's check on the sign-off's extraction before the
clock-side swaps, and its first sign-off start stopped at the rebuilt check
because views/ still held layout D's Liberty models. Release 1.1's hold
column is the worst of both modes at FF.

The clean-checkout row is ``make signoff`` from an empty build folder on
commit 875d347, recorded in runs/clean_checkout.rst: it rebuilt layout F,
with the same final DEF and the same sign-off figures but a simulation's
run time.
