Layout F: hold margins per register, both modes and three corners before routing
==================================================================================

Layout F is routed again from the global route that layouts D and E share,
with a detailed-route stage (``flow/droute.tcl``) changed on the evidence of
release 1.0's sign-off run of layout D. Every figure here names the step that
made it; the flow scripts are those of commit 1accd62.

What release 1.0 left open, and why
-----------------------------------

Layout D's pre-route repair fixed hold at FF only, in the functional mode,
with one margin of 10 ps on global-route parasitics. On the sign-off's
extraction of the routed layout (after the base-layer ECO) hold missed at FF
by 8.2 ps over 88 endpoints, at TT by 5.9 ps over 24, at SS by 3.3 ps over 4,
and in the shift mode by 51.8 ps over 32 SE pins from ``scan_en``, whose
paths the pre-route stage did not time. Three ``test_mode`` pins missed the
320 ps slew limit (341.4 ps at worst), and one register's clock pin read
67.95 ps at TT against 60 ps.

Where global route and the extraction part
------------------------------------------

``make hold-margins`` (``flow/hold_reference.tcl``,
``scripts/hold_margins.py``) read layout D's detailed-route checkpoint (its
repaired input with global routes and fillers, three corners) and the
release run's timing facts. Of 38,739 hold endpoints, 524 were under 8 ps in
some corner and mode at the sign-off. For those under 5 ps, the global
route's slack lay above the extraction's by:

=============  ==========  ========  =========  =========
Mode, corner   Endpoints   Median    Smallest   Largest
=============  ==========  ========  =========  =========
func, FF       309         17.0 ps   5.6 ps     21.8 ps
func, TT       102         21.8 ps   9.1 ps     25.8 ps
func, SS       15          27.1 ps   19.6 ps    36.0 ps
shift, FF      340         15.8 ps   -16.3 ps   21.8 ps
shift, TT      134         19.9 ps   -14.8 ps   25.8 ps
shift, SS      49          11.4 ps   -14.2 ps   36.0 ps
=============  ==========  ========  =========  =========

The shift mode's negative differences are SE pins, whose global-route slack
was the lower one. A single margin large enough for these endpoints had
already been tried (layout E: 25 ps at three corners found 10,729 endpoints
and was stopped). So each register whose endpoint the sign-off found under
8 ps gets an extra hold margin of its own, the one that would have left that
endpoint 5 ps clear on layout D with the stage's 10 ps margin:

    extra = max over corners and modes of (5 ps + (global - extracted) - 10 ps)

460 registers (and two SRAM macros) got one: median 11.9 ps, largest 31.0 ps
(``flow/hold_margins.txt``, generated). The stage sets each as the register
clock pin's hold uncertainty (8 ps plus the extra; the setup uncertainty is
set again beside it, since a pin's uncertainty replaces the clock's).

The stage's other changes
-------------------------

- Three corners (the typical one with the slow corner's libraries at TT, as
  in the ECO stage), and hold repaired at all three.
- The shift mode's hold paths repaired in the same session
  (``shift_hold_setup`` in ``flow/pre_droute.tcl``): ``scan_en`` free with
  its 0 ns minimum input delay, ``test_mode`` free with its own paths false so
  that the reset synchronizers' bypass is timed, the shift SDC's hold
  exception on ``fabric_rst_n``, and no setup check from ``scan_en`` (the
  shift SDC gives its tree 6 ns). The ECO stage's check reads the shift mode
  the same way now.
- Test-control nets over 240 ps after ``repair_design`` split in two: the
  three ``test_mode`` nets behind the release run's slew misses read 314.6,
  290.6 and 269.2 ps on layout D's global route, where ``repair_design`` with
  20% of slew margin had left them; their slew is the wire's, from BUFx24
  drivers over 95 to 110 um.
- Clock pins over 45 ps at TT get a leaf buffer (``flow/clock_leaf.tcl``,
  first written for layout E).

The stage's repair on global-route parasitics
---------------------------------------------

From ``make droute THREADS=8`` (router on its fixed 10 threads):

=======================================  ==========================
Step                                     Result
=======================================  ==========================
repair_design, test controls free        10 buffers in 4 nets
test-control nets split                  3 nets, 6 buffers
clock leaf buffers                       7 (one register, six
                                         SRAM column gates)
setup at SS, 20 ps margin                19 buffers, 13 resized
hold, functional mode                    1,105 endpoints, 1,350
                                         buffers (layout D: 608
                                         endpoints, 665 buffers)
hold, shift mode's paths                 44 endpoints, 7 buffers
after legalization and reroute           setup SS +20.3 ps; hold FF
                                         +9.3, TT +14.2, SS +19.8 ps
                                         in both modes (with the
                                         per-register margins);
                                         no slew or capacitance
                                         violation with both test
                                         controls free
=======================================  ==========================

The repair took 21 minutes from the start of the stage to detailed routing.

Detailed route
--------------

The router ran to zero violations in 1 h 47 min on its 10 threads (layout
D: 2 h 0 min), with the same shape as layout D's:

==========  ==========  ===========  ============
Iteration   Time        Violations   Peak memory
==========  ==========  ===========  ============
0           29 min 22   37,627       42.0 GB
1           36 min 44   6,510        46.1 GB
2           23 min 28   5,016        46.1 GB
3           11 min 38   143
4           1 min 30    5
5           0 min 57    2
6           0 min 52    2
7           2 min 41    0
==========  ==========  ===========  ============

The peak of 46.1 GB in iteration 1 is 1 GB above layout D's and within
about 2 GB of the machine; the thread count stayed at 10 so that the run
repeats layout D's conditions.

The ECO stage's check on the sign-off's extraction
--------------------------------------------------

``make signoff`` started the ECO stage's swap step on the routed database
(its check reads the extraction with the sign-off's RC setup, which on
layout D matched the sign-off's figures to 0.1 ps):

===================================  ==================  ==================
Item                                 Layout D, round 0   Layout F, round 0
===================================  ==================  ==================
setup, SS, ``clk``                   +22.3 ps            +25.3 ps
hold, FF, ``clk``                    -9.8 ps, 115        -6.8 ps, 2
hold, TT, ``clk``                    -6.0 ps, 48         -1.4 ps, 1
hold, SS, ``clk``                    -3.3 ps, 6          +6.2 ps
hold endpoints under 5 ps (both      400                 6
modes, three corners)
slew over 320 ps                     3 pins              0
clock pins over 55 ps at TT          9                   1 (an SRAM column
                                                         gate, 55 to 60 ps)
===================================  ==================  ==================

The data-path swaps found no SL cell to slow on the six failing paths, all
of which end at one register's endpoints (``rd_data[23]``, in both modes),
and the run was stopped after the swap step.

Clock-side swaps
----------------

The swap step now also tries the clock side of each hold path that is still
failing (``clock_hold_swaps`` in ``flow/eco.tcl``): the capturing register
and the cells up its clock path from L to SL, so that its clock comes
earlier, and the cells up the launching register's clock path from SL to L.
Each swap is kept only if the count of hold endpoints under 0 ps (three
corners, both modes' hold paths) falls, or stays with a better worst slack,
with no setup endpoint failing and no more clock pins over the limit; every
register below a swapped buffer moves with it, which the count sees. The
kit's L and SL cells share outline, pins and obstructions, so no wire
changes.

``make eco THREADS=8`` (swap step 25 minutes, then the apply step):

==========================================  =============================
Swap                                        Hold endpoints under 0 ps,
                                            worst slack
==========================================  =============================
before                                      6, -6.8 ps
``rd_data[23]`` register L to SL            undone (6, -8.2 ps)
its leaf buffer ``clkbuf_leaf_15_clk_regs``  kept: 2, -3.4 ps
``clkbuf_4_1_0_clk_regs``                   kept: 2, -1.3 ps
``clkbuf_3_0_0_clk_regs``                   kept: 0
==========================================  =============================

After the swaps (six lines in the swap list, one of them undone), the check
read setup at SS +25.3 ps, hold at FF +0.2 ps, at TT +7.3 ps and at SS
+10.7 ps in the functional mode, no hold endpoint under 0 ps in either mode
at any corner, no slew or capacitance violation with both test controls
free, and no clock pin over 55 ps at TT. The hold slack at FF is thin: it
rests on the check's extraction agreeing with the sign-off's, as it did to
0.1 ps on layouts C and D.

A fault found while reading these counts: the check's counts said "under
5 ps", but ``find_timing_paths -slack_max`` reads its value in the
timer's user unit (ps), and the stage passed 5 ps converted to seconds, so
every count of this stage, on layout D too (runs/post_route_eco.rst), is a
count under 0 ps. The data-path swaps' setup guard reads the margin
correctly. The fault is left in the stage for now, since fixing it changes
the stage's swaps; it is listed in doc/design_review.rst.

The whole sign-off run
----------------------

``make signoff SIGNOFF_JOBS=12 THREADS=8`` rebuilt the final views, GDS,
abstract and Liberty models from the ECO stage's database. Its first
sign-off start stopped at the rebuilt check (views/ held layout D's Liberty
models); after ``make views`` the run started again (commit b5568be, empty
pending list) and ended, after 39 minutes:

    SIGNOFF PASS eder_sre: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

Summary lines are in runs/layout_f_signoff.txt.

===========================  ==========================  ==========================
Item                         Release 1.0 (layout D)      Layout F
===========================  ==========================  ==========================
setup, SS                    +22.3 ps                    +25.3 ps
hold, FF / TT / SS (func)    -8.2 / -5.9 / -3.3 ps       +0.2 / +7.3 / +10.7 ps
hold, shift                  -51.8 ps at SS, 32 SE pins  +0.2 / +7.3 / +10.7 ps
slew, worst at SS            341.4 ps, 3 pins over       308.5 ps, none over
clock-pin slew, TT           67.95 ps                    43.85 ps
port-register skew, SS       43.2 ps                     43.2 ps (limit 47.05)
placed cells                 126,286                     126,989
cell area                    16,938 um2                  16,991 um2
wire length                  930,111 um                  931,927 um
power at TT                  45.05 mW                    45.07 mW
static drop VDD / VSS        1.34% / 1.12%               1.27% / 1.03%
===========================  ==========================  ==========================

The project checks on the same views all passed: utilization 57.1% of the L
core, SLVT 23.2% of 126,989 cells, loop paths +109.7 ps at worst (angle unit
3) and +173.4 ps for the lanes (lane 2), SRAM column drop 0.87% at worst,
16 chains shifted through, no control output unknown after reset, and the
abstract's checks.

Hold at FF is met by 0.2 ps at worst, at ``rd_data[23]``'s scan input (from
``u_mixer/x_im[13]``), the register whose clock path the ECO's tree swaps
moved; the margin rests on the ECO check's extraction agreeing with the
sign-off's, which it did here to within 0.1 ps at every corner (+0.2, +7.3
and +10.7 ps in both).
