// Peak input takes one packet at a time into its input register and decides it there.
// Configuration packets update the registers, and records are read against the
// expected frame number to find their frame, which is bound, waited for while it is
// still being captured, or reported lost. Bound peaks and held frame-ends go to the
// peak queue for the mixer, and every accepted peak leaves its place in the
// record-order queue for pairing. A held buffer that no record can close any more
// gets a frame-end entry of its own, so the mixer frees it after any peak bound to it.
module peak_in
  import eder_sre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   pk_valid,
  output logic                   pk_ready,
  input  logic [31:0]            pk_data,
  input  logic [1:0][1:0]        buffer_state,
  input  logic [1:0][31:0]       buffer_frame,
  input  logic [1:0]             buffer_orphan,
  output logic                   frame_set,
  output logic [31:0]            frame_number,
  output logic                   bind_valid,
  output logic                   bind_buffer,
  output logic                   job_valid,
  input  logic                   job_ready,
  output peak_job_t              job,
  output logic                   order_valid,
  input  logic                   order_ready,
  output order_entry_t           order
);

  localparam int JOB_DEPTH = 4;
  localparam int ORDER_DEPTH = 32;
  localparam int RUN_W = 8;

  // input register
  logic        accept;
  logic        packet_valid;
  logic [31:0] packet;

  assign accept = pk_valid && pk_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      packet <= pk_data;
    end
  end

  // packet fields
  logic [2:0] kind;
  logic [3:0] tag;
  logic       last;
  logic       is_peak;
  logic       is_frame_end;
  logic       is_record;

  assign kind = packet[31:29];
  assign tag = packet[28:25];
  assign last = packet[24];
  assign is_peak = kind == PK_PEAK;
  assign is_frame_end = kind == PK_FRAME_END;
  assign is_record = is_peak || is_frame_end;

  // expected frame and synchronization
  logic        synchronized;
  logic [31:0] expected;

  assign frame_number = expected;

  // frame of a record
  // A record's frame is the number ending in its tag that lies nearest the expected
  // one, from 8 below to 7 above, so its upper bits are those of the expected number
  // or one more or one less. The choice comes from the low four bits alone.
  logic        not_older;
  logic [27:0] upper_next;
  logic [27:0] upper_previous;
  logic [31:0] record_frame;
  logic [31:0] next_expected;

  assign not_older = ((tag - expected[3:0]) & 4'h8) == 4'h0;

  // The neighbours of the expected number are registered to keep their carry chains
  // off the decision. They are never stale when used, because the cycle after any
  // change of the expected number finds the packet register empty.
  always_ff @(posedge clk) begin
    upper_next <= expected[31:4] + 28'd1;
    upper_previous <= expected[31:4] - 28'd1;
  end

  always_comb begin
    if (not_older && tag < expected[3:0]) begin
      record_frame = {upper_next, tag};
    end else if (!not_older && tag > expected[3:0]) begin
      record_frame = {upper_previous, tag};
    end else begin
      record_frame = {expected[31:4], tag};
    end
  end

  assign next_expected = record_frame + 32'd1;

  // The whole 32-bit number must match, so a record that waited while the tag
  // wrapped never binds the later frame.
  logic [1:0] filling;
  logic [1:0] held;
  logic       held_buffer;
  logic [1:0] closed;

  for (genvar b = 0; b < 2; b++) begin : g_match
    logic same_frame;

    assign same_frame = (buffer_frame[b] == record_frame) && !buffer_orphan[b];
    assign filling[b] = same_frame && (buffer_state[b] == BUF_FILLING);
    assign held[b] = same_frame && buffer_state[b][1] && !closed[b];
  end

  assign held_buffer = !held[0];

  // decision
  logic wait_filling;
  logic consume;
  logic bound;
  logic job_push;
  logic job_closes;
  logic order_push;
  logic closing;

  assign wait_filling = packet_valid && synchronized && is_record && (filling != 2'b00);
  assign consume = packet_valid && !wait_filling;
  assign bound = synchronized && (held != 2'b00);
  assign job_push = consume && is_record && bound;
  assign job_closes = job_push && (is_frame_end || last);
  assign order_push = consume && is_peak;
  assign closing = consume && synchronized && is_record && (is_frame_end || last) && not_older;

  always_ff @(posedge clk) begin
    if (rst) begin
      synchronized <= 1'b0;
    end else if (consume && kind == PK_FRAME) begin
      synchronized <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && kind == PK_FRAME) begin
      expected <= {16'd0, packet[15:0]};
    end else if (closing) begin
      expected <= next_expected;
    end
  end

  // configuration
  config_t settings;

  always_ff @(posedge clk) begin
    if (rst) begin
      settings.thresh1 <= THRESH_RESET;
      settings.thresh2 <= THRESH_RESET;
      settings.range_scale <= RANGE_SCALE_RESET;
      settings.nco_offset <= '0;
    end else if (consume) begin
      if (kind == PK_THRESH) begin
        settings.thresh2 <= packet[23:12];
        settings.thresh1 <= packet[11:0];
      end
      if (kind == PK_RANGE) begin
        settings.range_scale <= packet[15:0];
      end
      if (kind == PK_NCO) begin
        settings.nco_offset <= packet[11:0];
      end
    end
  end

  // pulses to capture
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_set <= 1'b0;
      bind_valid <= 1'b0;
    end else begin
      frame_set <= consume && kind == PK_FRAME;
      bind_valid <= job_push && is_peak;
    end
  end

  always_ff @(posedge clk) begin
    bind_buffer <= held_buffer;
  end

  // buffers that no record can close
  // A record names only frames from 8 below the expected number upwards, and the
  // expected number never falls except by a FRAME packet, so a buffer whose frame
  // lies further below is never closed by a record. Capture marks every buffer whose
  // frame was numbered before a FRAME packet as an orphan, for the same reason.
  logic [1:0] behind;
  logic [1:0] stranded;
  logic       close_push;
  logic       close_buffer;

  for (genvar b = 0; b < 2; b++) begin : g_strand
    logic [31:0] distance;

    assign distance = expected - buffer_frame[b];

    always_ff @(posedge clk) begin
      behind[b] <= !distance[31] && (distance > 32'd8);
    end

    // A buffer counts as closed from the cycle its closing entry enters the peak
    // queue until it is free again, so no later record binds it and no second close
    // is queued.
    always_ff @(posedge clk) begin
      if (rst || buffer_state[b] == BUF_FREE) begin
        closed[b] <= 1'b0;
      end else if ((job_closes && held_buffer == 1'(b)) || (close_push && close_buffer == 1'(b))) begin
        closed[b] <= 1'b1;
      end
    end

    assign stranded[b] = buffer_state[b][1] && !closed[b] && (behind[b] || buffer_orphan[b]);
  end

  // The close takes a cycle in which no packet is being decided and pk_ready is
  // low, so the room kept for a packet accepted in the cycle before is never used.
  assign close_buffer = !stranded[0];
  assign close_push = (stranded != 2'b00) && !packet_valid && !pk_ready && job_count != 3'(JOB_DEPTH);

  // peak queue
  peak_job_t  job_entry [JOB_DEPTH];
  logic [1:0] job_write;
  logic [1:0] job_read;
  logic [2:0] job_count;
  logic       job_pop;
  peak_job_t  job_new;

  // A frame-end entry is marked last, because it closes its frame.
  assign job_new.frame_end = is_frame_end || !packet_valid;
  assign job_new.last = last || is_frame_end || !packet_valid;
  assign job_new.tag = tag;
  assign job_new.buffer = packet_valid ? held_buffer : close_buffer;
  assign job_new.up_bin = packet[9:0];
  assign job_new.down_bin = packet[19:10];
  assign job_new.cfg = settings;

  assign job_pop = job_valid && job_ready;
  assign job_valid = job_count != 3'd0;
  assign job = job_entry[job_read];

  // The free slot at the write pointer takes every decided packet, so the late
  // decision only moves the pointer and never drives the wide write enable.
  always_ff @(posedge clk) begin
    if ((packet_valid || close_push) && job_count != 3'(JOB_DEPTH)) begin
      job_entry[job_write] <= job_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_write <= '0;
      job_read <= '0;
      job_count <= '0;
    end else begin
      if (job_push || close_push) begin
        job_write <= job_write + 2'd1;
      end
      if (job_pop) begin
        job_read <= job_read + 2'd1;
      end
      job_count <= job_count + 3'(job_push || close_push) - 3'(job_pop);
    end
  end

  // record-order queue
  // A lost peak whose tag equals that of a lost entry at the tail joins that entry
  // as one more record, so the several flagged peaks of a dropped frame take one
  // entry. Pairing pops one record at a time, and the head entry leaves after its
  // last record. The depth covers two bound peaks and the dropped frames between
  // them in a stream of whole frames at the lowest lane count.
  localparam int ORDER_W = $clog2(ORDER_DEPTH);

  order_entry_t             order_entry [ORDER_DEPTH];
  logic [RUN_W-1:0]         order_run [ORDER_DEPTH];
  logic [ORDER_W-1:0]       order_write;
  logic [ORDER_W-1:0]       order_read;
  logic [ORDER_W:0]         order_count;
  logic [RUN_W-1:0]         head_taken;
  logic                     order_pop;
  logic                     order_leave;
  order_entry_t             order_new;
  logic                     tail_lost;
  logic [3:0]               tail_tag;
  logic [RUN_W-1:0]         tail_run;
  logic                     tail_open;
  logic                     join_tail;
  logic                     order_new_entry;

  assign order_new.lost = !bound;
  assign order_new.tag = tag;

  assign order_pop = order_valid && order_ready;
  assign order_leave = order_pop && (head_taken == order_run[order_read]);
  assign order_valid = order_count != '0;
  assign order = order_entry[order_read];

  // The tail can take one more record unless it is the head leaving in this cycle.
  assign tail_open = tail_lost && (tail_tag == tag) && (tail_run != '1) && (order_count != '0) && !(order_count == 1 && order_leave);
  assign join_tail = order_push && !bound && tail_open;
  assign order_new_entry = order_push && !join_tail;

  always_ff @(posedge clk) begin
    if (packet_valid && order_count != (ORDER_W+1)'(ORDER_DEPTH)) begin
      order_entry[order_write] <= order_new;
    end
  end

  always_ff @(posedge clk) begin
    if (order_new_entry) begin
      order_run[order_write] <= '0;
    end else if (join_tail) begin
      order_run[order_write - 1'b1] <= tail_run + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (order_new_entry) begin
      tail_lost <= !bound;
      tail_tag <= tag;
      tail_run <= '0;
    end else if (join_tail) begin
      tail_run <= tail_run + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      head_taken <= '0;
    end else begin
      if (order_new_entry) begin
        order_write <= order_write + 1'b1;
      end
      if (order_leave) begin
        order_read <= order_read + 1'b1;
        head_taken <= '0;
      end else if (order_pop) begin
        head_taken <= head_taken + 1'b1;
      end
      order_count <= order_count + (ORDER_W+1)'(order_new_entry) - (ORDER_W+1)'(order_leave);
    end
  end

  // ready for the next cycle
  // pk_ready rises only when the input register will be empty, and a packet taken
  // then is decided one cycle later with no push in between. So room for one entry
  // in each queue at this point is enough, and a decision never waits for room.
  logic packet_valid_next;
  logic job_full_next;
  logic order_full_next;

  assign packet_valid_next = accept || wait_filling;
  assign job_full_next = (job_count + 3'(job_push || close_push) - 3'(job_pop)) == 3'(JOB_DEPTH);
  assign order_full_next = (order_count + (ORDER_W+1)'(order_new_entry) - (ORDER_W+1)'(order_leave)) == (ORDER_W+1)'(ORDER_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_valid <= 1'b0;
      pk_ready <= 1'b0;
    end else begin
      packet_valid <= packet_valid_next;
      pk_ready <= !packet_valid_next && !job_full_next && !order_full_next && !(stranded != 2'b00 && !close_push);
    end
  end

endmodule
