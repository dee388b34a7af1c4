// Unit bench of capture, peak_in and the SRAM bank, driven by frontctl_cases.py

module frontctl_tb;
  import eder_sre_pkg::*;

  // operation codes of cases.txt
  localparam int OP_CHIRP = 1;
  localparam int OP_PACKET = 2;
  localparam int OP_JOB_HOLD = 3;
  localparam int OP_ORDER_HOLD = 4;
  localparam int OP_RESET = 5;
  localparam int OP_CHECK_DROPPED = 6;
  localparam int OP_CHECK_BUFFER = 7;
  localparam int OP_JOB = 8;
  localparam int OP_ORDER = 9;
  localparam int OP_END = 10;
  localparam int OP_CHECK_READY = 11;

  localparam int REF_ABS = 0;
  localparam int REF_CHIRP_END = 1;
  localparam int REF_ACCEPT = 2;
  localparam int REF_POP = 3;
  localparam int REF_CHIRP_START = 4;

  // the bench's mixer: 1,024 reads, two cycles of latency, then the release
  localparam int PEAK_BUSY = 1027;
  localparam int FRAME_END_BUSY = 1;
  localparam int WATCHDOG = 200000;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // design under test
  logic        rst;
  logic        cap_valid;
  logic        cap_start;
  logic        cap_dir;
  logic [63:0] cap_data;
  logic        pk_valid;
  logic        pk_ready;
  logic [31:0] pk_data;
  logic        frame_set;
  logic [31:0] frame_number;
  logic        bind_valid;
  logic        bind_buffer;
  logic        release_valid;
  logic        release_buffer;
  logic [1:0][1:0]  buffer_state;
  logic [1:0][31:0] buffer_frame;
  logic [1:0]       buffer_orphan;
  logic [15:0] dropped_count;
  logic        wr_en;
  logic [2:0]  wr_index;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic        job_valid;
  logic        job_ready;
  peak_job_t   job;
  logic        order_valid;
  logic        order_ready;
  order_entry_t order;

  capture u_capture (
    .clk            (clk),
    .rst            (rst),
    .cap_valid      (cap_valid),
    .cap_start      (cap_start),
    .cap_dir        (cap_dir),
    .cap_data       (cap_data),
    .frame_set      (frame_set),
    .frame_number   (frame_number),
    .bind_valid     (bind_valid),
    .bind_buffer    (bind_buffer),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .buffer_state   (buffer_state),
    .buffer_frame   (buffer_frame),
    .buffer_orphan  (buffer_orphan),
    .dropped_count  (dropped_count),
    .wr_en          (wr_en),
    .wr_index       (wr_index),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data)
  );

  peak_in u_peak_in (
    .clk           (clk),
    .rst           (rst),
    .pk_valid      (pk_valid),
    .pk_ready      (pk_ready),
    .pk_data       (pk_data),
    .buffer_state  (buffer_state),
    .buffer_frame  (buffer_frame),
    .buffer_orphan (buffer_orphan),
    .frame_set     (frame_set),
    .frame_number  (frame_number),
    .bind_valid    (bind_valid),
    .bind_buffer   (bind_buffer),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job           (job),
    .order_valid   (order_valid),
    .order_ready   (order_ready),
    .order         (order)
  );

  // SRAM bank, wired as in eder_sre
  logic        test_mode;
  logic        rd_en;
  logic [2:0]  rd_index;
  logic [7:0]  rd_addr;
  logic [63:0] rd_data;
  logic [2:0]  rd_select;
  logic [7:0][63:0] sram_rdata;

  for (genvar i = 0; i < SRAM_COUNT; i++) begin : g_sram
    logic write;
    logic read;

    assign write = wr_en && (wr_index == i);
    assign read = rd_en && (rd_index == i);

    sram_256x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (write || read),
      .we        (write),
      .addr      (write ? wr_addr : rd_addr),
      .wdata     (wr_data),
      .rdata     (sram_rdata[i])
    );
  end

  always_ff @(posedge clk) begin
    rd_select <= rd_index;
    rd_data <= sram_rdata[rd_select];
  end

  // a spare macro for the test-mode check
  logic        spare_ce;
  logic        spare_we;
  logic [7:0]  spare_addr;
  logic [63:0] spare_wdata;
  logic [63:0] spare_rdata;

  sram_256x64 u_spare (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (spare_ce),
    .we        (spare_we),
    .addr      (spare_addr),
    .wdata     (spare_wdata),
    .rdata     (spare_rdata)
  );

  // cases
  typedef struct {
    int code;
    int ref_kind;
    int ref_index;
    int delay;
    logic [127:0] field [5];
  } op_t;

  op_t chirps [$];
  op_t packets [$];
  op_t events [$];
  op_t jobs [$];
  op_t orders [$];

  int chirp_start [int];
  int chirp_end [int];
  int accept_cycle [int];
  int pop_cycle [int];

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  function automatic logic [63:0] beat_word(int seed, int beat);
    return {16'(3 * seed + 5 * beat), 16'(seed + 2 * beat + 1), 16'(seed ^ beat), 16'(seed + 2 * beat)};
  endfunction

  function automatic void check(logic ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  function automatic int resolve(int ref_kind, int ref_index);
    case (ref_kind)
      REF_ABS: return 0;
      REF_CHIRP_END: return chirp_end.exists(ref_index) ? chirp_end[ref_index] : -1;
      REF_ACCEPT: return accept_cycle.exists(ref_index) ? accept_cycle[ref_index] : -1;
      REF_POP: return pop_cycle.exists(ref_index) ? pop_cycle[ref_index] : -1;
      REF_CHIRP_START: return chirp_start.exists(ref_index) ? chirp_start[ref_index] : -1;
      default: return -1;
    endcase
  endfunction

  function automatic logic due(op_t item, int after);
    int base;
    base = resolve(item.ref_kind, item.ref_index);
    return base >= 0 && cycle >= base + item.delay && cycle >= after;
  endfunction

  task automatic read_cases();
    string path;
    int fd;
    int count;
    op_t op;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "build/frontctl/cases.txt";
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1, "no cases");
    end
    forever begin
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h\n", op.code, op.ref_kind, op.ref_index,
                      op.delay, op.field[0], op.field[1], op.field[2], op.field[3], op.field[4]);
      if (count != 9) begin
        break;
      end
      case (op.code)
        OP_CHIRP: chirps.push_back(op);
        OP_PACKET: packets.push_back(op);
        OP_JOB: jobs.push_back(op);
        OP_ORDER: orders.push_back(op);
        default: events.push_back(op);
      endcase
    end
    if (!$feof(fd) || chirps.size() == 0 || jobs.size() == 0) begin
      $display("FAIL: %s is not a complete case file", path);
      $fatal(1, "bad cases");
    end
    $fclose(fd);
    $display("%0d chirps, %0d packets, %0d events, %0d jobs, %0d order entries",
             chirps.size(), packets.size(), events.size(), jobs.size(), orders.size());
  endtask

  // bench state
  int  reset_until = 0;
  int  job_hold_until = 0;
  int  order_hold_until = 0;
  int  end_cycle = -1;
  bit  fired [int];

  int  chirp_next = 0;
  int  chirp_slot = -1;
  int  chirp_beat = 0;
  int  packet_next = 0;

  int  mixer_busy_until = 0;
  int  mixer_release_cycle = -1;
  int  mixer_release_buffer = 0;
  int  mixer_read_start = -1;
  int  mixer_buffer = 0;
  int  mixer_seed [2];
  int  pops = 0;
  int  job_next = 0;
  int  order_next = 0;

  task automatic fire_events();
    op_t event_op;
    int base;

    foreach (events[n]) begin
      event_op = events[n];
      if (fired.exists(n)) begin
        continue;
      end
      base = resolve(event_op.ref_kind, event_op.ref_index);
      if (base < 0 || cycle < base + event_op.delay) begin
        continue;
      end
      fired[n] = 1'b1;
      case (event_op.code)
        OP_JOB_HOLD: job_hold_until = cycle + int'(event_op.field[0]);
        OP_ORDER_HOLD: order_hold_until = cycle + int'(event_op.field[0]);
        OP_RESET: reset_until = cycle + int'(event_op.field[0]);
        OP_CHECK_DROPPED: begin
          check(dropped_count == 16'(event_op.field[0]),
                $sformatf("dropped_count %0d, expected %0d", dropped_count, event_op.field[0]));
        end
        OP_CHECK_BUFFER: begin
          check(buffer_state[event_op.field[0][0]] == 2'(event_op.field[1]),
                $sformatf("buffer %0d state %0d, expected %0d", event_op.field[0],
                          buffer_state[event_op.field[0][0]], event_op.field[1]));
          if (event_op.field[1] != 0) begin
            check(buffer_frame[event_op.field[0][0]] == 32'(event_op.field[2]),
                  $sformatf("buffer %0d frame %0d, expected %0d", event_op.field[0],
                            buffer_frame[event_op.field[0][0]], event_op.field[2]));
          end
        end
        OP_CHECK_READY: begin
          check(pk_ready == event_op.field[0][0],
                $sformatf("pk_ready %0d, expected %0d", pk_ready, event_op.field[0]));
        end
        OP_END: end_cycle = cycle;
        default: check(1'b0, $sformatf("unknown operation %0d", event_op.code));
      endcase
    end
  endtask

  // capture driver: chirps one after another, with optional gaps
  task automatic drive_capture();
    op_t chirp;
    int gap;
    int after;

    cap_valid = 1'b0;
    cap_start = 1'b0;
    cap_dir = 1'b0;
    cap_data = '0;
    if (chirp_next >= chirps.size()) begin
      return;
    end
    chirp = chirps[chirp_next];
    if (chirp_slot < 0) begin
      after = chirp_end.exists(chirp_next - 1) ? chirp_end[chirp_next - 1] : 0;
      if (!due(chirp, after)) begin
        return;
      end
      chirp_slot = 0;
      chirp_start[chirp_next] = cycle;
    end
    gap = int'(chirp.field[4]);
    chirp_slot++;
    if (gap != 0 && (chirp_slot - 1) % (gap + 1) == gap) begin
      return;
    end
    cap_valid = 1'b1;
    cap_start = chirp.field[0][0] && chirp_beat == 0;
    cap_dir = chirp.field[1][0];
    cap_data = beat_word(int'(chirp.field[3]), chirp_beat);
    chirp_beat++;
    if (chirp_beat == int'(chirp.field[2])) begin
      chirp_end[chirp_next] = cycle + 1;
      chirp_next++;
      chirp_beat = 0;
      chirp_slot = -1;
    end
  endtask

  // peak driver: a packet is held until it is accepted
  task automatic drive_packet();
    int after;

    pk_valid = 1'b0;
    if (packet_next >= packets.size()) begin
      return;
    end
    after = accept_cycle.exists(packet_next - 1) ? accept_cycle[packet_next - 1] + 1 : 0;
    if (due(packets[packet_next], after)) begin
      pk_valid = 1'b1;
      pk_data = 32'(packets[packet_next].field[0]);
    end
  endtask

  // mixer stand-in: pops a job, reads both chirps of its buffer, releases on the last
  // A job whose buffer was freed before the pop is not read.
  task automatic drive_mixer();
    op_t expected;
    peak_job_t expected_job;
    logic skip;
    int offset;
    int word;
    int direction;
    int beat;

    release_valid = 1'b0;
    release_buffer = 1'b0;
    rd_en = 1'b0;
    rd_index = '0;
    rd_addr = '0;
    if (rst) begin
      job_ready = 1'b0;
      mixer_busy_until = 0;
      mixer_release_cycle = -1;
      mixer_read_start = -1;
      return;
    end

    if (cycle == mixer_release_cycle) begin
      release_valid = 1'b1;
      release_buffer = mixer_release_buffer[0];
      mixer_release_cycle = -1;
    end

    // reads go out from the cycle after the pop, data returns two cycles later
    if (mixer_read_start >= 0) begin
      offset = cycle - mixer_read_start;
      if (offset < 1024) begin
        direction = offset >> 9;
        beat = offset & 511;
        rd_en = 1'b1;
        rd_index = 3'(4 * mixer_buffer + 2 * direction + (beat >> 8));
        rd_addr = 8'(beat);
        check(buffer_state[mixer_buffer][1], "read from a buffer that is not held");
      end
      word = offset - 2;
      if (word >= 0 && word < 1024) begin
        direction = word >> 9;
        beat = word & 511;
        check(rd_data == beat_word(mixer_seed[direction], beat),
              $sformatf("buffer %0d direction %0d beat %0d read %h, expected %h", mixer_buffer,
                        direction, beat, rd_data, beat_word(mixer_seed[direction], beat)));
      end
      if (word == 1023) begin
        mixer_read_start = -1;
      end
    end

    job_ready = cycle >= job_hold_until && cycle >= mixer_busy_until;
    skip = 1'b0;
    if (job_ready && job_valid) begin
      pop_cycle[pops] = cycle;
      pops++;
      if (job_next >= jobs.size()) begin
        check(1'b0, $sformatf("extra job %h", job));
      end else begin
        expected = jobs[job_next];
        job_next++;
        expected_job = peak_job_t'(expected.field[0]);
        // a frame-end of the block's own defines only its kind and buffer
        if (expected.field[4][0]) begin
          check(job.frame_end && job.last && job.buffer == expected_job.buffer,
                $sformatf("job %h, expected the block's frame-end of buffer %0d", job, expected_job.buffer));
        end else begin
          check(job == expected_job, $sformatf("job %h, expected %h", job, expected.field[0][78:0]));
        end
        mixer_buffer = int'(job.buffer);
        mixer_seed[0] = int'(expected.field[1]);
        mixer_seed[1] = int'(expected.field[2]);
        skip = expected.field[3][0];
      end
      if (job.frame_end || skip) begin
        mixer_busy_until = cycle + FRAME_END_BUSY;
      end else begin
        mixer_busy_until = cycle + PEAK_BUSY;
        mixer_read_start = cycle + 1;
      end
      if (job.last) begin
        mixer_release_cycle = mixer_busy_until;
        mixer_release_buffer = int'(job.buffer);
      end
    end
  endtask

  // pairing stand-in
  task automatic drive_order();
    order_ready = !rst && cycle >= order_hold_until;
    if (order_ready && order_valid) begin
      if (order_next >= orders.size()) begin
        check(1'b0, $sformatf("extra order entry lost %0d tag %0d", order.lost, order.tag));
      end else begin
        check(order.lost == orders[order_next].field[0][0] && order.tag == 4'(orders[order_next].field[1]),
              $sformatf("order entry lost %0d tag %0d, expected lost %0d tag %0d", order.lost, order.tag,
                        orders[order_next].field[0], orders[order_next].field[1]));
        order_next++;
      end
    end
  endtask

  // invariants of the write port
  task automatic check_writes();
    if (wr_en) begin
      check(buffer_state[wr_index[2]] == BUF_FILLING || buffer_state[wr_index[2]] == BUF_FULL,
            $sformatf("write to buffer %0d in state %0d", wr_index[2], buffer_state[wr_index[2]]));
      check(!(rd_en && rd_index == wr_index), "write and read on one macro");
    end
  endtask

  // test mode holds the macro idle although its clock runs
  task automatic test_mode_check();
    @(negedge clk);
    spare_ce = 1'b1;
    spare_we = 1'b1;
    spare_addr = 8'h5A;
    spare_wdata = 64'h0123_4567_89AB_CDEF;
    @(negedge clk);
    spare_we = 1'b0;
    @(negedge clk);
    check(spare_rdata == 64'h0123_4567_89AB_CDEF, "spare macro read");
    test_mode = 1'b1;
    spare_we = 1'b1;
    spare_wdata = 64'hFFFF_0000_FFFF_0000;
    @(negedge clk);
    spare_addr = 8'h00;
    spare_we = 1'b0;
    @(negedge clk);
    check(spare_rdata == 64'h0123_4567_89AB_CDEF, "test mode changed the macro output");
    test_mode = 1'b0;
    spare_addr = 8'h5A;
    @(negedge clk);
    @(negedge clk);
    check(spare_rdata == 64'h0123_4567_89AB_CDEF, "test mode wrote the macro");
    spare_ce = 1'b0;
  endtask

  initial begin
    rst = 1'b1;
    test_mode = 1'b0;
    spare_ce = 1'b0;
    spare_we = 1'b0;
    spare_addr = '0;
    spare_wdata = '0;
    cap_valid = 1'b0;
    cap_start = 1'b0;
    cap_dir = 1'b0;
    cap_data = '0;
    pk_valid = 1'b0;
    pk_data = '0;
    job_ready = 1'b0;
    order_ready = 1'b0;
    release_valid = 1'b0;
    release_buffer = 1'b0;
    rd_en = 1'b0;
    rd_index = '0;
    rd_addr = '0;
    read_cases();

    // one pass of the timeline a cycle, on the falling edge
    while (end_cycle < 0 && cycle < WATCHDOG) begin
      @(negedge clk);
      fire_events();
      rst = cycle < reset_until;
      check_writes();
      drive_capture();
      drive_packet();
      drive_mixer();
      drive_order();
      if (pk_valid && pk_ready) begin
        accept_cycle[packet_next] = cycle;
        packet_next++;
      end
      cycle++;
    end

    check(end_cycle >= 0, "watchdog: the timeline did not end");
    check(job_next == jobs.size(), $sformatf("%0d of %0d jobs seen", job_next, jobs.size()));
    check(order_next == orders.size(), $sformatf("%0d of %0d order entries seen", order_next, orders.size()));
    check(packet_next == packets.size(), $sformatf("%0d of %0d packets accepted", packet_next, packets.size()));
    check(chirp_next == chirps.size(), $sformatf("%0d of %0d chirps sent", chirp_next, chirps.size()));
    test_mode_check();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "frontctl bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
