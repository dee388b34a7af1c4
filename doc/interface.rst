Eder-SRE interface
==================

This page lists what an integrator and a testbench see at the ports: the pins, the
packets on the peak stream, the detection records, and the outcome wherever two
requests meet on one resource. The function behind them is in the design plan.

Ports
-----

=================  ====  =====  ==============  ======  ==============================================
Port               Dir   Width  Clock           Edge    Use
=================  ====  =====  ==============  ======  ==============================================
``clk``            in    1                      left    compute clock, 941 ps
``rst_n``          in    1                      left    compute reset, active low, asynchronous assert
``cap_valid``      in    1      ``clk``         left    beat valid, no back-pressure
``cap_start``      in    1      ``clk``         left    first beat of a chirp
``cap_dir``        in    1      ``clk``         left    0 up, 1 down, read with ``cap_start``
``cap_data``       in    64     ``clk``         left    two samples, I and Q of 16 bits each
``pk_valid``       in    1      ``clk``         notch   packet valid
``pk_ready``       out   1      ``clk``         notch   packet accepted when both are high
``pk_data``        in    32     ``clk``         notch   peak record or configuration packet
``fabric_clk``     in    1                      bottom  fabric clock, 1,876 ps, asynchronous to ``clk``
``fabric_rst_n``   in    1                      bottom  fabric reset, active low, asynchronous assert
``det_valid``      out   1      ``fabric_clk``  bottom  record valid
``det_ready``      in    1      ``fabric_clk``  bottom  record taken when both are high
``det_data``       out   64     ``fabric_clk``  bottom  detection record
``test_mode``      in    1                      bottom  0 in function, 1 in scan shift
``scan_en``        in    1                      bottom  0 in function, 1 in scan shift
``scan_in``        in    16                     bottom  chain inputs, 0 to 14 on ``clk``, 15 on ``fabric_clk``
``scan_out``       out   16                     bottom  chain outputs
=================  ====  =====  ==============  ======  ==============================================

All inputs are sampled and all outputs launched on the rising edge of their clock.
``det_data`` and ``det_valid`` come straight from flops. A transfer on ``pk_*`` or
``det_*`` takes place in every cycle in which valid and ready are both high, and a
valid, once raised, must stay high with the same data until the transfer.
``cap_start`` and ``cap_dir`` are read only with ``cap_valid``.

Capture beats
-------------

===========  ==============================
Bits         Field
===========  ==============================
[15:0]       I of sample 2n
[31:16]      Q of sample 2n
[47:32]      I of sample 2n+1
[63:48]      Q of sample 2n+1
===========  ==============================

A chirp is 512 beats with ``cap_start`` on the first. ``cap_dir`` is read with
``cap_start``. Beats may have gaps (``cap_valid`` low). The handling of a short
chirp, a long chirp, a down chirp without an up chirp and a ``cap_start`` in
mid-chirp is given in the plan's capture table: each loses its frame without
disturbing the frame numbering, and an extra beat is ignored.

Peak stream packets
-------------------

``pk_data[31:29]`` is the type. Unlisted bits are ignored. A frame's records
must not be presented before the cycle after its up chirp's ``cap_start``.

=====  ============  ==========================================================
Type   Name          Fields
=====  ============  ==========================================================
0      PEAK          [28:25] tag, [24] last peak of the frame, [19:10] down-chirp
                     bin, [9:0] up-chirp bin
1      FRAME_END     [28:25] tag; closes a frame with no flagged peak
2      THRESH        [23:12] T2, [11:0] T1, unsigned Q4.8 ratios (reset 0x400)
3      RANGE         [15:0] range scale RS, unsigned (reset 0x1000)
4      NCO           [11:0] NCO offset, signed, 1/64 bin (reset 0)
5      FRAME         [15:0] next frame number (zero-extended to 32 bits)
6, 7   reserved      consumed without effect
=====  ============  ==========================================================

After a compute reset the block is unsynchronized: it captures nothing and turns
every peak into a lost record until a FRAME packet arrives. The integration
sequence is therefore: release ``rst_n``, send THRESH, RANGE and NCO as needed, and
send FRAME with the range FFT's number of the next frame, at least 16 cycles away
from any up chirp's ``cap_start``.

Detection records
-----------------

===========  ==============================================================
Bits         Field
===========  ==============================================================
[63]         last record of its peak
[62:61]      kind: 0 detection, 1 empty (no return pair), 2 lost (frame not held)
[60:57]      tag of the peak's frame
[56]         the record's place within its peak (0 or 1)
[55:36]      range, unsigned, ``satu(rne((fu + fd) RS, 16), 20)``
[35:16]      velocity, signed, ``fd - fu`` in 1/2048 bin
[15:0]       detection: amplitude, [15:10] exponent, [9:0] mantissa;
             lost: dropped-frame count since the compute reset (saturating)
[3:2]        empty: model order of the up chirp (0, 1 or 2)
[1:0]        empty: model order of the down chirp (0, 1 or 2)
===========  ==============================================================

Empty and lost records carry zeros in [56:16], and empty records zeros in
[15:4]. An empty record is written when either chirp found no return, so at
least one of its two orders is 0: the pairs (0,0), (0,1), (0,2), (1,0) and
(2,0) can occur.
Every peak yields one or two records and its last one has bit 63 set, so the fabric
can count peaks. Records leave in the order in which their peaks were accepted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Configuration packet while peaks are in flight
     - The peaks already accepted keep their snapshot, and the packet applies from the next accepted peak.
   * - Peak record whose frame is still being captured
     - The record waits in peak_in's input register and ``pk_ready`` stays low until the frame's buffer is FULL. The peak is then bound.
   * - Up chirp start in the cycle a buffer is released
     - A release in cycle n frees the buffer for an up chirp whose ``cap_start`` is at the pins in cycle n or later. A start at the pins in cycle n-1 sees it busy.
   * - Up chirp start with both buffers busy
     - The frame is dropped whole and counted, and its peaks yield lost records.
   * - Two records of one peak
     - Always adjacent in the FIFO and published together.
   * - FIFO full (17 records: 16 in the array and one in the output register)
     - Pairing waits. Peaks queue behind it up to the peak queue's 4 entries and the record-order queue's 32, and then ``pk_ready`` falls.
   * - FIFO empty
     - ``det_valid`` is low and ``det_data`` holds its last value.
   * - ``rst_n`` in mid-traffic
     - The pipeline, buffers, queues and configuration are cleared. Records already published stay, and a peak half written is withdrawn whole. ``pk_ready`` is low while in reset, and the block is unsynchronized afterwards.
   * - ``fabric_rst_n`` in mid-traffic
     - The FIFO is emptied and ``det_valid`` is low while in reset. ``det_data`` may change while ``det_valid`` is low. A peak partly written is dropped, and a peak not yet started waits and is written whole afterwards.
   * - Both resets together
     - Both outcomes. The compute side leaves reset unsynchronized with an empty FIFO.
   * - FRAME packet near an up chirp start
     - Not allowed within 16 cycles either side. Outside that window the number applies to the first up chirp starting 4 or more cycles after acceptance. The window counts from the packet's acceptance, so the range FFT must raise ``pk_valid`` with a FRAME packet only in a cycle in which ``pk_ready`` is high.
   * - FRAME packet while frames are held
     - With the packet's number M, every buffer that is not FREE and whose frame is not one of M-8 to M-1 becomes an orphan, and an up chirp start that meets the packet takes the old number and is judged the same way. No record binds or waits for an orphan. The block frees an orphan once it is FULL, after any peak already bound to it. Records of frames numbered before the packet may come back lost.
   * - Frame whose closing record never comes
     - The block frees its buffer once a frame numbered 8 or more later has been closed, after any peak already bound to it.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - Ports held
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``pk_ready`` low from the third ``clk`` edge after the fall until the fifth after the rise or later
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles
     - ``det_valid`` low from the third ``fabric_clk`` edge after the fall until the FIFO has a record again

In ``shift`` (``test_mode`` = 1) each ``reset_sync`` is bypassed and the
``sync_2ff`` behind it stays. Every clock gate is on and the SRAMs are disabled.
