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
new cells under other nets' M2 wires, and the router left 20 shorts and
end-of-line errors against them.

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
