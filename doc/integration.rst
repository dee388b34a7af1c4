Eder-SRE integration notes
==========================

These notes are for the channel-group integrator who places four copies of the
block next to the range FFT. The ports, packets and records are in the interface
description.

Clocks and resets
-----------------

``clk`` runs at 941 ps and ``fabric_clk`` at 1,876 ps, asynchronous to each other.
The only crossing inside the block is the detection FIFO, so the fabric clock can
be stopped while ``det_valid`` is low. Both resets may be asserted at any time
and are synchronized inside, but each must stay low for its minimum length: four
``clk`` cycles for ``rst_n`` and four ``fabric_clk`` cycles for ``fabric_rst_n``.

Start-up and compute resets
---------------------------

After ``rst_n`` the block captures nothing and turns every peak into a lost record
until it receives a FRAME packet, because the range FFT keeps its own frame count
and the block must not guess it. The range FFT (or its controller) should send,
in this order: THRESH, RANGE and NCO if they differ from their reset values, then
FRAME with the number of the next frame whose up chirp will start. FRAME must not
be sent within 16 ``clk`` cycles of any up chirp's ``cap_start``. The same
sequence is needed after a compute reset of the block alone. A fabric reset needs
no packet.

Timing budgets
--------------

The block is closed against these budgets, measured from the mean clock arrival
at its port registers:

============================  ==========  ======================================
Ports                         Budget      Note
============================  ==========  ======================================
``cap_*``                     424 ps in   driven by the receive front end
``pk_valid``, ``pk_data``     376 ps in   from the range FFT's output buffer
``pk_ready``                  376 ps out  leaves a flop
``det_ready``                 938 ps in   on ``fabric_clk``
``det_valid``, ``det_data``   938 ps out  leave flops, on ``fabric_clk``
============================  ==========  ======================================

Inputs are characterized with a ``BUFx4_ASAP7_75t_L`` driver and outputs with a
5 fF load. In scan shift every port has 4 ns each way at 100 MHz.

Floorplan and power
-------------------

The outline is 223.56 x 222.75 um with the notch, 100.60 x 89.10 um, at the top
right for the range FFT's output buffer. Capture pins are on the left edge, the
peak pins on the two notch edges near the inner corner, and the detection,
fabric, test and scan pins on the bottom edge. Signals use M1 to M7, and the
supply pins are on M9. The IR analysis counts 3 mW for every SRAM on top of its
Liberty power.

Test
----

``test_mode`` = 1 and ``scan_en`` = 1 select scan shift. The 16 chains invert
(the scan flops have only QN). Chains 0 to 14 are on ``clk`` and chain 15 on
``fabric_clk``, so each chain shifts on one tree only.

Hand-off views
--------------

``make handoff`` writes the views of the routed layout to ``build/flow/handoff``:

- ``eder_sre.gds`` and ``eder_sre.lef``, the LEF abstract with the L drawn as
  obstructions on M1 to M9;
- ``eder_sre_slow.lib`` (SS, 0.63 V, 100 C) and ``eder_sre_fast.lib`` (FF),
  timing models of the functional mode, each written in a session that holds
  only its own corner's cells, from ``constraints/func.sdc`` (which sets no
  driving cell) with propagated clocks;
- ``eder_sre.v``, the scan-inserted netlist of the routed layout;
- ``eder_sre.spef``, extracted with the platform's OpenRCX rules (the sign-off
  command extracts its own parasitics for its checks);
- ``func.sdc`` and ``shift.sdc``.

The Liberty session stops if any driver that has a load lacks extracted
parasitics; drivers without a load (the clock tree's dummy loads and outputs
that synthesis left unread, 508 on layouts B and C) have no wire to extract. ``make probe-handoff`` cuts one loaded net out of a
copy of the SPEF; on layout C the Liberty step then stopped, naming
``_2013_/Y``.

These views come from a layout that is not signed off (README, status): its
detailed route is unfinished, so the SPEF and the Liberty timing describe a
layout that still has router shorts, and the SRAM arcs rest on a typical-only
model. Treat their figures as estimates.
