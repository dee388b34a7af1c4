Eder-SRE design review
======================

The plan was reviewed before any design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second review
of the plan added cases R2-1 to R2-5. Every finding below held, changed the plan,
and has a test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - a_pp = 2, a_qq = 1, a_pq = 0.01 gives the vector (-1, 0.02). Vectoring turns it through 178.9 degrees, the rotation swaps the diagonal, and 0.5 to 0.7 of the norm stays off the diagonal after five sweeps.
     - high
     - Both components are negated when a_qq - a_pp is negative, so the angle stays within 45 degrees (plan, angle unit).
     - Model self-check of the off-diagonal norm after five sweeps on random and two-return matrices, with the unfolded schedule shown failing. Solver unit bench with a_pp > a_qq.
   * - DR-2
     - Two truncated micro-rotations are not the three-input double step. At i = 2, (4, 2) gives (4, 4) against (3, 4), and two rotations in series need about 1,117 ps.
     - high
     - One three-input add per component with both shifted terms truncated, defined in the plan and the model and built with a prefix adder.
     - Angle unit bench against the model over random and extreme vectors. Loop-path report per angle unit at the slow corner.
   * - DR-3
     - A second peak of a frame binds to the next frame's buffer, and a dropped frame or a compute reset shifts every later peak by one frame.
     - high
     - Frame numbers at each up chirp, tags on peak and frame-end records, binding by frame, lost records for frames not held, and release only by the frame's own closing record.
     - Testbench run ``frames``: several peaks per frame, a frame dropped with both buffers busy, and ``rst_n`` pulsed in mid-frame, checked record by record.
   * - DR-4
     - A compute reset between a peak's two records leaves half a peak in the FIFO, and a fabric reset leaves the second half alone.
     - high
     - The FIFO publishes only after a peak's last record, a compute reset returns the working pointer, and pairing drops the rest of a peak on a fabric reset.
     - Testbench run ``fifo_reset``: each reset at its minimum length in every cycle of a two-record write, with the FIFO full and empty. FIFO unit bench.
   * - DR-5
     - All eight SRAM clocks toggle at about 2.9 mW each, which doubles the grid load in the SRAM strip.
     - high
     - A clock gate on each SRAM, enabled with its chip enable.
     - Sign-off power and IR runs, with the drop along the SRAM columns read from the voltage map by ``scripts/sram_drop.py`` in ``make signoff``.
   * - DR-6
     - Lane counts other than 6, 8 and 12 were rejected on a wrong count of passes.
     - medium
     - The ownership table is generated for any count, and elaboration rejects only a count over budget.
     - Lint step that elaborates every count from 5 to 13. The workload run's cycles per detection.
   * - DR-7
     - The fabric chain holds under 100 flops against 350 or more in each compute chain, so 16 chains cannot be balanced without mixing clocks.
     - medium
     - Chains 0 to 14 are balanced within 10%, and chain 15 holds only the ``fabric_clk`` flops.
     - The floorplan and scan check in CI, and the scan shift simulation through every chain.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - With back-to-back chirps a 4-bit tag repeats every 16,384 cycles, less than one detection, so a peak waiting at the port binds to a later frame with the same tag.
     - high
     - Frame numbers are 32 bits inside the block. A tag is read as the nearest frame to the expected one, and binding needs the whole number to match.
     - peak_in unit bench (a record held while the numbers advance by 16). Testbench tag-wrap case.
   * - R2-2
     - A single coarse bin for both chirps puts a fast target's down-chirp return outside the decimated band, where it aliases and gives a wrong range and velocity.
     - high
     - A peak record carries one coarse bin per chirp, and the mixer uses the bin of the chirp it reads.
     - Test cases with up and down bins up to about 40 bins apart, checked against the model.
   * - R2-3
     - After a compute reset, frames captured before the tag packet block both buffers and later bind stale peaks.
     - high
     - After a compute reset, capture drops every frame and every peak is lost until the FRAME packet, whose number applies to the next up chirp. The packet must keep 16 cycles away from an up chirp's start.
     - Testbench runs ``frames`` and ``resets``: peaks are lost records until FRAME and then bind correctly. peak_in unit bench.
   * - R2-4
     - Asynchronously asserted resets feed synchronous logic, so a register that must survive a reset (the FIFO's published pointer) can load half its bits when ``rst_n`` falls inside its setup window.
     - high
     - Each reset synchronizer is followed by a ``sync_2ff`` in its domain, and only that output reaches logic.
     - FIFO unit bench with the real reset path, resets in every cycle of a two-record write. Sign-off crossing check.
   * - R2-5
     - Publishing a two-record peak moves the Gray write pointer by two, so two bits change at once and the fabric can sample a pointer that was never written.
     - high
     - The crossing pointer steps by one each ``clk`` cycle towards the committed pointer, and only the fabric reset clears it.
     - FIFO unit bench asserts one Gray bit change per ``clk`` step at the synchronizer input. Testbench ``fifo_reset``.

Reset tests
-----------

The top-level testbench checks both resets against the outcomes in the interface
description (Where requests meet, Resets). Every run named below passed on the RTL
in the sign-off command's lock, design and bench checks, and no case failed. The
``reset_start`` runs begin from random register and memory contents, each with its
own seed. The other runs begin from zeros and put the resets at random or swept
points of their traffic.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Case
     - Runs
     - Outcome checked
   * - ``rst_n`` alone in mid-traffic
     - ``frames``, ``resets``, ``backpressure``, ``fifo_reset`` (compute), ``reset_sweep``
     - ``pk_ready`` is low from the third ``clk`` edge after the fall until the fifth after the rise. Published records arrive and a withdrawn peak leaves no record. Afterwards no frame is captured and every peak gives a lost record until FRAME, and the buffers and the peak queue are empty.
   * - ``fabric_rst_n`` alone in mid-traffic
     - ``resets``, ``fifo_reset`` (fabric), ``reset_sweep``
     - ``det_valid`` is low while in reset, and no record that was visible before the reset comes out after it. A partly written peak is dropped, and a peak not yet started arrives whole.
   * - Access in the first cycle after ``rst_n`` ends
     - ``resets``, ``reset_sweep``, both ``reset_start`` runs
     - A packet waiting at the port as the reset ends is taken once, at the first edge on which ``pk_ready`` is high (the sixth after the rise in ``reset_start``), and its lost record or frame number takes effect.
   * - Access in the first cycle after ``fabric_rst_n`` ends
     - ``reset_sweep``, both ``reset_start`` runs
     - A peak accepted while the fabric side is in reset arrives whole afterwards, with ``det_ready`` already high, so it is taken in the first cycle of ``det_valid``.
   * - Minimum lengths, each reset alone, from a random start
     - ``reset_start`` (apart)
     - ``rst_n`` is held low for 4 ``clk`` cycles while the fabric side has never been reset, and then ``fabric_rst_n`` for 4 ``fabric_clk`` cycles. The ports are held as above, the first lost record carries a dropped-frame count of 0, and a detection with the reset configuration matches the model bit for bit.
   * - Minimum lengths, both together, from a random start
     - ``reset_start`` (together)
     - Both pulses fall in the same cycle, with the same checks.
   * - Minimum lengths, alone and together, in traffic
     - ``resets``, ``fifo_reset``, ``reset_sweep``
     - As for mid-traffic. ``rst_n`` is low for exactly 4 cycles in all three. ``fabric_rst_n`` is low for exactly 4 periods in ``reset_sweep`` and rises at the first falling ``fabric_clk`` edge after 4 periods in the other two.
   * - Each reset in each cycle of a transfer into ``fabric_clk``
     - ``reset_sweep``, ``fifo_reset`` (compute and fabric)
     - The outcome for each fall, below.

``reset_sweep`` offers one lost peak and pulses one reset at its minimum length 0 to
14 ``clk`` cycles after the offer. This spans the record's whole trip, because the
record is taken at ``det_data`` 12 cycles after its offer. Each offset is run at two
placements of ``fabric_clk``, half a ``clk`` cycle apart, which put its rising edges
in alternate ``clk`` cycles. The outcome may only move one way as the fall moves
later, and both placements gave the same result:

=================  ===========  ====================================
Reset              Fall offset  Swept record
=================  ===========  ====================================
``rst_n``          0 to 1       withdrawn
``rst_n``          2 to 14      arrives
``fabric_rst_n``   0 to 1       waits and is written after the reset
``fabric_rst_n``   2 to 5       dropped with the FIFO
``fabric_rst_n``   6 to 14      taken before the reset
=================  ===========  ====================================

A second peak that waits at the port through each reset must arrive every time.
``fifo_reset`` puts each reset across the write of a two-record peak, at 4 compute
and 8 fabric falls with the FIFO empty and at 4 of each with the FIFO full, and
checks that the fabric sees whole peaks only. Those falls are placed around the two
writes and the commit, and they do not reach every cycle of the two-record crossing.

Flow and constraint findings
----------------------------

Reading the flow and the constraints after layout C's whole sign-off run gave
four more findings. Each is answered here, with the change that followed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding
     - Answer
   * - Both SDCs held ``scan_en`` by case analysis, so the path from the port
       to the roughly 12,700 SE pins was timed in neither mode.
     - The shift SDC now leaves ``scan_en`` free, with only ``test_mode`` held
       high, so the enable is timed from its 4 ns input budget at the 10 ns test
       clock, and both the shift and the capture paths are timed there, except
       hold from ``fabric_clk`` into ``u_det_fifo/u_read_sync/meta*`` and from
       ``fabric_rst_n`` into ``u_fabric_reset_2ff_clk/meta*``, which the shift
       SDC leaves to the synchronizers. That waiver holds only when the two
       clocks are pulsed in separate capture cycles, as the integration notes
       require (Scan test). The functional SDC still holds ``scan_en`` low,
       since in functional operation it is constant. With the enable free, the
       shift mode also times the reset synchronizers, so the sign-off's reset
       crossing entry now names both modes. The enable's hold at the SE pins
       was open in release 1.0 (-51.8 ps at SS over 32 pins). Layout F's detailed-route stage repairs
       the shift mode's hold paths before routing (the record "Layout F"), and
       its extraction shows none under 0 ps.
   * - The pre-route port-register search followed buffers only and found 66
       of the sign-off's 130 port registers.
     - The search is now a timing query: every register that ends a path from
       an input port or starts one to an output port, for each clock. On
       layout C it finds 134 ``clk`` and 76 ``fabric_clk`` registers (the
       sign-off counts 130 and 74; the query's extra few are reset and
       scan-output paths). On layout D's global route the ``clk`` registers
       spread from -23.1 to +35.2 ps around their mean after two were
       delayed, 11.8 ps inside the 47.05 ps limit.
   * - The layout picture had no legend.
     - The picture now carries one (unit to colour, SRAMs, outline, notch),
       and runs/ holds pictures of the Jacobi region's global-route usage on
       layouts C and D (the record "Routability of the Jacobi storage").
   * - CI took 27 to 31 minutes against the 20-minute aim.
     - The flow's serial path (synthesis, floorplan, grid, global placement,
       early sign-off) now starts first, and the function checks share the
       other two job slots at a lower priority. The placement gates run
       beside the early sign-off instead of ahead of it, and global placement
       runs on four threads, which was faster than eight on the shared machine
       and gives the same database. Every check still runs. On a machine
       busy with other runs, a clean clone took 27.7 minutes before and 23.3
       minutes with the first two changes, and 19 minutes 12 seconds with all
       of them (commit 3e06a9b, beside a sign-off run on six jobs).

Findings from layout F
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding
     - Answer
   * - The post-route ECO stage's counts, reported as endpoints "under 5 ps",
       are counts under 0 ps: ``find_timing_paths -slack_max`` reads the
       timer's user unit (ps), and the stage passed its margin converted to
       seconds. Its hold swaps on data paths therefore acted on paths under
       0 ps, not 5 ps; the setup guard of those swaps reads the margin
       correctly.
     - Fixed for layout G: the stage passes its margins in ps, so it counts
       and swaps on paths under 5 ps (runs/layout_g.rst: 100 endpoints under
       5 ps before its swaps, 84 after, none under 0 ps). Layout F's figures
       came from the stage before the fix, and the records "Post-route ECO"
       and "Layout F" say what their counts mean.
   * - A single pre-route hold margin cannot cover what routing takes away:
       on layout D the global route's hold slack stood 17 to 27 ps (median,
       by corner) above the extraction's at the endpoints that failed, while
       25 ps for every endpoint meant buffering 10,729 of them.
     - Each register that layout D's sign-off found under 8 ps gets its own
       extra margin, derived from its global-route and extracted slacks
       (``make hold-margins``, flow/hold_margins.txt, generated). The margins
       rest on layout D's routing: a later layout whose routing moves far
       from D's needs them derived again from its own sign-off run.

Findings from the empty-record ECO (release 1.2)
------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding
     - Answer
   * - Synthesis maps a changed module afresh. With the record word changed
       in ``pairing``, 381 of its 794 outputs and register inputs came out
       with other cells than in release 1.1, although only four of them
       changed function.
     - The ECO's cone finder (``scripts/eco_cone.py``) compares the two
       netlists by simulation on 65,536 random patterns, not by structure,
       and copies only what has no equal in the released netlist: 12 cells
       for ``rec_data[3:0]``. The equivalence check of the sign-off then
       proves the patched layout against the resynthesized netlist.
   * - A detailed route of the whole routed database, with only the changed
       nets' wires removed, rerouted every net: a trial on this ECO passed
       33 GB at 20% of its first iteration and was stopped (layout D's ECO
       route step had stopped at 2,971,630 markers).
     - The changed nets are routed in a scratch session read from the DEF,
       where every other net within 12 um of their pins is held as special
       shapes, the rest of the block is fenced off, and the new wires are
       then written into the patched database. ``make eco-wires`` checks that
       every other net keeps its pins and wires.
   * - New cells placed by the stock legalizer sat under other nets' M2
       wires, and after three iterations the router still had 18 shorts,
       end-of-line and cut errors against those held wires.
     - The placement step puts each new cell on the nearest free sites that
       no held M1, V1 or M2 shape crosses. The 36 nets then routed with no
       violation.
   * - The unit fault of release 1.1's post-route ECO stage (its counts are
       under 0 ps, not under 5 ps).
     - The ECO's own repair step (``scripts/eco_repair.tcl``) gives
       ``find_timing_paths`` its margins in ps, the timer's unit, and was seen
       to count paths when its hold margin was raised (the record of the
       ECO). The flow's own stage was fixed for layout G (finding above).
   * - The router keeps its spacing to special shapes but not the LEF's
       20 nm corner spacing: release 1.2's layout has nine convex corners of
       rerouted nets 17 to 20 nm from held nets (sign-off routing check),
       three of them M3.S.6 errors in the deck.
     - Open, in signoff/pending. Grown held shapes stopped the router from
       converging, and obstructions over the held shapes involved left three
       corners at via stacks on pins in place (runs/eco_empty_orders.rst).
       Release 1.2 is not signed off; release 1.1 is.

Findings from layout G
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding
     - Answer
   * - The global-route stage stopped on any non-empty congestion file. Layout
       G's file listed two 2D edges one track over capacity that layer
       assignment had resolved, while the router's own overflow was 0, and
       the incremental routes after repair write no file, so their gate could
       never fire.
     - No global route of the flow allows congestion any more, so the
       router's own verdict (GRT-0116) stops the stage on overflow.
   * - The post-route ECO stage swapped cells by name, and a tree buffer's
       name holds its net's divider and brackets
       (``clkbuf_leaf_13_u_jacobi/g_a_column[2].gated_clk``), which the timer
       read as hierarchy (STA-0125).
     - The stage passes the timer's cell objects.
   * - ``peak_in`` uses ``job_count`` one block ahead of its declaration.
       Verilator and synthesis (slang with ``--compat=vcs``) accept it, and
       the four-state reset check's strict read stopped on it.
     - The check reads the RTL as synthesis does. The declaration moves at
       the next RTL change, since moving it now would change the synthesis
       input and so the whole layout.

Findings on the record-order queue and buffer release
-----------------------------------------------------

Two faults were found in the delivered design by working input sequences through
it cycle by cycle, and one more by a long stream run of the mended design. The
first two changed the plan (Peak input and configuration).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q-1
     - Frames A and B are captured back to back and seven up starts follow while both buffers are held. The peaks of A, B and the seven dropped frames fill the 8-entry record-order queue, so the peak of the next captured frame D waits at the port until B's records are written. D's first record follows B's by 29,516 cycles at 6 lanes against the plan's 27,456, and the same count puts 10 to 12 lanes over their budgets.
     - high
     - The queue holds 32 entries, and a lost peak joins a lost entry of the same tag at the tail, so a dropped frame's peaks take one entry. The next bound peak then reaches the mixer while the solver works on the one before.
     - Testbench run ``lost_stream``: 7 and 27 dropped frames between B and D, D's first record within two solver chirps of B's (27,454 cycles against 27,568; 29,709 and 29,811 before the fix). Run ``backpressure``: 17 + 32 peaks taken with the fabric stalled, and one 256-record run in one entry. Front-end unit bench cases ``same_tag_run``, ``run_limit`` and ``alternating_fill``.
   * - Q-2
     - Frames N and N+1 are held and get no records, and a FRAME packet then sets the number M = N + 100. No record can name N or N+1 again, so both buffers stay held and every later frame is dropped until a compute reset.
     - high
     - A FRAME packet makes every frame outside M-8 to M-1 an orphan, and a held buffer whose frame lies more than 8 below the expected one is left behind. For either, peak_in queues a frame-end entry of its own, and the mixer frees the buffer after any peak already bound to it. No record binds an orphan or a buffer whose close is queued.
     - Testbench run ``renumber``: a FRAME far ahead, a FRAME backwards during a capture, a frame left behind, and a frame at M-8 still bound, each failing before the fix. Front-end unit bench cases ``frame_far_ahead``, ``frame_keeps_window``, ``left_behind``, ``in_use_left_behind``, ``frame_backwards``, ``frame_meets_capture`` and ``closed_by_frame_end``.
   * - Q-3
     - In a stream of 400 whole frames, each with one flagged peak, the 32-entry queue stayed full for most of the run and ``pk_ready`` was low against a waiting record, because the queue keeps every entry from the oldest peak not yet written, about two detections back.
     - low
     - None, because the budget is met. With one flagged peak a frame the rate holds (27,452 to 27,455 cycles a detection, against 29,444 to 29,528 before Q-1's fix), because a bound peak needs only about 29 entries once the oldest peak has been written. With two flagged peaks a frame 52 to 55 frames are dropped between two captured frames, and a bound peak needs about 56 entries, so the first peak of each captured frame waits until the previous frame's last peak has been written and the solver idles about 2,200 to 2,400 cycles once a frame: 28,557 to 28,654 cycles a detection at six lanes, against a budget of 32,000. The plan states the fill, both cases and their figures.
     - A stream run of 400 frames with one flagged peak each, made outside the testbench, once, and the stream runs with two and three flagged peaks a frame (record "Streams with several flagged peaks a frame"). Neither is part of the bench, whose runs must stay short.
