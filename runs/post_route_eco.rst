Post-route ECO on layout D
==========================

This record covers the post-route ECO stage (``make eco``, ``flow/eco.sh``
and ``flow/eco.tcl``) on layout D's routed database, which the record
"Routability" describes. Every figure here is from ``make eco THREADS=8``
with the flow scripts of the commit that adds this record.

The stage in steps
------------------

The stage first ran as one OpenROAD process. Its check and repair use the
timer with three corners and the extracted parasitics of the whole block;
its routing step needs the detailed router, which alone peaked at 45.1 GB on
this layout. Both would not fit in the machine's 48 GB together, so each
round now runs two processes: a check step (extraction with the sign-off's
RC setup, report, and with something failing the repair, legalization of the
new and resized cells only, and incremental global route of the nets whose
pins changed) and a route step (detailed route, fillers). ``flow/eco.sh``
runs the rounds and keeps the database with the lowest failing count.

The check step now loads the typical corner too (the slow corner's libraries
at TT), since the sign-off judges hold at TT and clock-pin slew at TT, and it
counts clock pins over 55 ps at TT (the sign-off's limit for this kit is
60 ps). The first attempt stopped on a missing global declaration in the
report after its extraction; the second is the run below.

Round 0: the routed database
----------------------------

The extraction reproduced the partial sign-off run's figures exactly:

========================  ===================================
Item                      Round 0 (routed database)
========================  ===================================
setup, SS, ``clk``        +22.3 ps
hold, FF, ``clk``         -9.8 ps, 115 endpoints
hold, TT, ``clk``         -6.0 ps, 48 endpoints
hold, SS, ``clk``         -3.3 ps, 6 endpoints
``fabric_clk``            setup +542.0 ps; hold +8.7 ps at FF
clock-gate enables, SS    46 timed, worst +65.3 ps
failing count             412: 400 hold endpoints under 5 ps
                          (both modes, three corners), 3 slew
                          pins, 9 clock pins over 55 ps at TT
========================  ===================================

The nine clock pins: ``u_mixer/x_re[11]`` at 70.8 ps (the sign-off's one
clock-pin miss), two other registers at 58.9 and 55.4 ps, and the clock
gates of six SRAM columns at 59.2 to 119.5 ps. These registers and gates
hang directly on branch nets of the tree, whose long wires set their slew;
the sign-off's clock-pin count (12,728) leaves the 46 clock gates and the
eight SRAMs out, so the gates' slews were not reported there. The repair
put a buffer beside each group of such pins on one net, driving only them
(five buffers).

Then ``repair_design`` with both test controls free added 4 buffers for
slew; setup needed nothing; hold in the functional mode found 288 endpoints
(worst -9.8 ps) and inserted 327 buffers, and with ``scan_en`` free found 27
more (worst -40.8 ps at ``u_jacobi/g_lane[4].u_rotation_lane/done_y``'s SE
pin) and inserted 19. Legalization moved only the 363 new cells, by at most
1.3 um. The wires of 688 nets were removed and routed again globally.

Round 0's route step, and a second try
--------------------------------------

The detailed router, started in a process of its own on the repaired
database, does not keep the existing wires as they are: it read all
1,327,775 guides, its track assignment placed 1.05 million wires, and its
first iteration routed every net again beside the wires already there. At
60% of that iteration it counted 2,971,630 violations and 46.1 GB of memory,
and the run was stopped there (34 minutes into the route step).

A second try removed the guides of every net that still had its wires, so
that only the 854 nets without wires were routed (6,420 guides, 4,892 wires
in track assignment). The router's first iteration still worked over the
whole die, and its memory rose to 37.1 GB by 20% of the iteration, on the
way to the same limit; it was stopped too. No option of this router keeps a
database's wires and routes only the open nets in a new process, and routing
in the process that routed the block first would need the timer's and the
extraction's memory beside the router's 40.4 GB at its end.

So the ECO stage cannot route on this machine. It runs with
``ECO_ROUNDS = 0``: one check on the sign-off's extraction, whose figures
match the sign-off's, and no repair. The route step stays in
``flow/eco.tcl`` and ``flow/eco.sh`` for a machine with the memory.

Repair before detailed routing, with wider margins (layout E, stopped)
----------------------------------------------------------------------

The misses were then to be repaired before detailed routing, on
global-route parasitics, with margins taken from layout D's pair of figures:
global route read +9.6 ps at worst after the repair with 10 ps of margin at
FF, and the extraction -9.8 ps, so the global route's hold slack was up to
19.4 ps optimistic. ``flow/droute.tcl`` was changed to load the typical
corner, give every clock pin over 45 ps at TT a leaf buffer, and repair hold
with 25 ps of margin at the three corners, in the functional mode and then
with ``scan_en`` free.

On the global route that layouts D and E share, the leaf-buffer step found
the same pins as the extraction, with higher slews (``u_mixer/x_re[11]`` at
89.3 ps against the extraction's 70.8 ps) and inserted seven buffers; setup
needed 19 buffers and 13 resized cells. The hold repair then found 10,729
endpoints under 25 ps (layout D's repair with 10 ps found 608) and added
about 950 buffers in its first 20 minutes, one pass and one legalization at
a time. At that rate it would have taken hours before routing could start,
and ten thousand more buffers in the Jacobi lanes would have undone part of
the routability work, so the run was stopped and ``flow/droute.tcl`` went
back to layout D's version. The hold margin that this flow can afford
before routing lies well under 25 ps; where the remaining tail lies between
10 and 25 ps was not measured.

Base-layer ECO on layout D
--------------------------

What the routed layout allows without rerouting is a change of threshold
voltage: the kit's L and SL cells have the same outline, pins and
obstructions in their LEF views and differ only in implant layers, which
was compared macro by macro for all 212 cells. So the ECO stage now checks
the routed database and makes only such swaps (``ECO_ROUNDS = 0``, the
``swap`` step of ``flow/eco.tcl``), on the extraction of round 0:

- the drivers of the three slew pins and of the clock pins over 55 ps at
  TT to SL: two slew drivers and five clock-branch drivers were at L
  (the others already at SL);
- the SL cells on hold paths under 5 ps to L, one cell at a time, kept only
  where the worst setup slack through the cell stays at 5 ps or more: 100
  cells in the first pass, none in the second.

========================  =====================  =====================
Item                      Before the swaps       After the swaps
========================  =====================  =====================
setup, SS                 +22.3 ps               +22.3 ps
hold, FF                  -9.8 ps, 115           -8.2 ps, 88
hold, TT                  -6.0 ps, 48            -5.9 ps, 24
hold, SS                  -3.3 ps, 6             -3.3 ps, 4
hold endpoints under 5    400                    294
ps (both modes, three
corners)
slew over 320 ps          3 pins                 3 pins
clock pins over 55 ps     9                      8
at TT
========================  =====================  =====================

The swaps moved every figure the right way and closed none. The slew pins'
drivers are BUFx24, the largest buffer, and their wires set the slew; the
clock register ``u_mixer/x_re[11]`` read about 68 ps at TT after its branch
driver went to SL (on the hand-off SPEF, whose via resistances are the
platform's); and most failing hold paths start at flops at L already or run
through no SL cell.

The first whole run on the swapped layout
-----------------------------------------

The first layout with the swaps was written by the same OpenROAD session
that had extracted it. ``make signoff`` on it (commit c5bb839) passed lock,
rebuilt, size, placement, structure, design, bench (15 of 15), grid, equiv,
coverage, macros and mutants, and then failed LVS: 23 wires, vias or pins
of the database were missing from the GDS, all on M2 (the first at 214.314,
5.517 um). Layout D's own views had passed the same check. The two DEF
files show why: 126,385 of 126,551 nets had their routing written
differently, since the extraction rewrites each wire's encoding in the
session's database, and some shapes did not survive the way from that DEF
to the GDS. The run was stopped. The swap step now writes its list of swaps
(instance and new cell, in order), and an apply step in a new process makes
them on the routed database as the router wrote it (``flow/eco.sh``). The
repair rounds' check step, which is not used here, still writes its repaired
database from the session that extracted it, and would need the same care.

The release run
---------------

With the apply step, ``make signoff SIGNOFF_JOBS=12`` rebuilt the final
views, GDS, abstract and Liberty models, and its sign-off run on the
configuration of commit 878b365 ended **SIGNOFF OPEN** after 39 minutes: 26
checks passed, LVS among them, and slack, clocks and electrical are open
under their rows (summary lines in runs/release_1_0_signoff.txt). A first try
of this run had stopped on the crossings check, which listed seven
shift-mode reset crossings with no entry: the shift SDC now leaves
``scan_en`` free and so times the reset synchronizers in that mode too, and
the reset entry in the sign-off configuration now names both modes.

===========================  ==========================  ==========================
Item                         Layout D, partial run       Release run (after swaps)
===========================  ==========================  ==========================
setup, SS                    +22.3 ps                    +22.3 ps
hold, FF / TT / SS (func)    -9.8 / -6.0 / -3.3 ps       -8.2 / -5.9 / -3.3 ps
endpoints under 0 (func)     115 / 48 / 6                88 / 24 / 4
hold, shift, SE pins         -49.3 ps at SS, 31; FF 143  -51.8 ps at SS, 32; FF 116
slew over 320 ps             3 pins, 343.5 ps at SS      3 pins, 341.4 ps at SS
clock-pin slew, TT           70.8 ps                     67.95 ps
static drop VDD / VSS        1.33% / 1.10%               1.34% / 1.12%
power at TT                  45.05 mW                    45.05 mW
===========================  ==========================  ==========================

The shift mode's worst SE pin lost 2.5 ps at SS, while its count at FF fell
from 143 to 116; which swap moved it was not traced. The ECO's own check
reads the scan enable's paths under the functional SDC with ``scan_en`` free
(worst -40.8 ps before the swaps), not under the shift SDC, so it does not
see the shift mode's figures exactly; that is a weakness of the stage. The
project's checks passed on the same views.

What limits the three classes
-----------------------------

Each of hold, slew and clock-pin slew needs a new cell and its wires on the
routed layout, or margins before routing that cost more buffers than the
routing can carry. With this router, a post-route cell and its wires mean a
new detailed route of the whole block in a process of its own, which does
not fit in the machine's memory beside the existing wires; the rows in
signoff/pending carry the best figures.

A later reading of the stage (runs/layout_f.rst) found that its counts
"under 5 ps" are counts under 0 ps: ``find_timing_paths -slack_max`` reads
the timer's user unit (ps), and the stage passed its margin converted to
seconds. The counts and the swaps in this record are therefore of paths under
0 ps. The swaps' setup guard read its 5 ps correctly.
