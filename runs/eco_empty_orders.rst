The empty-record ECO (release 1.2)
==================================

Release 1.2 changes one thing in the function: an empty record (kind 1)
now carries the up chirp's model order in [3:2] and the down chirp's in
[1:0] (interface description, Detection records). It went into release
1.1's routed layout as an ECO, not as a new build. Release 1.1's sources
and flow stay as they are on main, and the change lives in patches under
``eco/empty_orders/`` that ``make eco-sources`` applies to a copy in
``build/eco/empty_orders/src``. The stages are in ``eco/eco.mk``.

The patch
---------

The RTL change is three lines in the record word of ``pairing``: when the
kind is empty, ``rec_data[3:2]`` takes ``up_order`` and ``rec_data[1:0]``
takes ``down_order``. The model writes the same bits, two empty records of
``tests/cases/peaks.hex`` change (cases 10 and 11, orders (1,0)), and the
bench has a directed case for each order pair that gives an empty record.

Synthesis of the patched copy, with release 1.1's settings, changed only
the ``pairing`` module, but it mapped that module afresh: 381 of its 794
outputs and register inputs came out with other cells. Compared by
simulation on 65,536 random patterns of the registers and inputs
(``scripts/eco_cone.py``), only ``rec_data[3:0]`` changed function. Their
new cones came to 12 cells, the rest of each cone being signals that
release 1.1 already has:

====================================  ==========================
New cell                              Cell
====================================  ==========================
``eco_empty_orders__3936_`` and 3     AND2x2 (L)
``eco_empty_orders__3937_`` and 3     AO221x1 (three SL, one L)
``eco_empty_orders__3938_`` and 3     OAI21x1 (L)
====================================  ==========================

The four OA211x2 cells that drove ``rec_data[3:0]`` and the four NAND2x1
that fed only them were removed, with their four output nets. The
sign-off's goals for this configuration were set from that plan before
its first run: 12 cells added, 8 removed, none moved, and the 36 nets
whose pins changed rerouted.

Placement and routing
---------------------

Every start cell kept its place. The fillers were taken out, each new cell
went to the nearest free sites that no held M1, V1 or M2 wire crosses
(0.05 to 5.2 um from the middle of the cells it connects to), and the
fillers were put back: 49 filler cells were replaced by 51 in the gaps
that the new cells took. A first trial with the stock legalizer put the
new cells under other nets' M2 wires: after three iterations the router
still had 18 violations (shorts, end-of-line keep-outs and a cut short),
all against held wires, and the trial was stopped.

A detailed route of the whole database would route every net again: a
trial with only the changed nets' wires removed passed 33 GB at 20% of its
first iteration and was stopped. The 36 nets were therefore routed in a
scratch session of their own (``scripts/eco_route.py``), read from the DEF,
in a window 12 um round their pins (163.6 to 223.6 um by 4.5 to 64.6 um).
There the 15,755 other nets that reach the window were held as special
shapes (313,881 of them), the rest of the block was fenced off, and the
global router laid 674 um of guides with no overflow. The detailed router
reached no violation in its fourth iteration (81, 3, 3, 0), in 1 min 18 s
at a peak of 5.6 GB. The new wires were then written into the patched
database (``scripts/eco_splice.py``).

=============  ===========  ==========
Layer          Before (um)  After (um)
=============  ===========  ==========
M2             88.3         149.8
M3             156.8        279.8
M4             96.7         135.0
M5             0            4.8
M6             0            4.6
=============  ===========  ==========

The table gives the wire of the 36 nets (28 of them existed before) in
release 1.1 and after the ECO. The vias went from 569 to 914, and the new
wires touch V1 to V5 and M2 to M6. The nets are longer because the
window's tracks are full and the new cells sit up to 5 um from their
targets. ``make eco-wires`` compares the two final DEF files net by net:
every other net keeps its connections and wires, and the supply nets'
wiring is unchanged.

Timing before and after
-----------------------

The repair step (``scripts/eco_repair.tcl``) extracts the patched layout as
the sign-off does and times the 1,002 endpoints that the 36 nets reach
(register inputs, through combinational cells). None was under its 5 ps
setup or hold margin, in the functional mode or in the shift mode's hold
paths, so it swapped no cell. Unlike release 1.1's post-route ECO stage, it
gives ``find_timing_paths`` its margins in ps, the timer's unit. With the
hold margin raised to 100 ps it counted 6,006 paths, as it must (``make
probe-eco-repair``).

``make eco-timing`` times the same endpoints on release 1.1's final
database and on the patched one, in each mode with its own SDC, on the
sign-off's extraction. The worst slack over those endpoints, in ps:

==========  ===============  ===============  ===============  ===============
Check       func, before     func, after      shift, before    shift, after
==========  ===============  ===============  ===============  ===============
Setup, SS   +60.4            +60.7            +9,119.4         +9,119.7
Hold, FF    +9.4             +11.7            +9.4             +11.7
Hold, TT    +16.4            +20.0            +16.4            +20.0
Hold, SS    +31.4            +35.3            +31.4            +35.3
==========  ===============  ===============  ===============  ===============

The largest single loss is 31.5 ps of setup at the scan input of
``u_pairing/kind[0]``, from +810.1 to +778.6 ps, since the flop before it in
its chain now drives a longer net. The block's worst hold at FF, +0.2 ps in
release 1.1, lies on none of these endpoints.

Function
--------

The patched bench passes on the patched RTL: the sign-off's bench check of
``signoff/eder_sre_empty_orders.toml`` ran its 12 runs, the directed
``+test=empty_orders`` among them, each record compared whole against the
model's (16 of 16 items). The sustained workload still takes 27,476 cycles
per detection at six lanes, as in release 1.1, since the state machine is
untouched. Run once on release 1.1's RTL, the same bench failed, as it must:
four of the five directed records came out with zeros in [3:0], (0,0) being
the one that release 1.1 already writes, and four other runs failed at the
first empty record of ``peaks.hex`` (runs/empty_orders_bench_on_release_1_1.txt).
``make eco-cases`` regenerates the cases with the patched model and finds
them equal to the patched ones; it failed on release 1.1's cases.

Checks and probes
-----------------

=========================  =====================================================
Check                      Result on release 1.2's layout
=========================  =====================================================
``make eco-wires``         127,222 unlisted nets and both supply nets keep their
                           pins and wires; 36 nets rerouted, 4 removed
``make probe-eco-wires``   fails a copy of the DEF with one other net moved by
                           one unit (net ``_0999_``), as it must
``make probe-eco-repair``  with the hold margin at 100 ps the repair step
                           counts 6,006 paths at the 1,002 endpoints (three
                           corners, both modes), as it must; none runs
                           through an SL cell of the ECO, so it swaps none.
                           Its first two runs stopped on errors of the step,
                           since mended (an unknown path property, and paths
                           read after the shift mode's case analysis)
Project checks             all pass: utilization 57.1%, SLVT 23.2% of 126,993
                           cells, loop paths worst +109.7 ps, SRAM column drop
                           0.87%, scan shift through 16 chains, reset X check,
                           abstract
Views checks               Liberty at SS and FF equal to the layout within
                           0.14 ps, LEF equal to the GDS (207 pins)
View probes                ``make probe-liberty probe-lef`` on release 1.2's
                           views: the check failed the scaled arc (290.82
                           against 285.10 ps) and both broken abstracts, as it
                           must
=========================  =====================================================

Sign-off
--------

The first whole sign-off run of ``signoff/eder_sre_empty_orders.toml``
(``make eco-signoff SIGNOFF_JOBS=12 THREADS=8``, 38 minutes, commit ce83f0c's
ECO stages) ended SIGNOFF FAIL: 27 checks passed and three failed
(runs/eco_empty_orders_signoff_1.txt).

- bench, mutants, coverage, gatesim, equiv, rtl, frozen (7 items, with the
  8 removed cells excepted), slack, electrical, clocks, LVS and the rest
  passed. Setup and hold keep release 1.1's figures: SS +25.3 ps, hold
  +0.2 ps at worst.
- routing: nine convex corners of rerouted nets lie 17 to 20 nm from other
  nets' corners, one on M2 and eight on M3, against the LEF's 20 nm corner
  spacing.
- drc: three of those M3 corners break the deck's M3.S.6 (20 nm, corner to
  corner), at 187.30 36.66, 189.17 36.42 and 191.76 36.85 um.
- goals: ``nets_rerouted`` came to 40 against a goal of 36. The figure
  counts the 4 nets that the ECO removed with the old cones as well as the 36
  it routed. The goal now counts both, 40, from the same plan; the other
  goals (12 cells added, 8 removed, none moved) were met as set.

Every one of the nine corners is a new wire or via against a held net's
wire or via. The scratch session holds the other nets as special shapes, and
the router keeps its spacing to those but not the LEF's corner spacing.
Three different attempts to close them failed:

============================  ==============================================
Attempt                       Outcome
============================  ==============================================
Held shapes as special        the layout above: nine corners under 20 nm
shapes (the committed flow)
Held M1 to M3 shapes grown    the router no longer converged: 285, 105 and
by 2 nm all round             119 violations after three iterations, at the
                              pins that the grown wires crowd; stopped
Own corner check after each   7, then 8, then 3 corners under 20 nm; the
route, and an obstruction     last three, at via stacks on the new cells'
2 nm wider over each held     and the FIFO cells' pins, came back in the
shape involved, up to four    same place each time; stopped. The check
routes                        found 7 of the sign-off's 9 corners
============================  ==============================================

The two trials in the middle rows ran in scratch folders and are not part
of the committed flow. The nine corners stand in signoff/pending with this
cause, so release 1.2 is not signed off.

A second whole run on the same layout, with those rows and the goal at 40
(the tree of commit 11d27eb, 45 minutes), ended SIGNOFF OPEN: 28 checks
passed, goals 6 of 6, and routing and drc open under their rows
(runs/eco_empty_orders_signoff_2.txt). Its draw of 50 mutants put none in
the changed lines of ``pairing``; a mutant made by hand with the two orders
swapped was caught by the directed run (four records wrong), in a trial
configuration, not in the sign-off run.
