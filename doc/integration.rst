Eder-SRE integration notes
==========================

Eder-SRE is the super-resolution peak refiner, hardened flat in ASAP7 as an
L-shaped block with eight 256x64 SRAMs. The SoC places four copies, one per
receive channel group, each beside the output buffer of its range FFT. In the
testbench's sustained run a copy takes 27,476 ``clk`` cycles per detection with
its six rotation lanes, which is 25.9 us at 941 ps. The ports, packets and
records are in the interface description, and the function is in the design
plan.

Release 1.3 is not signed off: ``make signoff`` from a clean checkout of it
builds another layout and ends SIGNOFF FAIL on the rebuilt check (Open,
below). Unless another run is named, the figures here come from the whole
sign-off run of release 1.3's layout G in its build folder (the record
"Layout G"), which ended SIGNOFF PASS. Figures marked C come from layout C's whole run (the
record "Timing repair before detailed routing (layout C)"). Figures that rest
on the typical-only SRAM model are marked as estimates.

Changes since release 1.1
-------------------------

An empty record's bits [3:2] carry the up chirp's model order and [1:0] the
down chirp's, where release 1.1 wrote zeros (interface description,
Detection records). A fabric that reads the orders can tell which chirp
found no return, and one that ignores [15:0] of an empty record needs no
change. Peak input's record-order queue holds 32 entries, and the lost
peaks of one dropped frame share one, so a stream with one flagged peak a
frame keeps the sustained rate. With two flagged peaks in every frame the
solver idles 2,200 to 2,400 cycles once a frame, 28,557 to 28,654 cycles a
detection at six lanes, within 32,000 (design plan, Peak input and configuration). A
buffer that no record can close any more is freed by the block, also after
a FRAME packet that renumbers while frames are held (interface
description, Where requests meet). The
ports, their budgets and the record order are those of release 1.1. The
outline, the pins and the LEF abstract's shape are unchanged, while the
placement, the clock tree and the wires are new.

Outline and pins
----------------

The outline is a W x H rectangle less a notch at the top right, 0.45 W wide and
0.40 H high. The notch is kept for the range FFT's output buffer, because the
channel floorplan fixes that buffer there, and it holds no row, cell, pin, strap
or wire of the block on any layer. The kit's technology LEF has no overlap layer,
so the LEF abstract draws the L with obstructions on M1 to M9 and leaves the
notch free on all layers.

==================  ============================================================
Item                Value
==================  ============================================================
Die (W x H)         223.56 x 222.75 um, origin at the lower left
Notch               from x = 122.958 um and y = 133.65 um to the die corner
                    (100.602 x 89.1 um)
Core margin         1.08 um inside the die and around the notch
SRAMs               two columns of four along the left edge
Signal layers       M1 to M7
Supply pins         VDD on 10 and VSS on 11 vertical straps on M9
==================  ============================================================

The pins face the blocks that they connect to. The peak pins are split over the
two notch edges near its inner corner. The positions are in the LEF abstract, and
the pin layers below are those of the release's abstract.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Edge
     - Pins
     - Layer
     - Ports
   * - left
     - 69
     - M6
     - ``clk``, ``rst_n``, ``cap_valid``, ``cap_start``, ``cap_dir``, ``cap_data[63:0]``
   * - notch, vertical edge
     - 17
     - M4
     - ``pk_valid`` and part of ``pk_data``
   * - notch, horizontal edge
     - 17
     - M5
     - ``pk_ready`` and the rest of ``pk_data``
   * - bottom
     - 102
     - M5
     - ``fabric_clk``, ``fabric_rst_n``, ``det_valid``, ``det_ready``, ``det_data[63:0]``,
       ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - top, right
     - 0
     -
     -

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 22 32

   * - Clock
     - Edge
     - Period in ``func``
     - Uncertainty
     - Drives
   * - ``clk``
     - left
     - 941 ps (1.0625 GHz)
     - 28 ps setup, 8 ps hold
     - all logic but the read side of the detection FIFO
   * - ``fabric_clk``
     - bottom
     - 1,876 ps (533 MHz)
     - 56 ps setup, 8 ps hold
     - the FIFO's read pointer, its synchronizers and the output register

The two clocks are asynchronous to each other. The only crossing inside the block
is the detection FIFO, whose Gray pointers pass two-flop synchronizers and whose
words are qualified by them, and each port belongs to one clock, so the SoC needs
no relation between the two. In scan shift both run at 10 ns (see Scan test).

The fabric clock can be stopped while ``det_valid`` is low. The block then fills
the FIFO's 16-record array, pairing waits, and ``pk_ready`` falls once the peak
queue's 4 entries or the record-order queue's 32 are taken.

The skew of the port registers is 26.5 ps on ``clk`` and 2.1 ps on ``fabric_clk``
at SS, within 5% of each period (47.05 ps on ``clk``).

Resets
------

Both resets are active low and assert asynchronously at the pins. Each is
released through a reset synchronizer and a two-flop synchronizer in each domain
that uses it, so its release needs no timing relation to either clock. The logic
enters and leaves reset on clock edges, so the clocks must run during a reset. A
fabric reset needs both clocks, because both sides of the FIFO must see it. A
compute reset needs only ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum low time
     - Ports held
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``pk_ready`` low from the third ``clk`` edge after the fall until the
       fifth after the rise or later
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles, which is more than 4 ``clk`` cycles
     - ``det_valid`` low from the third ``fabric_clk`` edge after the fall until
       the FIFO has a record again

The two resets are independent. Either can be asserted at any time, alone, in
mid-traffic or together with the other, and they can be released in either
order. The interface description lists each outcome (section Where requests
meet). A compute reset keeps the records that the fabric could already see, and
a fabric reset empties the FIFO. At power-up both resets are asserted with both
clocks running and held for at least their minimum lengths. The testbench
releases them in both orders.

Configuration after a compute reset
-----------------------------------

After ``rst_n`` the configuration is back at its reset values and the block is
unsynchronized. It captures nothing and turns every peak into a lost record until
it receives a FRAME packet, because the range FFT keeps its own frame count and
the block must not guess it. The range FFT (or its controller) sends these
packets on the peak stream, in this order:

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 40 12 20

   * - Order
     - Packet
     - Type
     - Fields
     - Reset value
     - Sent
   * - 1
     - THRESH
     - 2
     - [23:12] T2, [11:0] T1, unsigned Q4.8 ratios
     - 0x400 each
     - if it differs from the reset value
   * - 2
     - RANGE
     - 3
     - [15:0] range scale RS, unsigned
     - 0x1000
     - if it differs from the reset value
   * - 3
     - NCO
     - 4
     - [11:0] NCO offset, signed, in 1/64 bin
     - 0
     - if it differs from the reset value
   * - 4
     - FRAME
     - 5
     - [15:0] number of the next frame whose up chirp will start
     -
     - always

A configuration packet applies to the peaks accepted after it. FRAME must not be
sent within 16 ``clk`` cycles of any up chirp's ``cap_start``, before or after it.
Its number applies to the first up chirp that starts 4 or more cycles after the
packet is accepted. The same sequence is needed after a compute reset of the
block alone. A fabric reset needs no packet.

Port budgets
------------

The block is closed against these budgets, which the two SDC files set. Each
budget is the delay outside the block, measured from the mean clock arrival at
the block's port registers, and the minimum delay of every port is 0 in both
modes. Inputs are characterized with a ``BUFx4_ASAP7_75t_L`` driver and outputs
with a 5 fF load. ``pk_ready``, ``det_valid`` and ``det_data`` leave flops. The
specification gives no budget for ``pk_ready`` and ``det_ready``, so each takes
the budget of its interface.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``cap_valid``, ``cap_start``, ``cap_dir``, ``cap_data``
     - ``clk``
     - 424 ps in
     - 4 ns in
   * - ``pk_valid``, ``pk_data``
     - ``clk``
     - 376 ps in
     - 4 ns in
   * - ``pk_ready``
     - ``clk``
     - 376 ps out
     - 4 ns out
   * - ``det_ready``
     - ``fabric_clk``
     - 938 ps in
     - 4 ns in
   * - ``det_valid``, ``det_data``
     - ``fabric_clk``
     - 938 ps out
     - 4 ns out
   * - ``rst_n``
     - ``clk``
     - 424 ps in, 941 ps to the synchronizers
     - 4 ns in, 10 ns to the synchronizers
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - 424 ps in, 941 ps to the synchronizers
     - 4 ns in, 10 ns to the synchronizers
   * - ``test_mode``
     - ``clk``
     - held at 0
     - held at 1
   * - ``scan_en``
     - ``clk``
     - held at 0
     - 4 ns in
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 424 ps in, 376 ps out
     - 4 ns each way
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``fabric_clk``
     - 424 ps in, 376 ps out
     - 4 ns each way

In ``func`` both test controls are held at 0 by case analysis, and the SoC must
keep them low. In ``shift`` only ``test_mode`` is held, at 1. ``scan_en`` is left
free, so that both the shift paths (``scan_en`` high) and the capture paths
(``scan_en`` low) are timed at the 10 ns test clock, and ``scan_en`` itself is
timed from its port to the scan flops' enable pins (about 12,700) within its 4 ns
budget. The bound from each reset port to its synchronizers counts the input
delay in and ignores clock latency. Removal there is not checked, because each
synchronizer releases on its clock.

Power and static drop
---------------------

The sign-off's power check ran the testbench's sustained workload on the final
netlist with extracted parasitics, at the typical corner in ``func`` with both
clocks at their functional periods. Glitches are not counted. The SRAMs' Liberty
power is small, and the analysis adds 3 mW for each SRAM on top of it, which
covers any two that are active together wherever they sit. That assumption is
more than half of the total.

=====================  =========================================================
Group                  Power
=====================  =========================================================
clock network          6.37 mW
sequential cells       7.32 mW
combinational cells    7.15 mW
SRAMs                  25.22 mW, the assumed 3 mW for each of the eight and
                       1.22 mW of Liberty power (estimate)
total                  46.07 mW (estimate)
=====================  =========================================================

The static drop is computed at that power with ideal supplies on the block's M9
pins, so the drop of the SoC grid up to those pins adds to it. The limit is 3%
of each rail.

=====================  ============================================  ============
Rail                   Static drop                                   Run
=====================  ============================================  ============
VDD                    1.14% (7.97 mV), estimate                     whole run
VSS                    1.01% (7.10 mV), estimate                     whole run
SRAM columns           0.90% at worst, estimate                      project
                                                                     checks
=====================  ============================================  ============

The SRAM column figure comes from the project checks that ``make signoff`` ran on
the same views and the whole run's voltage maps.

SRAM model
----------

The ``fakeram_256x64`` macro has a single typical Liberty view, which the flow
and the sign-off use at every corner. Both SDC files derate its cells by 10% in
place of 5% to allow for this. Figures that rest on the macro's timing or power
are therefore estimates: the slack of paths into and out of the SRAMs, the power
and static drop above, and the SRAM arcs of the hand-off Liberty models. The
worst setup and hold paths of release 1.3 do not pass through an SRAM.

Gate-level simulation of the block needs the project's model of the macro
(``tests/models/fakeram_256x64.sv``), which overwrites the word on a write,
because the platform's model ORs the written data into it.

Scan test
---------

The block has full scan with 16 chains, stitched by location after placement.
The scan flops are ``SDFH`` cells, which have no asynchronous reset and only a QN
output, so a chain can invert. The scan-inserted netlist gives the order and the
inversion of each chain.

============  ================  =================  =====================================
Chains        Clock             Flops              Ports
============  ================  =================  =====================================
0 to 14       ``clk``           869 or 870 each    ``scan_in[14:0]``, ``scan_out[14:0]``
15            ``fabric_clk``    86                 ``scan_in[15]``, ``scan_out[15]``
============  ================  =================  =====================================

============================  ========================  ==============  ==============
Control                       Functional                Shift           Capture
============================  ========================  ==============  ==============
``test_mode``                 0                         1               1
``scan_en``                   0                         1               0
``clk``, ``fabric_clk``       941 ps and 1,876 ps,      10 ns, in       10 ns, one
                              unrelated                 phase           clock a cycle
============================  ========================  ==============  ==============

``test_mode`` high forces every clock gate on and holds the SRAMs disabled. It
bypasses each ``reset_sync``, which is left out of the chains, and the
``sync_2ff`` behind it stays. Chain 15 holds only the ``fabric_clk`` flops, so no
chain crosses between the clock trees, and no chain ends on a synchronizer's first
stage. The shift SDC gives both clocks the same 10 ns waveform, so the tester
drives them in phase in shift, as the scan shift simulation does. Loading or
unloading the longest chain takes 870 shift cycles, which is 8.70 us at 100 MHz.

The chain lengths are those of the release run's project checks. The scan shift
simulation in the same checks passed on all 16 chains of the final netlist, with
``test_mode`` and ``scan_en`` high, both resets high and both clocks at 10 ns. No
capture simulation has been run, and no test patterns have been generated.

``clk`` and ``fabric_clk`` are not pulsed in the same capture cycle. The shift SDC
leaves hold unchecked from ``fabric_clk`` into the first stage of the read-pointer
synchronizer (``u_det_fifo/u_read_sync/meta*``) and from ``fabric_rst_n`` into
``u_fabric_reset_2ff_clk/meta*``. The ``clk`` tree's insertion delay is far longer
than the ``fabric_clk`` tree's (257 ps against 45 ps of mean clock arrival at
FF in release 1.3's sign-off run), so a capture pulse on both clocks would race those
paths.

Open
----

Release 1.3 is not signed off. ``make signoff`` from a clean checkout
(commit 520cdf4) does not make layout G again: one cell's orientation at
placement differs, since the mirroring step takes its cells in an order
that follows the nets' memory addresses in its session, and the layout
differs from there on (the record "Whole flow and sign-off of release 1.3
from a clean checkout"). That layout met every target, with hold at FF met
by 0.045 ps, but its Liberty models differ from those in ``views/`` by up
to 30.1 ps at SS and 15.8 ps at FF in the setup and hold figures at the
capture ports, and its run ended SIGNOFF FAIL on the rebuilt check. The
rebuilt check and the views checks stand in ``signoff/pending``. The views
in ``views/`` are layout G's, and a top that is timed against them is timed
against layout G, not against what a clean checkout builds.
A mend of the flow was tried; the layout that it made stopped before its
views (the record "Layout H: the flow made repeatable, stopped in the
post-route ECO"), so the views stay layout G's.

On layout G, setup is met at every corner (SS +33.7 ps) and hold in both
modes at every corner, with 0.5 ps to spare at FF, so the top's own hold
margin at the block's ports and its clock uncertainty apply in full.
``scan_en`` is timed in the shift mode from its port with a 0 ns minimum
input delay and a 4 ns input budget, and meets both. What else is open is
listed in the README; among it, figures that rest on the SRAM model are
estimates.

Release 1.0 (layout D) ended SIGNOFF OPEN on hold (-8.2 ps at FF, -51.8 ps
at SE pins in the shift mode), three slew pins and one clock pin; its views
are superseded by these.

Hand-off views
--------------

``make handoff`` writes the views of the routed layout to ``build/flow/handoff``:

- ``eder_sre.gds`` and ``eder_sre.lef``, the LEF abstract with the L drawn as
  obstructions on M1 to M9;
- ``eder_sre_slow.lib`` (SS, 0.63 V, 100 C) and ``eder_sre_fast.lib`` (FF),
  timing models of the functional mode, each written in a session that holds
  only its own corner's cells, from ``constraints/func.sdc`` with propagated
  clocks;
- ``eder_sre.v``, the scan-inserted netlist of the routed layout;
- ``eder_sre.spef``, extracted with the platform's OpenRCX rules (the sign-off
  command extracts its own parasitics for its checks);
- ``func.sdc`` and ``shift.sdc``.

The Liberty session stops if any driver that has a load lacks extracted
parasitics; drivers without a load (the clock tree's dummy loads and outputs
that synthesis left unread, 508 on layouts B and C and 536 on releases 1.0 and 1.1) have no wire to extract. ``make probe-handoff`` cuts one loaded net out of a
copy of the SPEF; on layout C the Liberty step then stopped, naming
``_2013_/Y``.

The Liberty session reads the SDC without its ``set_driving_cell``, because
``write_timing_model`` would count the clock port's driver into every arc. The
models carry no derate and no clock uncertainty, as ``write_timing_model``
leaves them out, so the top applies its own. They must be timed with
propagated clocks, since with ideal clocks OpenSTA takes the block's clock tree
latency out of every clock to output. Each clock-to-output table is measured
on the layout with every output at each of the table's loads. OpenSTA looks
the table up at the load of the whole net, and that includes the output pin's
capacitance, which in these models is the block's own wire and internal load
on the port.

The LEF abstract and both Liberty models are also kept in the repository, in
``views/``, each with a first comment line that names its generator. ``make
views`` copies them there from the flow's final views, and the sign-off's
rebuilt check holds each committed copy equal to the one that the flow builds.
``make signoff`` builds the abstract and both Liberty models before the
sign-off run. The copies in ``views/`` come from layout G.

Two checks compare the committed views with the final layout, and neither
rebuilds anything:

=================  ==========================================================  =========
Target             Compares                                                    Tolerance
=================  ==========================================================  =========
``check-liberty``  setup and hold at every data input, and clock to output at  1 ps
                   every output loaded with 5 fF, of the model in OpenSTA
                   against the database with the hand-off SPEF, at SS and FF
``check-lef``      SIZE and the L of the obstructions against the GDS die      exact
                   area and every shape of the kit's layers, and each pin's
                   name, layer, edge and position against the GDS pin shapes
                   and labels (KLayout)
=================  ==========================================================  =========

Both ran in release 1.3's ``make signoff`` on its final database, GDS and
hand-off SPEF:

=================  ==============================================================
Check              Release 1.3
=================  ==============================================================
Liberty, SS        237 setup and 234 hold figures equal, clock to output at the
                   82 outputs within 0.11 ps
Liberty, FF        237 setup and 234 hold figures equal, clock to output within
                   0.11 ps
LEF against GDS    outline equal, nothing of the block in the notch, 207 pins
                   with 226 shapes equal
=================  ==============================================================

The GDS also holds the DEF's placement blockage on layer 31/0, which the kit
does not define. It reaches into the notch, and ``check-lef`` lists it without
judging it. On layout C, ``make probe-liberty`` scales ``det_valid``'s rising clock-to-output
table by 2% in a copy of the SS model, and the check then failed on that arc
(254.15 ps against 249.18 ps). ``make probe-lef`` moves ``cap_data[0]`` 0.864 um
up the left edge in one copy of the abstract and makes SIZE 0.864 um taller in
another, and the check failed both; the probes were not run again on the
release.

These views come from the signed-off layout G. The SRAM arcs rest on a
typical-only model, so treat those figures as estimates.
