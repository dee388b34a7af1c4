// Eder-SRE top-level testbench
module eder_sre_tb;

  import eder_sre_pkg::*;

  // sizes and limits
  localparam int FRAME_COUNT = 8;
  localparam int FRAME_BEATS = 2 * BEATS_PER_CHIRP;
  localparam int CASE_COUNT = 32;
  localparam int CASE_WORDS = 16;
  localparam int MAX_PEAKS = 4096;
  localparam int MAX_ERRORS = 20;
  localparam int FABRIC_PERIOD_PS = 1876;
  localparam int COMPUTE_RESET_CYCLES = 4;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int RESET_END_EDGES = 5;
  localparam int FRAME_PACKET_GUARD = 16;
  localparam int START_SETTLE = 8;
  localparam int POLL_CYCLES = 8;
  localparam int DROPPED_LIMIT = 65535;
  localparam int PROGRESS_LIMIT = 50000;
  localparam int FIFO_RECORDS = 17;
  localparam int ORDER_ENTRIES = 32;
  localparam int ORDER_RUN_RECORDS = 256;
  localparam logic [63:0] UNREAD_BEAT = 64'hBAD0_BAD0_BAD0_BAD0;
  localparam logic [31:0] UNREAD_WORD = 32'hBAD0_BAD0;

  // A closing record frees its buffer only once the mixer has read it, which the ports never show. We
  // count the buffer free when every earlier peak has left the fabric port, plus this many cycles.
  localparam int RELEASE_MARGIN = 64;

  // The mixer reads a chirp at one sample a cycle, so a buffer is never freed sooner than this after the
  // binding of a peak that it still has to read.
  localparam int READ_CYCLES = 2 * SAMPLES_PER_CHIRP;

  // A buffer that no record can close gets its frame-end entry within a few cycles, behind any packet
  // that the port took meanwhile.
  localparam int STRAND_CYCLES = 8;

  // capture states of the bench model
  localparam int CAPTURE_IDLE = 0;
  localparam int CAPTURE_UP = 1;
  localparam int CAPTURE_WAIT_DOWN = 2;
  localparam int CAPTURE_DOWN = 3;

  // what a scenario means a peak to become
  localparam int INTENT_ANY = 0;
  localparam int INTENT_BOUND = 1;
  localparam int INTENT_LOST = 2;

  // how a peak ended at the fabric port
  localparam int OUTCOME_OPEN = 0;
  localparam int OUTCOME_RECEIVED = 1;
  localparam int OUTCOME_VANISHED = 2;
  localparam int OUTCOME_FLUSHED = 3;
  localparam int OUTCOME_FAILED = 4;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cap_valid = 1'b0;
  logic        cap_start = 1'b0;
  logic        cap_dir = 1'b0;
  logic [63:0] cap_data = '0;
  logic        pk_valid = 1'b0;
  logic        pk_ready;
  logic [31:0] pk_data = '0;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b1;
  logic        det_valid;
  logic        det_ready = 1'b0;
  logic [63:0] det_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  eder_sre dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cap_valid    (cap_valid),
    .cap_start    (cap_start),
    .cap_dir      (cap_dir),
    .cap_data     (cap_data),
    .pk_valid     (pk_valid),
    .pk_ready     (pk_ready),
    .pk_data      (pk_data),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .det_valid    (det_valid),
    .det_ready    (det_ready),
    .det_data     (det_data),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run options
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int    seed = 1;
  real   period_ns = 0.941;
  int    clk_high_ps = 470;
  int    clk_low_ps = 471;
  int    fabric_phase_ps = 0;
  int    watchdog_cycles = 100000;

  // Two chirps of the solver at the package's lane count, with the load and unload at their budget:
  // 27,568 cycles at 6 lanes and 20,848 at 8.
  function automatic int detection_cycles();
    int slots;
    slots = (PASSES_PER_ROUND + LANES - 1) / LANES;
    return 2 * (ROUNDS * (PASS_CYCLES * slots + ROUND_GAP) + LOAD_UNLOAD);
  endfunction

  // watchdog budgets were set at eight lanes
  function automatic int lane_scaled(int cycles);
    return int'(longint'(cycles) * detection_cycles() / 20848);
  endfunction

  // progress
  int clk_cycle = 0;
  int last_transfer_cycle = 0;
  int progress_cycle = 0;
  int progress_checked = 0;
  int fabric_cycle = 0;
  int error_count = 0;
  bit bench_active = 1'b0;
  bit fabric_active = 1'b0;
  realtime clk_rise_time = 0;

  // random numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] word;
    word = random_word();
    return int'(word[30:0]) % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // verdict
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %t, clk cycle %0d: %s", $realtime, clk_cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // The same fault found again and again is printed only a few times, and every one still counts.
  int repeats [string];

  function automatic void fail_again(string kind, string message);
    if (!repeats.exists(kind)) repeats[kind] = 0;
    repeats[kind]++;
    if (repeats[kind] <= 3) begin
      fail(message);
    end else begin
      error_count++;
      if (repeats[kind] == 4) $display("BENCH FAIL: further '%s' failures are counted, not printed", kind);
    end
  endfunction

  function automatic void note(string message);
    $display("note at clk cycle %0d: %s", clk_cycle, message);
  endfunction

  // Weak frame: frame 0 with every sample shifted right by 9 bits. Its largest covariance entry is 13 bits
  // long, so the block exponent is -6. In the reference model its up chirp has 1536 l1 / noise = 1649.6 and
  // 1536 l2 / noise = 519.5, so T1 = 0x620 and T2 = 0x200 give two returns, and any T1 from 0x672 up gives an
  // empty record. Its two records were computed by the reference model.
  localparam int WEAK_CASE = CASE_COUNT;
  localparam int WEAK_SHIFT = 9;
  localparam logic [31:0] WEAK_CASE_WORDS [CASE_WORDS] = '{
    32'd0, 32'h000E_1064, 32'h4020_0620, 32'h6000_1000, 32'h8000_0000, 32'd2,
    32'h001F_4107, 32'hFFFF_9B81, 32'h811F_D207, 32'hFFFF_9635,
    32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0
  };

  // Directed empty records from empty_orders.hex, one for each pair of up and down model orders that
  // gives one. The record's [3:2] and [1:0] hold the two orders.
  localparam int EMPTY_CASE = WEAK_CASE + 1;
  localparam int EMPTY_CASE_COUNT = 5;
  localparam logic [3:0] EMPTY_ORDERS [EMPTY_CASE_COUNT] = '{4'b00_00, 4'b00_01, 4'b00_10, 4'b01_00, 4'b10_00};

  // test vectors
  logic [63:0] frame_beat [FRAME_COUNT * FRAME_BEATS];
  logic [31:0] case_word [(EMPTY_CASE + EMPTY_CASE_COUNT) * CASE_WORDS];

  function automatic logic [31:0] case_line(int index, int line);
    return case_word[index * CASE_WORDS + line];
  endfunction

  function automatic int case_content(int index);
    return int'(case_line(index, 0));
  endfunction

  function automatic int case_record_count(int index);
    return int'(case_line(index, 5));
  endfunction

  function automatic logic [2:0] case_type(int index, int line);
    logic [31:0] word;
    word = case_line(index, line);
    return word[31:29];
  endfunction

  function automatic logic [63:0] case_record(int index, int record);
    return {case_line(index, 6 + 2 * record), case_line(index, 7 + 2 * record)};
  endfunction

  function automatic void check_case(int index);
    logic [31:0] peak;
    logic [63:0] record;
    int records;
    peak = case_line(index, 1);
    records = case_record_count(index);
    if (case_content(index) >= FRAME_COUNT)
      fail($sformatf("peaks.hex case %0d: frame index %0d", index, case_content(index)));
    if (peak[31:24] != 8'h00)
      fail($sformatf("peaks.hex case %0d: PEAK line %08h has a type, tag or last flag", index, peak));
    if (case_type(index, 2) != PK_THRESH || case_type(index, 3) != PK_RANGE || case_type(index, 4) != PK_NCO)
      fail($sformatf("peaks.hex case %0d: configuration lines are not THRESH, RANGE, NCO", index));
    if (records < 1 || records > 2) begin
      fail($sformatf("peaks.hex case %0d: %0d expected records", index, records));
      return;
    end
    for (int r = 0; r < records; r++) begin
      record = case_record(index, r);
      if (record[60:57] != 4'd0 || record[63] != (r == records - 1))
        fail($sformatf("peaks.hex case %0d: record %0d %016h has a tag or a wrong last flag", index, r, record));
    end
  endfunction

  function automatic void check_empty_case(int order_pair);
    int index;
    logic [63:0] expected;
    index = EMPTY_CASE + order_pair;
    expected = {1'b1, REC_EMPTY, 4'd0, 53'd0, EMPTY_ORDERS[order_pair]};
    if (case_record_count(index) != 1 || case_record(index, 0) != expected || !case_has_reset_config(index))
      fail($sformatf("empty_orders.hex case %0d: expected one record %016h at the reset configuration, found %0d, %016h",
                     order_pair, expected, case_record_count(index), case_record(index, 0)));
  endfunction

  task automatic load_cases();
    string frames_file;
    string peaks_file;
    string empty_file;
    frames_file = {cases_dir, "/frames.hex"};
    peaks_file = {cases_dir, "/peaks.hex"};
    empty_file = {cases_dir, "/empty_orders.hex"};
    foreach (frame_beat[i]) frame_beat[i] = UNREAD_BEAT;
    foreach (case_word[i]) case_word[i] = UNREAD_WORD;
    $readmemh(frames_file, frame_beat);
    $readmemh(peaks_file, case_word, 0, CASE_COUNT * CASE_WORDS - 1);
    foreach (WEAK_CASE_WORDS[line]) case_word[WEAK_CASE * CASE_WORDS + line] = WEAK_CASE_WORDS[line];
    $readmemh(empty_file, case_word, EMPTY_CASE * CASE_WORDS, (EMPTY_CASE + EMPTY_CASE_COUNT) * CASE_WORDS - 1);
    if (frame_beat[FRAME_COUNT * FRAME_BEATS - 1] == UNREAD_BEAT)
      fail({frames_file, " is missing or short"});
    if (case_word[CASE_COUNT * CASE_WORDS - 1] == UNREAD_WORD)
      fail({peaks_file, " is missing or short"});
    if (case_word[(EMPTY_CASE + EMPTY_CASE_COUNT) * CASE_WORDS - 1] == UNREAD_WORD)
      fail({empty_file, " is missing or short"});
    if (error_count == 0) begin
      for (int index = 0; index < EMPTY_CASE + EMPTY_CASE_COUNT; index++) check_case(index);
      for (int order_pair = 0; order_pair < EMPTY_CASE_COUNT; order_pair++) check_empty_case(order_pair);
    end
  endtask

  // case choice, round robin from a per-run start
  int case_cursor = 0;

  function automatic int pick_case(int content);
    int index;
    for (int step = 0; step < CASE_COUNT; step++) begin
      index = (case_cursor + step) % CASE_COUNT;
      if (content < 0 || case_content(index) == content) begin
        case_cursor = (index + 1) % CASE_COUNT;
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int pick_case_with(int records);
    int index;
    for (int step = 0; step < CASE_COUNT; step++) begin
      index = (case_cursor + step) % CASE_COUNT;
      if (case_record_count(index) == records) begin
        case_cursor = (index + 1) % CASE_COUNT;
        return index;
      end
    end
    return -1;
  endfunction

  function automatic bit case_has_reset_config(int index);
    logic [31:0] thresholds;
    logic [31:0] range_scale;
    logic [31:0] nco_offset;
    thresholds = case_line(index, 2);
    range_scale = case_line(index, 3);
    nco_offset = case_line(index, 4);
    return thresholds[23:0] == {THRESH_RESET, THRESH_RESET} && range_scale[15:0] == RANGE_SCALE_RESET
           && nco_offset[11:0] == 12'd0;
  endfunction

  // bench model: configuration
  logic [11:0] model_threshold1 = THRESH_RESET;
  logic [11:0] model_threshold2 = THRESH_RESET;
  logic [15:0] model_range_scale = RANGE_SCALE_RESET;
  logic [11:0] model_nco_offset = 12'd0;

  function automatic bit config_matches(int index);
    logic [31:0] thresholds;
    logic [31:0] range_scale;
    logic [31:0] nco_offset;
    thresholds = case_line(index, 2);
    range_scale = case_line(index, 3);
    nco_offset = case_line(index, 4);
    return thresholds[11:0] == model_threshold1 && thresholds[23:12] == model_threshold2
           && range_scale[15:0] == model_range_scale && nco_offset[11:0] == model_nco_offset;
  endfunction

  // bench model: frames and buffers
  bit          synced = 1'b0;
  logic [31:0] next_frame = '0;
  logic [31:0] expected_frame = '0;
  logic [1:0]  buffer_state [2] = '{BUF_FREE, BUF_FREE};
  logic [31:0] buffer_frame [2] = '{32'd0, 32'd0};
  int          free_buffers = 2;
  bit          release_pending [2] = '{1'b0, 1'b0};
  int          release_after [2] = '{0, 0};
  int          release_mark [2] = '{-1, -1};
  int          release_earliest [2] = '{0, 0};
  int          reads_until = 0;
  int          strand_cycle [2] = '{-1, -1};
  bit          buffer_orphan [2] = '{1'b0, 1'b0};
  int          dropped = 0;
  int          drops_total = 0;
  int          capture_state = CAPTURE_IDLE;
  int          capture_beats = 0;
  int          capture_buffer = 0;
  int          frames_started = 0;
  bit          last_start_dropped = 1'b0;
  int          last_up_start_cycle = -1000;
  int          last_frame_packet_cycle = -1000;
  logic [31:0] frame_packet_number = '0;
  logic [31:0] number_before_packet = '0;
  bit          meeting_allowed = 1'b0;
  int          meetings = 0;
  int          compute_resets = 0;
  int          fabric_resets = 0;
  int          fabric_resets_done = 0;

  // expected peaks, in the order the port accepted them
  int          peaks_accepted = 0;
  int          peaks_checked = 0;
  bit          peak_lost [MAX_PEAKS];
  int          peak_case [MAX_PEAKS];
  logic [3:0]  peak_tag [MAX_PEAKS];
  logic [31:0] peak_frame [MAX_PEAKS];
  int          peak_dropped_low [MAX_PEAKS];
  int          peak_drops_base [MAX_PEAKS];
  int          peak_received [MAX_PEAKS];
  int          peak_outcome [MAX_PEAKS];
  int          peak_bind_cycle [MAX_PEAKS];
  bit          peak_may_vanish [MAX_PEAKS];
  int          peak_vanish_epoch [MAX_PEAKS];
  bit          peak_must_arrive [MAX_PEAKS];
  bit          peak_may_flush [MAX_PEAKS];
  int          peak_flush_epoch [MAX_PEAKS];
  bit          peak_no_flush [MAX_PEAKS];
  bit          peak_flush_stale [MAX_PEAKS];
  int          peak_waiting_buffer [MAX_PEAKS];
  bit          peak_closes_frame [MAX_PEAKS];
  int          peak_first_cycle [MAX_PEAKS];
  int          vanished_epoch = -1;
  int          waiting_peak = -1;
  int          computed_done [MAX_PEAKS];
  int          computed_count = 0;

  function automatic logic [31:0] resolve_frame(logic [3:0] tag);
    logic [3:0] distance;
    distance = tag - expected_frame[3:0];
    if (distance < 4'd8) return expected_frame + 32'(distance);
    return expected_frame + 32'(distance) - 32'd16;
  endfunction

  // A record binds neither a buffer whose closing entry is queued nor one that a FRAME packet orphaned.
  function automatic int find_held(logic [31:0] frame);
    for (int b = 0; b < 2; b++) begin
      if (buffer_state[b] != BUF_FREE && buffer_frame[b] == frame && !buffer_orphan[b] && !release_pending[b])
        return b;
    end
    return -1;
  endfunction

  // frames from 8 below a FRAME packet's number to 1 below can still be bound after it
  function automatic bit frame_kept(logic [31:0] frame, logic [31:0] number);
    logic [31:0] difference;
    difference = number - frame - 32'd1;
    return difference < 32'd8;
  endfunction

  // The mixer takes the peak queue in order, so a release waits for every peak bound before it.
  function automatic void queue_release(int holder, int earliest);
    release_pending[holder] = 1'b1;
    release_after[holder] = peaks_accepted;
    release_mark[holder] = -1;
    release_earliest[holder] = earliest > reads_until ? earliest : reads_until;
    strand_cycle[holder] = -1;
  endfunction

  // A held buffer whose frame lies more than 8 below the expected one, or that a FRAME packet orphaned,
  // can no longer be named by a record, so the block queues its frame-end itself.
  function automatic void update_strands();
    logic [31:0] distance;
    for (int b = 0; b < 2; b++) begin
      distance = expected_frame - buffer_frame[b];
      if (buffer_state[b][1] && !release_pending[b] && (buffer_orphan[b] || (!distance[31] && distance > 32'd8))) begin
        queue_release(b, clk_cycle);
        strand_cycle[b] = clk_cycle;
      end
      if (release_pending[b] && strand_cycle[b] >= 0 && clk_cycle - strand_cycle[b] <= STRAND_CYCLES) begin
        release_after[b] = peaks_accepted;
        if (release_earliest[b] < reads_until) release_earliest[b] = reads_until;
      end
    end
  endfunction

  // The ports never show a release. A run that knows the mixer has read a buffer's last peak frees it here.
  function automatic void assume_released(logic [31:0] frame);
    for (int b = 0; b < 2; b++) begin
      if (buffer_state[b] != BUF_FREE && buffer_frame[b] == frame && release_pending[b]) begin
        release_pending[b] = 1'b0;
        buffer_state[b] = BUF_FREE;
        return;
      end
    end
    fail($sformatf("bench: frame %0d has no buffer waiting for its release", frame));
  endfunction

  function automatic bit frame_not_before(logic [31:0] frame, logic [31:0] reference);
    logic [31:0] difference;
    difference = frame - reference;
    return !difference[31];
  endfunction

  function automatic void open_peak(int index, logic [3:0] tag, logic [31:0] frame);
    peak_lost[index] = 1'b1;
    peak_case[index] = -1;
    peak_tag[index] = tag;
    peak_frame[index] = frame;
    peak_dropped_low[index] = dropped;
    peak_drops_base[index] = drops_total;
    peak_received[index] = 0;
    peak_outcome[index] = OUTCOME_OPEN;
    peak_bind_cycle[index] = clk_cycle;
    peak_may_vanish[index] = 1'b0;
    peak_vanish_epoch[index] = 0;
    peak_must_arrive[index] = 1'b0;
    peak_may_flush[index] = 1'b0;
    peak_flush_epoch[index] = 0;
    peak_no_flush[index] = 1'b0;
    peak_flush_stale[index] = 1'b0;
    peak_waiting_buffer[index] = -1;
    peak_closes_frame[index] = 1'b0;
    peak_first_cycle[index] = -1;
  endfunction

  function automatic void bind_peak(int index, int holder);
    peak_lost[index] = 1'b0;
    peak_bind_cycle[index] = clk_cycle;
    buffer_state[holder] = BUF_IN_USE;
    reads_until = clk_cycle + READ_CYCLES;
    if (peak_closes_frame[index]) begin
      queue_release(holder, clk_cycle);
      release_after[holder] = index + 1;
    end
  endfunction

  // A peak whose frame is filling waits in peak_in's input register and gets the outcome the frame reaches.
  function automatic void settle_waiting(int holder, bit full);
    for (int index = peaks_checked; index < peaks_accepted; index++) begin
      if (peak_waiting_buffer[index] == holder) begin
        peak_waiting_buffer[index] = -1;
        waiting_peak = -1;
        if (full) begin
          if (peak_case[index] < 0) fail($sformatf("bench: peak %0d has no case but binds its frame", index));
          bind_peak(index, holder);
        end else begin
          peak_dropped_low[index] = dropped;
          peak_drops_base[index] = drops_total;
        end
      end
    end
  endfunction

  function automatic void model_peak(logic [31:0] packet, int case_index, int intent);
    int index;
    int holder;
    logic [3:0] tag;
    logic [31:0] frame;
    bit last;
    index = peaks_accepted;
    tag = packet[28:25];
    last = packet[24];
    frame = resolve_frame(tag);
    holder = synced ? find_held(frame) : -1;
    if (index >= MAX_PEAKS) begin
      fail("bench: more peaks than the bench can track");
      $finish;
    end
    peaks_accepted++;
    open_peak(index, tag, frame);
    peak_case[index] = case_index;
    peak_closes_frame[index] = last;

    if (holder >= 0 && case_index >= 0 && !config_matches(case_index))
      fail($sformatf("bench: peak %0d was accepted with a configuration other than case %0d's", index, case_index));

    if (holder >= 0 && buffer_state[holder] == BUF_FILLING) begin
      peak_waiting_buffer[index] = holder;
      waiting_peak = index;
    end else if (holder >= 0) begin
      if (case_index < 0) fail($sformatf("bench: peak %0d has no case but binds frame %0d", index, frame));
      bind_peak(index, holder);
      if (intent == INTENT_LOST)
        fail($sformatf("bench: peak %0d (tag %0d) was meant to be lost, but frame %0d is held", index, tag, frame));
    end else if (intent == INTENT_BOUND) begin
      fail($sformatf("bench: peak %0d (tag %0d) was meant to bind, but frame %0d is not held", index, tag, frame));
    end

    if (synced && last && frame_not_before(frame, expected_frame)) expected_frame = frame + 32'd1;
  endfunction

  function automatic void model_frame_end(logic [31:0] packet);
    int holder;
    logic [31:0] frame;
    frame = resolve_frame(packet[28:25]);
    holder = synced ? find_held(frame) : -1;
    if (holder >= 0 && buffer_state[holder] == BUF_FILLING)
      fail($sformatf("bench: FRAME_END for frame %0d sent while that frame is still being captured", frame));
    if (holder >= 0) queue_release(holder, clk_cycle);
    if (synced && frame_not_before(frame, expected_frame)) expected_frame = frame + 32'd1;
  endfunction

  function automatic void model_packet(logic [31:0] packet, int case_index, int intent);
    if (waiting_peak >= 0)
      fail_again("packet taken while a peak waits",
                 $sformatf("packet %08h accepted while peak %0d waits for frame %0d, which is still being captured",
                           packet, waiting_peak, peak_frame[waiting_peak]));
    case (packet[31:29])
      PK_PEAK: model_peak(packet, case_index, intent);
      PK_FRAME_END: model_frame_end(packet);
      PK_THRESH: begin
        model_threshold1 = packet[11:0];
        model_threshold2 = packet[23:12];
      end
      PK_RANGE: model_range_scale = packet[15:0];
      PK_NCO: model_nco_offset = packet[11:0];
      PK_FRAME: begin
        if (clk_cycle - last_up_start_cycle < FRAME_PACKET_GUARD)
          fail("bench: FRAME packet within 16 cycles after an up chirp start");
        synced = 1'b1;
        number_before_packet = next_frame;
        frame_packet_number = {16'd0, packet[15:0]};
        next_frame = {16'd0, packet[15:0]};
        expected_frame = {16'd0, packet[15:0]};
        for (int b = 0; b < 2; b++) begin
          if (buffer_state[b] != BUF_FREE && !frame_kept(buffer_frame[b], expected_frame)) buffer_orphan[b] = 1'b1;
        end
        last_frame_packet_cycle = clk_cycle;
      end
      default: ;
    endcase
  endfunction

  function automatic void abort_frame();
    buffer_state[capture_buffer] = BUF_FREE;
    capture_state = CAPTURE_IDLE;
    settle_waiting(capture_buffer, 1'b0);
  endfunction

  // A start at the pins in the cycle after a FRAME packet's acceptance is claimed in the cycle in which
  // capture sees the packet. It takes the old number, is judged against the packet's number, and the next
  // start takes the packet's number.
  function automatic void start_frame();
    int free_buffer;
    logic [31:0] number;
    bit meets;
    meets = meeting_allowed && clk_cycle == last_frame_packet_cycle + 1;
    if (clk_cycle - last_frame_packet_cycle < FRAME_PACKET_GUARD && !meets)
      fail("bench: up chirp start within 16 cycles after a FRAME packet");
    last_up_start_cycle = clk_cycle;
    if (!synced) return;

    if (meets) begin
      meetings++;
      number = number_before_packet;
    end else begin
      number = next_frame;
      next_frame = next_frame + 32'd1;
    end
    frames_started++;
    free_buffer = -1;
    for (int b = 1; b >= 0; b--) begin
      if (buffer_state[b] == BUF_FREE) free_buffer = b;
    end

    if (free_buffer < 0) begin
      for (int b = 0; b < 2; b++) begin
        if (release_pending[b] && clk_cycle >= release_earliest[b]) fail("bench: a frame start races a buffer release");
      end
      if (dropped < DROPPED_LIMIT) dropped++;
      drops_total++;
      last_start_dropped = 1'b1;
      capture_state = CAPTURE_IDLE;
    end else begin
      last_start_dropped = 1'b0;
      buffer_state[free_buffer] = BUF_FILLING;
      buffer_frame[free_buffer] = number;
      buffer_orphan[free_buffer] = meets && !frame_kept(number, frame_packet_number);
      capture_buffer = free_buffer;
      capture_state = CAPTURE_UP;
      capture_beats = 1;
    end
  endfunction

  function automatic void model_beat(bit start, bit down);
    if (start && !down) begin
      if (capture_state != CAPTURE_IDLE) abort_frame();
      start_frame();
    end else if (start) begin
      case (capture_state)
        CAPTURE_UP: abort_frame();
        CAPTURE_DOWN: abort_frame();
        CAPTURE_WAIT_DOWN: begin
          capture_state = CAPTURE_DOWN;
          capture_beats = 1;
        end
        default: ;
      endcase
    end else if (capture_state == CAPTURE_UP) begin
      capture_beats++;
      if (capture_beats == BEATS_PER_CHIRP) capture_state = CAPTURE_WAIT_DOWN;
    end else if (capture_state == CAPTURE_DOWN) begin
      capture_beats++;
      if (capture_beats == BEATS_PER_CHIRP) begin
        buffer_state[capture_buffer] = BUF_FULL;
        capture_state = CAPTURE_IDLE;
        settle_waiting(capture_buffer, 1'b1);
      end
    end
  endfunction

  function automatic void update_releases();
    for (int b = 0; b < 2; b++) begin
      if (release_pending[b] && peaks_checked >= release_after[b]) begin
        if (release_mark[b] < 0) begin
          release_mark[b] = clk_cycle;
        end else if (clk_cycle - release_mark[b] >= RELEASE_MARGIN) begin
          release_pending[b] = 1'b0;
          buffer_state[b] = BUF_FREE;
        end
      end
    end
  endfunction

  function automatic void model_compute_reset();
    compute_resets++;
    for (int index = peaks_checked; index < peaks_accepted; index++) begin
      if (!peak_may_vanish[index]) begin
        peak_may_vanish[index] = 1'b1;
        peak_vanish_epoch[index] = compute_resets;
      end
      peak_waiting_buffer[index] = -1;
    end
    waiting_peak = -1;
    synced = 1'b0;
    capture_state = CAPTURE_IDLE;
    for (int b = 0; b < 2; b++) begin
      buffer_state[b] = BUF_FREE;
      release_pending[b] = 1'b0;
      buffer_orphan[b] = 1'b0;
    end
    reads_until = 0;
    dropped = 0;
    model_threshold1 = THRESH_RESET;
    model_threshold2 = THRESH_RESET;
    model_range_scale = RANGE_SCALE_RESET;
    model_nco_offset = 12'd0;
  endfunction

  function automatic void mark_flush();
    for (int index = peaks_checked; index < peaks_accepted; index++) begin
      if (!peak_no_flush[index] && !peak_may_flush[index]) begin
        peak_may_flush[index] = 1'b1;
        peak_flush_epoch[index] = fabric_resets;
      end
    end
  endfunction

  // Whatever the fabric could see when its side entered reset is in the FIFO and must be emptied.
  function automatic void mark_stale();
    for (int index = peaks_checked; index < peaks_accepted; index++) begin
      if (peak_may_flush[index] && (peak_must_arrive[index] || peak_received[index] > 0))
        peak_flush_stale[index] = 1'b1;
    end
  endfunction

  // expected records
  function automatic int peak_record_count(int index);
    if (peak_lost[index] || peak_case[index] < 0) return 1;
    return case_record_count(peak_case[index]);
  endfunction

  function automatic logic [63:0] expected_case_record(int index, int position);
    logic [63:0] record;
    record = case_record(peak_case[index], position);
    record[60:57] = peak_tag[index];
    return record;
  endfunction

  function automatic int dropped_high(int index);
    int high;
    high = peak_dropped_low[index] + drops_total - peak_drops_base[index];
    return high > DROPPED_LIMIT ? DROPPED_LIMIT : high;
  endfunction

  function automatic bit record_matches(int index, int position, logic [63:0] record);
    if (peak_lost[index]) begin
      return position == 0 && record[63:16] == {1'b1, REC_LOST, peak_tag[index], 41'd0}
             && int'(record[15:0]) >= peak_dropped_low[index] && int'(record[15:0]) <= dropped_high(index);
    end
    if (peak_case[index] < 0 || position >= case_record_count(peak_case[index])) return 1'b0;
    return record == expected_case_record(index, position);
  endfunction

  function automatic string describe_record(logic [63:0] record);
    return $sformatf("%016h (last %0d kind %0d tag %0d index %0d range %0d velocity %0d low %04h)",
                     record, record[63], record[62:61], record[60:57], record[56], record[55:36],
                     $signed(record[35:16]), record[15:0]);
  endfunction

  function automatic string describe_expected(int index, int position);
    if (peak_lost[index])
      return $sformatf("lost record, tag %0d, dropped count %0d to %0d", peak_tag[index],
                       peak_dropped_low[index], dropped_high(index));
    if (peak_case[index] < 0) return "no record (peak without a case)";
    return $sformatf("%s from case %0d record %0d", describe_record(expected_case_record(index, position)),
                     peak_case[index], position);
  endfunction

  function automatic void close_peak(int index, int outcome);
    peak_outcome[index] = outcome;
    peaks_checked++;
    if (outcome == OUTCOME_RECEIVED && !peak_lost[index]) begin
      computed_done[computed_count] = clk_cycle;
      computed_count++;
    end
  endfunction

  function automatic void take_record(int index);
    if (peak_received[index] == 0 && peak_may_flush[index] && fabric_resets_done >= peak_flush_epoch[index]) begin
      // written after the flush, so nothing behind it can have been flushed
      for (int later = index; later < peaks_accepted; later++) begin
        if (peak_flush_epoch[later] == peak_flush_epoch[index]) peak_may_flush[later] = 1'b0;
      end
    end
    if (peak_received[index] == 0) peak_first_cycle[index] = clk_cycle;
    peak_received[index]++;
    if (peak_received[index] == peak_record_count(index)) close_peak(index, OUTCOME_RECEIVED);
  endfunction

  // whether a record after a fabric reset can belong to a peak behind a flushed one
  function automatic bit fits_later(int index, logic [63:0] record);
    for (int later = index + 1; later < peaks_accepted; later++) begin
      if (!peak_flush_stale[later] && record_matches(later, peak_received[later], record)) return 1'b1;
      if (!peak_flush_stale[later] && !peak_may_flush[later]) return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic void check_record(logic [63:0] record);
    int index;
    bit placed;
    placed = 1'b0;
    while (!placed) begin
      index = peaks_checked;
      if (index >= peaks_accepted) begin
        fail($sformatf("record %s arrived with no peak outstanding", describe_record(record)));
        placed = 1'b1;
      end else if (peak_may_vanish[index] && peak_vanish_epoch[index] == vanished_epoch
                   && peak_received[index] == 0) begin
        // an earlier peak of this reset was withdrawn, so this one cannot have been published
        if (peak_must_arrive[index])
          fail($sformatf("peak %0d was visible to the fabric before the compute reset and was lost", index));
        close_peak(index, OUTCOME_VANISHED);
      end else if (peak_flush_stale[index] && fabric_resets_done >= peak_flush_epoch[index]) begin
        // Lost records of one tag are alike, so a match only counts against the stale peak if no later one fits.
        if (record_matches(index, peak_received[index], record) && !fits_later(index, record)) begin
          fail($sformatf("peak %0d was in the FIFO when the fabric reset began and came out after it", index));
          close_peak(index, OUTCOME_FAILED);
          placed = 1'b1;
        end else begin
          close_peak(index, OUTCOME_FLUSHED);
        end
      end else if (record_matches(index, peak_received[index], record)) begin
        take_record(index);
        placed = 1'b1;
      end else if (peak_received[index] == 0 && peak_may_vanish[index] && !peak_must_arrive[index]) begin
        vanished_epoch = peak_vanish_epoch[index];
        close_peak(index, OUTCOME_VANISHED);
      end else if (peak_may_flush[index]) begin
        close_peak(index, OUTCOME_FLUSHED);
      end else begin
        fail($sformatf("peak %0d record %0d: expected %s, seen %s", index, peak_received[index],
                       describe_expected(index, peak_received[index]), describe_record(record)));
        if (peak_received[index] > 0 && index + 1 < peaks_accepted && record_matches(index + 1, 0, record)) begin
          close_peak(index, OUTCOME_FAILED);
        end else begin
          peak_received[index]++;
          if (peak_received[index] >= peak_record_count(index)) close_peak(index, OUTCOME_FAILED);
          placed = 1'b1;
        end
      end
    end
  endfunction

  function automatic void note_presented(logic [63:0] record);
    int index;
    index = peaks_checked;
    if (index < peaks_accepted && record_matches(index, peak_received[index], record))
      peak_must_arrive[index] = 1'b1;
  endfunction

  // whole peaks at the fabric port, independent of the expected values
  bit         shape_open = 1'b0;
  logic [3:0] shape_tag = '0;
  int         last_flags = 0;

  function automatic void check_shape(logic [63:0] record);
    if (record[62:61] == 2'd3) fail($sformatf("record %s has kind 3", describe_record(record)));
    if (shape_open) begin
      if (!record[63] || !record[56] || record[62:61] != REC_DETECTION || record[60:57] != shape_tag)
        fail($sformatf("second record of a tag %0d peak missing, seen %s", shape_tag, describe_record(record)));
      shape_open = 1'b0;
    end else begin
      if (record[56])
        fail($sformatf("record %s with return index 1 does not follow its pair", describe_record(record)));
      if (!record[63]) begin
        if (record[62:61] != REC_DETECTION)
          fail($sformatf("record %s is not a detection but lacks the last flag", describe_record(record)));
        shape_open = 1'b1;
        shape_tag = record[60:57];
      end
    end
    if (record[63]) last_flags++;
  endfunction

  // drivers' hand-off to the monitors
  int offered_case = -1;
  int offered_intent = INTENT_ANY;
  int pk_accepted = 0;
  int pk_gap_percent = 0;
  int beat_gap_percent = 0;
  int ready_percent = 100;
  bit ready_manual = 1'b1;

  // reset windows as seen from each clock
  int compute_low_edges = 0;
  int compute_high_edges = 0;
  bit compute_reset_last = 1'b0;
  int fabric_clk_low_edges = 0;
  int fabric_low_edges = 0;
  int fabric_high_edges = 0;
  bit fabric_reset_last = 1'b0;

  function automatic string port_state();
    return $sformatf("pk_valid %0d pk_ready %0d det_valid %0d det_ready %0d, last record at fabric cycle %0d",
                     pk_valid, pk_ready, det_valid, det_ready, last_transfer_cycle);
  endfunction

  // compute side monitor and model
  always @(posedge clk) begin
    bit in_reset;
    clk_cycle = clk_cycle + 1;
    clk_rise_time = $realtime;

    if (bench_active && compute_reset_last && pk_ready)
      fail("pk_ready high while the compute side is in reset");

    if (!rst_n) begin
      compute_low_edges++;
      compute_high_edges = 0;
    end else if (compute_low_edges > 0) begin
      compute_high_edges++;
    end
    in_reset = compute_low_edges >= 3 && compute_high_edges < RESET_END_EDGES;
    if (rst_n && compute_low_edges > 0 && compute_high_edges >= RESET_END_EDGES) compute_low_edges = 0;
    if (in_reset && !compute_reset_last) model_compute_reset();
    compute_reset_last = in_reset;

    if (!fabric_rst_n) begin
      fabric_clk_low_edges++;
      if (fabric_clk_low_edges == 1) fabric_resets++;
      if (fabric_clk_low_edges <= 3) mark_flush();
    end else begin
      fabric_clk_low_edges = 0;
    end

    if (pk_valid && pk_ready) begin
      pk_accepted++;
      if (!in_reset) model_packet(pk_data, offered_case, offered_intent);
    end
    if (cap_valid && !in_reset) model_beat(cap_start, cap_dir);
    update_strands();
    update_releases();
    free_buffers = int'(buffer_state[0] == BUF_FREE) + int'(buffer_state[1] == BUF_FREE);

    if (peaks_checked != progress_checked || peaks_checked == peaks_accepted) begin
      progress_checked = peaks_checked;
      progress_cycle = clk_cycle;
    end else if (clk_cycle - progress_cycle > PROGRESS_LIMIT) begin
      fail({$sformatf("no record for %0d cycles with %0d peaks outstanding, ", PROGRESS_LIMIT,
                      peaks_accepted - peaks_checked), port_state()});
      finish_bench();
    end

    if (clk_cycle >= watchdog_cycles) begin
      fail({$sformatf("watchdog: test %s still running after %0d cycles, %0d of %0d peaks checked, ", test_name,
                      clk_cycle, peaks_checked, peaks_accepted), port_state()});
      $finish;
    end
  end

  // fabric side monitor and checker
  bit          hold_pending = 1'b0;
  logic [63:0] last_det_data = '0;
  bit          last_det_valid = 1'b0;
  bit          det_data_known = 1'b0;
  int          valid_rise_cycle = 0;
  int          checked_at_fabric_reset = 0;

  always @(posedge fabric_clk) begin
    bit in_reset;
    bit disturbed;
    fabric_cycle = fabric_cycle + 1;

    if (fabric_active && fabric_reset_last && det_valid)
      fail("det_valid high while the fabric side is in reset");

    if (!fabric_rst_n) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
    end else if (fabric_low_edges > 0) begin
      fabric_high_edges++;
    end
    in_reset = fabric_low_edges >= 3 && fabric_high_edges < RESET_END_EDGES;
    disturbed = !fabric_rst_n || fabric_low_edges > 0;
    if (fabric_rst_n && fabric_low_edges > 0 && fabric_high_edges >= RESET_END_EDGES) begin
      fabric_low_edges = 0;
      fabric_resets_done++;
    end

    if (fabric_active && !disturbed) begin
      if (hold_pending && !det_valid) fail("det_valid fell without a transfer");
      if (hold_pending && det_valid && det_data != last_det_data)
        fail($sformatf("det_data changed from %016h to %016h while valid and not ready", last_det_data, det_data));
      if (det_data_known && !det_valid && det_data != last_det_data)
        fail($sformatf("det_data changed from %016h to %016h with the FIFO empty", last_det_data, det_data));
    end
    hold_pending = fabric_active && !disturbed && det_valid && !det_ready;
    det_data_known = fabric_active && !disturbed && (det_data_known || det_valid);

    if (fabric_active && det_valid) begin
      if (!last_det_valid) valid_rise_cycle = clk_cycle;
      note_presented(det_data);
    end
    if (fabric_active && det_valid && det_ready) begin
      last_transfer_cycle = fabric_cycle;
      check_shape(det_data);
      check_record(det_data);
    end
    if (in_reset && !fabric_reset_last) begin
      mark_stale();
      shape_open = 1'b0;
      checked_at_fabric_reset = peaks_checked;
    end
    // A transfer in the first reset cycle still shows the state from before the reset, so judging starts
    // one edge later.
    if (bench_active && in_reset) fabric_active = 1'b1;
    fabric_reset_last = in_reset;
    last_det_valid = det_valid;
    last_det_data = det_data;
  end

  // fabric back-pressure
  always @(negedge fabric_clk) begin
    if (!ready_manual) det_ready = chance(ready_percent);
  end

  // clocks
  task automatic run_clk();
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  endtask

  task automatic run_fabric_clk();
    #(fabric_phase_ps * 1ps);
    forever begin
      #(FABRIC_PERIOD_PS / 2 * 1ps) fabric_clk = 1'b1;
      #((FABRIC_PERIOD_PS - FABRIC_PERIOD_PS / 2) * 1ps) fabric_clk = 1'b0;
    end
  endtask

  function automatic void read_options();
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 32'd0) random_state = 32'd1;
    // The fabric clock starts at a seed-dependent offset, and the period ratio is not a simple fraction.
    fabric_phase_ps = 113 + (seed * 7919) % 1663;
    case_cursor = (seed * 11) % CASE_COUNT;
  endfunction

  // waits, every scenario step starts at a falling clk edge
  // A long wait sleeps instead of waking every cycle, because the scenario process is compiled without
  // optimization. It ends on the exact edge.
  task automatic wait_cycle(int cycle);
    if (cycle - clk_cycle > 4) #(((cycle - clk_cycle - 2) * (clk_high_ps + clk_low_ps) - clk_high_ps / 2) * 1ps);
    while (clk_cycle < cycle) @(negedge clk);
  endtask

  task automatic cycles(int count);
    wait_cycle(clk_cycle + count);
  endtask

  task automatic wait_checked(int index);
    while (peaks_checked <= index) cycles(POLL_CYCLES);
  endtask

  task automatic wait_all_checked();
    while (peaks_checked < peaks_accepted) cycles(POLL_CYCLES);
  endtask

  task automatic wait_free_buffer();
    while (free_buffers == 0) cycles(POLL_CYCLES);
  endtask

  task automatic wait_start(int started);
    while (frames_started == started) @(negedge clk);
    cycles(START_SETTLE);
  endtask

  task automatic wait_frame_packet_guard();
    wait_cycle(last_up_start_cycle + FRAME_PACKET_GUARD + 4);
  endtask

  // resets
  task automatic pulse_compute_reset();
    rst_n = 1'b0;
    cycles(COMPUTE_RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic wait_compute_reset_end();
    cycles(RESET_END_EDGES);
  endtask

  // Rises at the first falling fabric edge at least four fabric periods after the fall.
  task automatic pulse_fabric_reset();
    realtime fall_time;
    fall_time = $realtime;
    fabric_rst_n = 1'b0;
    @(negedge fabric_clk);
    while ($realtime - fall_time < FABRIC_RESET_CYCLES * FABRIC_PERIOD_PS * 1ps) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
  endtask

  task automatic wait_fabric_reset_end();
    repeat (RESET_END_EDGES) @(negedge fabric_clk);
  endtask

  task automatic power_up();
    @(negedge clk);
    bench_active = 1'b1;
    rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (2 * FABRIC_RESET_CYCLES) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_END_EDGES + 1) @(negedge fabric_clk);
    ready_manual = 1'b0;
    @(negedge clk);
  endtask

  // packets
  function automatic logic [31:0] with_junk(logic [31:0] packet);
    logic [31:0] unlisted;
    case (packet[31:29])
      PK_PEAK: unlisted = 32'h00F0_0000;
      PK_FRAME_END: unlisted = 32'h01FF_FFFF;
      PK_THRESH: unlisted = 32'h1F00_0000;
      PK_RANGE: unlisted = 32'h1FFF_0000;
      PK_NCO: unlisted = 32'h1FFF_F000;
      PK_FRAME: unlisted = 32'h1FFF_0000;
      default: unlisted = 32'h1FFF_FFFF;
    endcase
    return (packet & ~unlisted) | (random_word() & unlisted);
  endfunction

  function automatic logic [31:0] peak_packet(int index, logic [31:0] frame, bit last);
    logic [31:0] bin_fields;
    bin_fields = case_line(index, 1);
    return with_junk({PK_PEAK, frame[3:0], last, 4'd0, bin_fields[19:0]});
  endfunction

  function automatic logic [31:0] lost_packet(logic [3:0] tag, bit last);
    logic [31:0] bin_fields;
    bin_fields = random_word();
    return with_junk({PK_PEAK, tag, last, 4'd0, bin_fields[19:0]});
  endfunction

  task automatic send_packet(logic [31:0] packet, int case_index, int intent);
    int target;
    while (chance(pk_gap_percent)) @(negedge clk);
    pk_valid = 1'b1;
    pk_data = packet;
    offered_case = case_index;
    offered_intent = intent;
    target = pk_accepted + 1;
    @(negedge clk);
    while (pk_accepted < target) @(negedge clk);
    pk_valid = 1'b0;
    pk_data = random_word();
    offered_case = -1;
    offered_intent = INTENT_ANY;
  endtask

  task automatic send_case_config(int index);
    send_packet(with_junk(case_line(index, 2)), -1, INTENT_ANY);
    send_packet(with_junk(case_line(index, 3)), -1, INTENT_ANY);
    send_packet(with_junk(case_line(index, 4)), -1, INTENT_ANY);
  endtask

  task automatic send_case_peak(int index, logic [31:0] frame, bit last);
    send_case_config(index);
    send_packet(peak_packet(index, frame, last), index, INTENT_BOUND);
  endtask

  task automatic send_lost_peak(logic [3:0] tag, bit last);
    send_packet(lost_packet(tag, last), -1, INTENT_LOST);
  endtask

  task automatic send_frame_end(logic [3:0] tag);
    send_packet(with_junk({PK_FRAME_END, tag, 25'd0}), -1, INTENT_ANY);
  endtask

  task automatic send_reserved();
    logic [31:0] payload;
    payload = random_word();
    send_packet({payload[31] ? 3'd7 : 3'd6, payload[28:0]}, -1, INTENT_ANY);
  endtask

  // configuration that no later case uses unchanged
  task automatic send_noise_config();
    logic [31:0] payload;
    payload = random_word();
    send_packet(with_junk({PK_THRESH, 5'd0, payload[23:0]}), -1, INTENT_ANY);
    payload = random_word();
    send_packet(with_junk({PK_RANGE, 13'd0, payload[15:0]}), -1, INTENT_ANY);
    payload = random_word();
    send_packet(with_junk({PK_NCO, 17'd0, payload[11:0]}), -1, INTENT_ANY);
  endtask

  task automatic synchronize(logic [15:0] number);
    wait_frame_packet_guard();
    send_packet(with_junk({PK_FRAME, 13'd0, number}), -1, INTENT_ANY);
    cycles(FRAME_PACKET_GUARD + 4);
  endtask

  // capture
  task automatic send_beat(bit start, bit down, logic [63:0] data);
    logic [31:0] noise;
    while (chance(beat_gap_percent)) begin
      noise = random_word();
      cap_valid = 1'b0;
      cap_start = 1'b0;
      cap_dir = noise[0];
      cap_data = {random_word(), noise};
      @(negedge clk);
    end
    noise = random_word();
    cap_valid = 1'b1;
    cap_start = start;
    cap_dir = start ? down : noise[0];
    cap_data = data;
    @(negedge clk);
    cap_valid = 1'b0;
    cap_start = 1'b0;
  endtask

  function automatic logic [63:0] shifted_beat(logic [63:0] beat, int shift);
    logic [63:0] shifted;
    for (int lane = 0; lane < 4; lane++) shifted[16 * lane +: 16] = $signed(beat[16 * lane +: 16]) >>> shift;
    return shifted;
  endfunction

  // Beats past the 512th carry random data, which the design must ignore.
  task automatic send_chirp(int content, bit down, int beats, int shift = 0);
    logic [63:0] data;
    for (int beat = 0; beat < beats; beat++) begin
      if (beat < BEATS_PER_CHIRP)
        data = shifted_beat(frame_beat[content * FRAME_BEATS + (down ? BEATS_PER_CHIRP : 0) + beat], shift);
      else data = {random_word(), random_word()};
      send_beat(beat == 0, down, data);
    end
  endtask

  task automatic send_frame(int content, int shift = 0);
    send_chirp(content, 1'b0, BEATS_PER_CHIRP, shift);
    cycles(1 + random_below(4));
    send_chirp(content, 1'b1, BEATS_PER_CHIRP, shift);
  endtask

  // one frame and its peaks, the peaks offered while the frame is still being captured
  task automatic frame_with_peaks(int content, int count, int first_case, int second_case,
                                  output logic [31:0] number);
    int started;
    logic [31:0] frame;
    started = frames_started;
    frame = next_frame;
    number = frame;
    if (!synced) fail("bench: frame_with_peaks while unsynchronized");
    fork
      send_frame(content);
      begin
        wait_start(started);
        send_case_peak(first_case, frame, count == 1);
        if (count > 1) send_case_peak(second_case, frame, 1'b1);
      end
    join
  endtask

  // tag of the FIFO fillers, which the marker avoids
  int filler_tag = -1;

  // A lost peak for a past frame that no buffer holds. Its record settles every peak before it.
  task automatic send_marker(output int index);
    logic [3:0] tag;
    tag = expected_frame[3:0] - 4'd5;
    while ((synced && find_held(resolve_frame(tag)) >= 0) || int'(tag) == filler_tag) tag = tag - 4'd1;
    index = peaks_accepted;
    send_packet(lost_packet(tag, 1'b0), -1, INTENT_LOST);
  endtask

  task automatic drain();
    int marker;
    send_marker(marker);
    wait_checked(marker);
    wait_all_checked();
  endtask

  // checks at the end of a run
  task automatic settle_at_end();
    for (int index = peaks_checked; index < peaks_accepted; index++) begin
      if (peak_received[index] == 0 && peak_may_vanish[index] && !peak_must_arrive[index])
        close_peak(index, OUTCOME_VANISHED);
      else if (peak_may_flush[index])
        close_peak(index, OUTCOME_FLUSHED);
      else begin
        fail_again("peak incomplete at the end",
                   $sformatf("peak %0d (tag %0d, %s) got %0d of %0d records", index, peak_tag[index],
                             peak_lost[index] ? "lost" : $sformatf("case %0d", peak_case[index]),
                             peak_received[index], peak_record_count(index)));
        close_peak(index, OUTCOME_FAILED);
      end
    end
  endtask

  task automatic finish_bench();
    settle_at_end();
    $display("%0d peaks accepted, %0d records with the last flag, %0d clk cycles", peaks_accepted, last_flags,
             clk_cycle);
    foreach (repeats[kind]) begin
      if (repeats[kind] > 3) $display("BENCH FAIL: '%s' %0d times", kind, repeats[kind]);
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Sustained stream, one or two peaks a frame, each frame captured as soon as a buffer is free.
  localparam int WORKLOAD_FRAMES = 4;

  task automatic test_workload();
    logic [31:0] number;
    int first_case;
    int second_case;
    int cycles_per_detection;
    watchdog_cycles = clk_cycle + lane_scaled(200000);
    power_up();
    synchronize(16'(random_word()));

    for (int frame = 0; frame < WORKLOAD_FRAMES; frame++) begin
      first_case = pick_case(-1);
      second_case = frame == 1 ? pick_case(case_content(first_case)) : first_case;
      wait_free_buffer();
      frame_with_peaks(case_content(first_case), frame == 1 ? 2 : 1, first_case, second_case, number);
    end
    wait_all_checked();

    if (computed_count < 3) begin
      fail($sformatf("only %0d computed peaks arrived, too few to measure", computed_count));
    end else begin
      cycles_per_detection = (computed_done[computed_count - 1] - computed_done[0]) / (computed_count - 1);
      $display("FIGURE cycles_per_detection %0d", cycles_per_detection);
    end
    $display("FIGURE lanes %0d", LANES);
  endtask

  // One peak for each pair of model orders that gives an empty record, each record compared whole.
  task automatic test_empty_orders();
    logic [31:0] number;
    int index;
    watchdog_cycles = clk_cycle + lane_scaled(200000);
    power_up();
    synchronize(16'(random_word()));

    for (int order_pair = 0; order_pair < EMPTY_CASE_COUNT; order_pair++) begin
      index = EMPTY_CASE + order_pair;
      wait_free_buffer();
      frame_with_peaks(case_content(index), 1, index, index, number);
      note($sformatf("peak %0d, frame %0d: empty record for up order %0d and down order %0d", peaks_accepted - 1,
                     number, EMPTY_ORDERS[order_pair][3:2], EMPTY_ORDERS[order_pair][1:0]));
    end
    wait_all_checked();

    if (computed_count != EMPTY_CASE_COUNT)
      fail($sformatf("%0d of %0d empty records arrived equal to their cases", computed_count, EMPTY_CASE_COUNT));
  endtask

  // A compute reset in mid-frame, several peaks a frame, and a frame dropped with both buffers busy
  task automatic test_frames();
    logic [31:0] number;
    logic [31:0] first;
    int started;
    int content;
    int first_case;
    int second_case;
    int last_case;
    watchdog_cycles = clk_cycle + lane_scaled(110000);
    power_up();
    synchronize(16'(random_word()));

    // traffic in flight, then rst_n in the middle of the next frame's up chirp
    first_case = pick_case(-1);
    frame_with_peaks(case_content(first_case), 1, first_case, first_case, number);
    started = frames_started;
    fork
      send_frame(random_below(FRAME_COUNT));
      begin
        wait_start(started);
        send_lost_peak(next_frame[3:0] - 4'd1, 1'b1);
      end
      begin
        wait_start(started);
        cycles(150 + random_below(200));
        pulse_compute_reset();
      end
    join
    drain();

    // numbering across a tag wrap: A, B held, C dropped, D bound after the drop
    first = {16'd0, 12'hFFF, 4'd14 + 4'(random_below(2))};
    synchronize(first[15:0]);
    first_case = pick_case(-1);
    content = case_content(first_case);
    second_case = pick_case(content);
    started = frames_started;
    fork
      send_frame(content);
      begin
        wait_start(started);
        send_case_peak(first_case, first, 1'b0);
      end
    join
    send_frame(random_below(FRAME_COUNT));
    if (buffer_state[0] == BUF_FREE || buffer_state[1] == BUF_FREE || release_pending[0] || release_pending[1])
      fail("bench: both buffers should be busy before the dropped frame");
    cycles(20);
    send_frame(random_below(FRAME_COUNT));
    if (!last_start_dropped) fail("bench: the third frame was meant to be dropped");

    send_case_peak(second_case, first, 1'b1);
    send_frame_end(first[3:0] + 4'd1);
    send_lost_peak(first[3:0] + 4'd2, 1'b0);
    send_lost_peak(first[3:0] + 4'd2, 1'b1);

    last_case = pick_case(-1);
    wait_free_buffer();
    frame_with_peaks(case_content(last_case), 1, last_case, last_case, number);
    if (number != first + 32'd3) fail("bench: frame after the drop is misnumbered in the model");
    wait_all_checked();
  endtask

  // Capture errors, while the first frame stays held so that every error frame uses the other buffer.
  task automatic test_capture_errors();
    logic [31:0] held;
    logic [31:0] long_frame;
    int held_case;
    int long_case;
    int content;
    int started;
    watchdog_cycles = clk_cycle + lane_scaled(80000);
    beat_gap_percent = 2;
    power_up();
    synchronize(16'(random_word()));

    held_case = pick_case(-1);
    held = next_frame;
    send_frame(case_content(held_case));
    content = random_below(FRAME_COUNT);

    // short up chirp ended by a down start, with its peak offered while the frame fills
    started = frames_started;
    fork
      begin
        send_chirp(content, 1'b0, 300);
        send_chirp(content, 1'b1, BEATS_PER_CHIRP);
      end
      begin
        wait_start(started);
        send_lost_peak(held[3:0] + 4'd1, 1'b1);
      end
    join

    // short down chirp, ended by the next up start in mid-chirp
    send_chirp(content, 1'b0, BEATS_PER_CHIRP);
    send_chirp(content, 1'b1, 200);
    send_chirp(content, 1'b0, 100);

    // full up chirp, down chirp restarted in mid-chirp, then a down chirp with no up chirp
    send_chirp(content, 1'b0, BEATS_PER_CHIRP);
    send_chirp(content, 1'b1, 300);
    send_chirp(content, 1'b1, BEATS_PER_CHIRP);
    cycles(10);
    send_chirp(content, 1'b1, BEATS_PER_CHIRP);
    cycles(10);
    send_lost_peak(held[3:0] + 4'd2, 1'b1);
    send_lost_peak(held[3:0] + 4'd3, 1'b1);
    send_lost_peak(held[3:0] + 4'd4, 1'b1);

    // long chirps on a good frame
    long_case = pick_case(-1);
    long_frame = next_frame;
    if (long_frame != held + 32'd5) fail("bench: error frames misnumbered in the model");
    send_chirp(case_content(long_case), 1'b0, BEATS_PER_CHIRP + 88);
    send_chirp(case_content(long_case), 1'b1, BEATS_PER_CHIRP + 48);
    cycles(10);

    // the held frame is older than the expected one and must still bind
    send_case_peak(held_case, held, 1'b1);
    send_case_peak(long_case, long_frame, 1'b1);
    wait_all_checked();
  endtask

  // Random and long fabric stalls, full queues, and a record that waits while the tag wraps.
  task automatic test_backpressure();
    logic [31:0] first;
    logic [31:0] waiting;
    logic [31:0] wrapped;
    int first_case;
    int second_case;
    int wrap_case;
    int queue_case;
    int started;
    int accepted_before;
    int run_peaks;
    logic [3:0] run_tag;
    watchdog_cycles = clk_cycle + lane_scaled(110000);
    power_up();
    synchronize(16'(random_word()));
    pk_gap_percent = 30;
    beat_gap_percent = 5;
    ready_percent = 50;

    // two peaks of one frame with lost peaks between them
    first = next_frame;
    first_case = pick_case(-1);
    second_case = pick_case(case_content(first_case));
    started = frames_started;
    fork
      send_frame(case_content(first_case));
      begin
        wait_start(started);
        send_case_peak(first_case, first, 1'b0);
        send_lost_peak(first[3:0] - 4'd3, 1'b0);
        send_case_peak(second_case, first, 1'b1);
        send_lost_peak(first[3:0] - 4'd3, 1'b0);
      end
      begin
        while (peaks_checked < 4) begin
          ready_percent = chance(30) ? 0 : 20 + random_below(80);
          cycles(50 + random_below(400));
        end
      end
    join
    wait_all_checked();

    // fabric stalled: the FIFO and the order queue fill, then pk_ready falls
    // Lost peaks of two alternating tags take an order entry each.
    ready_percent = 0;
    pk_gap_percent = 10;
    cycles(20);
    accepted_before = pk_accepted;
    waiting = first + 32'd1;
    fork
      begin
        for (int filler = 0; filler < FIFO_RECORDS + ORDER_ENTRIES; filler++)
          send_lost_peak(first[3:0] - (filler % 2 == 0 ? 4'd2 : 4'd3), 1'b0);
        send_lost_peak(waiting[3:0], 1'b1);
      end
      begin
        cycles(3 * (FIFO_RECORDS + ORDER_ENTRIES) + 400);
        if (pk_accepted != accepted_before + FIFO_RECORDS + ORDER_ENTRIES)
          fail($sformatf("with the fabric stalled the port took %0d peaks, expected %0d",
                         pk_accepted - accepted_before, FIFO_RECORDS + ORDER_ENTRIES));

        // sixteen frames start while that record waits, the last one with its tag
        for (int frame = 0; frame < 16; frame++) send_chirp(random_below(FRAME_COUNT), 1'b0, 2);
        wrap_case = pick_case(-1);
        wrapped = next_frame;
        if (wrapped[3:0] != waiting[3:0]) fail("bench: wrap frame has the wrong tag");
        send_frame(case_content(wrap_case));
        cycles(20);
        ready_percent = 70;
      end
    join
    pk_gap_percent = 0;
    send_lost_peak(waiting[3:0] + 4'd8, 1'b1);
    send_lost_peak(waiting[3:0] + 4'd15, 1'b1);
    send_case_peak(wrap_case, wrapped, 1'b1);
    wait_all_checked();

    // A run of lost peaks of one tag shares one order entry of up to 256 records, so with the fabric
    // stalled the port takes a full entry's run and one more peak in the last free entry.
    ready_percent = 0;
    cycles(20);
    accepted_before = pk_accepted;
    run_tag = expected_frame[3:0] - 4'd4;
    run_peaks = FIFO_RECORDS + ORDER_ENTRIES - 2 + ORDER_RUN_RECORDS + 1;
    fork
      begin
        for (int filler = 0; filler < FIFO_RECORDS + ORDER_ENTRIES - 2; filler++)
          send_lost_peak(expected_frame[3:0] - (filler % 2 == 0 ? 4'd2 : 4'd3), 1'b0);
        repeat (ORDER_RUN_RECORDS + 1) send_lost_peak(run_tag, 1'b0);
        send_lost_peak(expected_frame[3:0] - 4'd2, 1'b0);
      end
      begin
        cycles(2 * run_peaks + 400);
        if (pk_accepted != accepted_before + run_peaks)
          fail($sformatf("with the fabric stalled and %0d lost peaks of tag %0d the port took %0d peaks, expected %0d",
                         ORDER_RUN_RECORDS + 1, run_tag, pk_accepted - accepted_before, run_peaks));
        ready_percent = 100;
      end
    join
    wait_all_checked();

    // peak queue full behind a busy mixer, then cleared by a compute reset
    ready_percent = 100;
    queue_case = pick_case(-1);
    first = next_frame;
    started = frames_started;
    fork
      send_frame(case_content(queue_case));
      begin
        wait_start(started);
        send_case_config(queue_case);
        send_packet(peak_packet(queue_case, first, 1'b0), queue_case, INTENT_BOUND);
      end
    join
    accepted_before = pk_accepted;
    fork
      begin
        for (int peak = 0; peak < 7; peak++)
          send_packet(peak_packet(queue_case, first, 1'b0), queue_case, INTENT_ANY);
      end
      begin
        cycles(400);
        if (pk_accepted - accepted_before < 3 || pk_accepted - accepted_before > 5)
          fail($sformatf("with the mixer busy the port took %0d more bound peaks, expected the 4-entry queue to fill",
                         pk_accepted - accepted_before));
        pulse_compute_reset();
      end
    join
    drain();
  endtask

  // Configuration snapshots, reserved packet types, FRAME packets and thresholds at the decision edge.
  task automatic test_config();
    logic [31:0] number;
    logic [31:0] jumped;
    logic [31:0] weak_frame;
    int first_case;
    int second_case;
    int third_case;
    int started;
    watchdog_cycles = clk_cycle + lane_scaled(120000);
    power_up();
    send_reserved();
    send_reserved();
    synchronize(16'(random_word()));

    // first peak with reserved packets between its configuration and the peak
    first_case = pick_case(-1);
    number = next_frame;
    started = frames_started;
    fork
      send_frame(case_content(first_case));
      begin
        wait_start(started);
        send_case_config(first_case);
        send_reserved();
        send_packet({3'd6, 5'd0, 24'hFFF_FFF}, -1, INTENT_ANY);
        send_packet({3'd7, 13'd0, 16'hFFFF}, -1, INTENT_ANY);
        send_packet(peak_packet(first_case, number, 1'b1), first_case, INTENT_BOUND);
        send_noise_config();
      end
    join

    // a FRAME packet renumbers, and a second one during the next frame applies to the frame after it
    jumped = {16'd0, number[15:0] + 16'd1000 + 16'(random_below(1000))};
    synchronize(jumped[15:0]);
    second_case = pick_case(-1);
    started = frames_started;
    fork
      send_frame(case_content(second_case));
      begin
        wait_start(started);
        cycles(BEATS_PER_CHIRP + 40);
        send_packet(with_junk({PK_FRAME, 13'd0, jumped[15:0] + 16'd5}), -1, INTENT_ANY);
        send_noise_config();
        send_case_peak(second_case, jumped, 1'b1);
        send_noise_config();
      end
    join

    third_case = pick_case(-1);
    wait_free_buffer();
    frame_with_peaks(case_content(third_case), 1, third_case, third_case, number);
    if (number != jumped + 32'd5) fail("bench: FRAME packet not applied in the model");

    // weak frame, with T1 and T2 just below its up chirp's eigenvalue ratios
    wait_free_buffer();
    weak_frame = next_frame;
    started = frames_started;
    fork
      send_frame(case_content(WEAK_CASE), WEAK_SHIFT);
      begin
        wait_start(started);
        send_case_peak(WEAK_CASE, weak_frame, 1'b1);
      end
    join
    send_noise_config();
    send_reserved();
    wait_all_checked();
  endtask

  // Each reset alone and both together, at random points of random traffic.
  task automatic test_resets();
    logic [31:0] number;
    int first_case;
    int second_case;
    int third_case;
    int fourth_case;
    int offer_cycle;
    int index;
    int started;
    watchdog_cycles = clk_cycle + lane_scaled(110000);
    power_up();
    synchronize(16'(random_word()));
    ready_percent = 40 + random_below(60);
    pk_gap_percent = random_below(40);
    beat_gap_percent = random_below(8);

    // random traffic, then the compute reset alone
    first_case = pick_case(-1);
    number = next_frame;
    repeat (random_below(3)) send_lost_peak(number[3:0] - 4'd3, 1'b0);
    frame_with_peaks(case_content(first_case), 1, first_case, first_case, number);
    repeat (random_below(3)) send_lost_peak(number[3:0] - 4'd3, 1'b0);
    cycles(500 + random_below(12000));
    pulse_compute_reset();
    wait_compute_reset_end();
    offer_cycle = clk_cycle;
    pk_gap_percent = 0;
    send_lost_peak(4'(random_below(16)), 1'b1);
    if (clk_cycle - offer_cycle > 64)
      fail($sformatf("a packet offered after the compute reset waited %0d cycles", clk_cycle - offer_cycle));

    // unsynchronized: a whole frame and its peak give a lost record
    started = frames_started;
    send_frame(random_below(FRAME_COUNT));
    if (frames_started != started) fail("bench: frame started while unsynchronized");
    send_lost_peak(4'(random_below(16)), 1'b1);
    wait_all_checked();

    // the fabric reset alone, with records waiting in the FIFO and a peak being computed
    synchronize(16'(random_word()));
    ready_percent = 0;
    repeat (2 + random_below(3)) send_lost_peak(next_frame[3:0] - 4'd2, 1'b0);
    second_case = pick_case(-1);
    frame_with_peaks(case_content(second_case), 1, second_case, second_case, number);
    index = peaks_accepted - 1;
    peak_no_flush[index] = 1'b1;
    cycles(200 + random_below(4000));
    pulse_fabric_reset();
    wait_fabric_reset_end();
    ready_manual = 1'b1;
    det_ready = 1'b1;
    ready_percent = 100;
    @(negedge clk);
    send_lost_peak(number[3:0] - 4'd1, 1'b0);
    ready_manual = 1'b0;
    wait_all_checked();

    // both resets together
    ready_percent = 0;
    third_case = pick_case(-1);
    send_lost_peak(next_frame[3:0] - 4'd2, 1'b0);
    frame_with_peaks(case_content(third_case), 1, third_case, third_case, number);
    send_lost_peak(number[3:0] - 4'd2, 1'b0);
    cycles(100 + random_below(4000));
    fork
      pulse_compute_reset();
      pulse_fabric_reset();
    join_none
    cycles(COMPUTE_RESET_CYCLES);
    wait_compute_reset_end();
    // Both resets leave nothing behind, so every earlier peak is closed now and any of its records fails.
    index = peaks_accepted;
    while (peaks_checked < index) close_peak(peaks_checked, OUTCOME_VANISHED);
    offer_cycle = clk_cycle;
    send_lost_peak(4'(random_below(16)), 1'b1);
    if (clk_cycle - offer_cycle > 64)
      fail($sformatf("a packet offered after both resets waited %0d cycles", clk_cycle - offer_cycle));
    while (!fabric_rst_n) @(negedge clk);
    wait_fabric_reset_end();
    ready_manual = 1'b1;
    det_ready = 1'b1;
    ready_percent = 100;
    @(negedge clk);
    ready_manual = 1'b0;
    wait_all_checked();

    // after the reset the configuration is back at its reset values
    synchronize(16'(random_word()));
    fourth_case = -1;
    for (int step = 0; step < CASE_COUNT && fourth_case < 0; step++) begin
      third_case = pick_case(-1);
      if (case_has_reset_config(third_case)) fourth_case = third_case;
    end
    if (fourth_case < 0) begin
      fail("no case in peaks.hex with the reset configuration");
      return;
    end
    number = next_frame;
    started = frames_started;
    fork
      send_frame(case_content(fourth_case));
      begin
        wait_start(started);
        send_packet(peak_packet(fourth_case, number, 1'b1), fourth_case, INTENT_BOUND);
      end
    join
    wait_all_checked();
  endtask

  // Each reset at its minimum length across the write of a two-record peak, with the FIFO empty and with
  // all but one of its places taken by published lost records. An offset counts clk cycles from the
  // reference to the pin's fall. With the FIFO empty the reference is the cycle in which the undisturbed
  // peak's first record became visible, and with it full the cycle in which the fabric frees the place
  // that the second record waits for.
  localparam int COMPUTE_EMPTY_FIRST = -12;
  localparam int COMPUTE_EMPTY_POINTS = 4;
  localparam int FABRIC_EMPTY_FIRST = -11;
  localparam int FABRIC_EMPTY_POINTS = 8;
  localparam int FULL_FIRST = 1;
  localparam int FULL_POINTS = 4;
  localparam int FULL_RELEASE_DELAY = 100;

  int pair_case = -1;
  int pair_latency = 0;
  string reset_choice = "both";

  task automatic offer_pair(output int index);
    logic [31:0] number;
    if (!synced) synchronize(16'(random_word()));
    wait_free_buffer();
    frame_with_peaks(case_content(pair_case), 1, pair_case, pair_case, number);
    index = peaks_accepted - 1;
    while (waiting_peak >= 0) @(negedge clk);
  endtask

  task automatic fill_fifo();
    logic [3:0] tag;
    int first_filler;
    ready_manual = 1'b1;
    det_ready = 1'b0;
    tag = expected_frame[3:0] - 4'd4;
    filler_tag = int'(tag);
    first_filler = peaks_accepted;
    for (int filler = 0; filler < FIFO_RECORDS - 1; filler++) send_lost_peak(tag, 1'b0);
    cycles(200);
    // published, so a compute reset keeps them and a fabric reset empties them
    for (int index = first_filler; index < peaks_accepted; index++) peak_must_arrive[index] = 1'b1;
  endtask

  task automatic release_one_record();
    @(negedge fabric_clk);
    det_ready = 1'b1;
    @(negedge fabric_clk);
    det_ready = 1'b0;
  endtask

  function automatic string outcome_name(int index);
    case (peak_outcome[index])
      OUTCOME_RECEIVED: return "arrived whole";
      OUTCOME_VANISHED: return "withdrawn";
      OUTCOME_FLUSHED: return "dropped";
      default: return "failed";
    endcase
  endfunction

  task automatic calibrate_pair();
    int index;
    pair_case = pick_case_with(2);
    if (pair_case < 0) begin
      fail("no two-record case in peaks.hex");
      finish_bench();
    end
    offer_pair(index);
    wait_checked(index);
    pair_latency = valid_rise_cycle - peak_bind_cycle[index];
    note($sformatf("case %0d: first record visible %0d cycles after the peak was bound", pair_case, pair_latency));
  endtask

  task automatic sweep_point(bit fabric, bit full, int offset);
    int index;
    int marker;
    int reference;
    if (full) fill_fifo();
    offer_pair(index);
    reference = peak_bind_cycle[index] + pair_latency + (full ? FULL_RELEASE_DELAY : 0);
    fork
      begin
        if (full) begin
          wait_cycle(reference);
          release_one_record();
        end
      end
      begin
        wait_cycle(reference + offset);
        if (fabric) pulse_fabric_reset();
        else pulse_compute_reset();
      end
    join
    if (fabric) wait_fabric_reset_end();
    @(negedge clk);
    if (!fabric) wait_compute_reset_end();
    ready_manual = 1'b0;
    send_marker(marker);
    wait_checked(marker);
    filler_tag = -1;
    note($sformatf("%s, FIFO %s, fall at %0d: peak %s", fabric ? "fabric_rst_n" : "rst_n", full ? "full" : "empty",
                   offset, outcome_name(index)));
  endtask

  task automatic test_fifo_reset();
    int index;
    bit compute;
    bit fabric;
    void'($value$plusargs("reset=%s", reset_choice));
    compute = reset_choice != "fabric";
    fabric = reset_choice != "compute";
    watchdog_cycles = clk_cycle + lane_scaled(60000 + (compute ? 9 : 0) * 25000 + (fabric ? 14 : 0) * 25000);
    power_up();
    synchronize(16'(random_word()));
    ready_percent = 100;
    calibrate_pair();

    if (compute) begin
      for (int point = 0; point < COMPUTE_EMPTY_POINTS; point++) sweep_point(1'b0, 1'b0, COMPUTE_EMPTY_FIRST + point);
      for (int point = 0; point < FULL_POINTS; point++) sweep_point(1'b0, 1'b1, FULL_FIRST + point);
    end

    if (fabric) begin
      // a peak still being computed waits out the fabric reset and arrives whole
      offer_pair(index);
      peak_no_flush[index] = 1'b1;
      wait_cycle(peak_bind_cycle[index] + pair_latency / 2);
      pulse_fabric_reset();
      wait_fabric_reset_end();
      @(negedge clk);
      wait_checked(index);
      for (int point = 0; point < FABRIC_EMPTY_POINTS; point++) sweep_point(1'b1, 1'b0, FABRIC_EMPTY_FIRST + point);
      for (int point = 0; point < FULL_POINTS; point++) sweep_point(1'b1, 1'b1, FULL_FIRST + point);
    end
  endtask

  // Exactly four fabric periods. The pulse is timed rather than counted in edges, so its fall must keep
  // clear of fabric_clk edges, which align_fabric_phase arranges.
  task automatic pulse_fabric_reset_minimum();
    fabric_rst_n = 1'b0;
    #(FABRIC_RESET_CYCLES * FABRIC_PERIOD_PS * 1ps);
    fabric_rst_n = 1'b1;
  endtask

  // fabric edge placement against clk
  localparam int EARLY_PHASE_PS = 300;
  localparam int LATE_PHASE_PS = 770;
  localparam int PHASE_WINDOW_PS = 100;

  // The fabric edges slip 6 ps a period against clk, so a window comes round every 157 fabric periods.
  // The two windows are half a clk cycle apart, which puts the fabric edges of the step that follows in
  // alternate clk cycles.
  task automatic align_fabric_phase(int from_ps);
    realtime phase;
    do begin
      @(posedge fabric_clk);
      phase = $realtime - clk_rise_time;
    end while (phase < from_ps * 1ps || phase >= (from_ps + PHASE_WINDOW_PS) * 1ps);
    @(negedge clk);
  endtask

  // a detection, so that the range scale and both thresholds show in its records
  function automatic int reset_config_case(int avoid_content = -1);
    int index;
    logic [63:0] record;
    for (int step = 0; step < CASE_COUNT; step++) begin
      index = pick_case(-1);
      record = case_record(index, 0);
      if (case_has_reset_config(index) && record[62:61] == REC_DETECTION && case_content(index) != avoid_content)
        return index;
    end
    return -1;
  endfunction

  // Minimum-length resets from a random start (+verilator+rand+reset+2), rst_n and then fabric_rst_n or
  // both together, with a packet waiting at the port through each. A peak with the reset configuration
  // follows.
  task automatic test_reset_start();
    string order;
    logic [15:0] number;
    logic [31:0] frame;
    int lost;
    int peak_case;
    int started;
    int rise_cycle;
    order = "together";
    void'($value$plusargs("start=%s", order));
    watchdog_cycles = clk_cycle + lane_scaled(60000);
    number = 16'(random_word());
    lost = 0;

    align_fabric_phase(EARLY_PHASE_PS);
    bench_active = 1'b1;
    if (order == "apart") begin
      fork
        begin
          pulse_compute_reset();
          rise_cycle = clk_cycle;
        end
        begin
          cycles(3);
          send_packet(with_junk({PK_FRAME, 13'd0, number}), -1, INTENT_ANY);
          note($sformatf("FRAME taken %0d cycles after rst_n rose", clk_cycle - rise_cycle));
        end
      join
      cycles(FRAME_PACKET_GUARD);
      align_fabric_phase(EARLY_PHASE_PS);
      ready_manual = 1'b0;
      fork
        pulse_fabric_reset_minimum();
        begin
          cycles(4);
          lost = peaks_accepted;
          send_lost_peak(number[3:0] - 4'd3, 1'b1);
        end
      join
    end else if (order == "together") begin
      ready_manual = 1'b0;
      fork
        pulse_fabric_reset_minimum();
        begin
          pulse_compute_reset();
          rise_cycle = clk_cycle;
        end
        begin
          cycles(3);
          send_packet(with_junk({PK_FRAME, 13'd0, number}), -1, INTENT_ANY);
          note($sformatf("FRAME taken %0d cycles after rst_n rose", clk_cycle - rise_cycle));
          lost = peaks_accepted;
          send_lost_peak(number[3:0] - 4'd3, 1'b1);
        end
      join
    end else begin
      fail({"unknown start order ", order});
      return;
    end
    wait_checked(lost);
    if (!synced) fail("bench: the FRAME packet was not modelled");

    peak_case = reset_config_case();
    if (peak_case < 0) begin
      fail("no detection case in peaks.hex with the reset configuration");
      return;
    end
    cycles(FRAME_PACKET_GUARD);
    frame = next_frame;
    started = frames_started;
    fork
      send_frame(case_content(peak_case));
      begin
        wait_start(started);
        send_packet(peak_packet(peak_case, frame, 1'b1), peak_case, INTENT_BOUND);
      end
    join
    wait_all_checked();
  endtask

  // Each reset falls in every clk cycle of one lost record's trip from pk_data to det_data, while a second
  // peak waits at the port. The block stays unsynchronized, so every peak is lost and needs no computing.
  localparam int TRIP_MARGIN = 2;

  // what became of the swept record
  localparam int TRIP_WITHDRAWN = 0;
  localparam int TRIP_KEPT = 1;
  localparam int TRIP_WAITED = 2;
  localparam int TRIP_DROPPED = 3;
  localparam int TRIP_TAKEN = 4;
  localparam int TRIP_FAILED = 5;

  int trip_cycles = 0;

  function automatic string trip_name(int trip);
    case (trip)
      TRIP_WITHDRAWN: return "withdrawn";
      TRIP_KEPT: return "kept";
      TRIP_WAITED: return "written after the reset";
      TRIP_DROPPED: return "dropped";
      TRIP_TAKEN: return "taken before the reset";
      default: return "failed";
    endcase
  endfunction

  // The outcomes must come in this order as the fall moves later, each at most once.
  function automatic int trip_rank(bit fabric, int trip);
    if (!fabric && trip == TRIP_WITHDRAWN) return 0;
    if (!fabric && trip == TRIP_KEPT) return 1;
    if (fabric && trip == TRIP_WAITED) return 0;
    if (fabric && trip == TRIP_DROPPED) return 1;
    if (fabric && trip == TRIP_TAKEN) return 2;
    return -1;
  endfunction

  function automatic int trip_of(bit fabric, int index);
    case (peak_outcome[index])
      OUTCOME_VANISHED: return TRIP_WITHDRAWN;
      OUTCOME_FLUSHED: return TRIP_DROPPED;
      OUTCOME_RECEIVED: begin
        if (!fabric) return TRIP_KEPT;
        return index < checked_at_fabric_reset ? TRIP_TAKEN : TRIP_WAITED;
      end
      default: return TRIP_FAILED;
    endcase
  endfunction

  task automatic calibrate_trip(int phase_ps);
    int index;
    int offer_cycle;
    align_fabric_phase(phase_ps);
    offer_cycle = clk_cycle;
    index = peaks_accepted;
    send_lost_peak(4'd15, 1'b1);
    wait_checked(index);
    trip_cycles = valid_rise_cycle - offer_cycle;
    note($sformatf("a lost record is taken at det_data %0d cycles after its offer", trip_cycles));
  endtask

  task automatic sweep_trip(bit fabric, int phase_ps, int offset, output int trip);
    int swept;
    int offer_cycle;
    align_fabric_phase(phase_ps);
    swept = peaks_accepted;
    offer_cycle = clk_cycle;
    fork
      send_lost_peak(4'(offset), 1'b1);
      begin
        wait_cycle(offer_cycle + offset);
        if (fabric) begin
          pulse_fabric_reset_minimum();
          wait_fabric_reset_end();
        end else begin
          pulse_compute_reset();
          wait_compute_reset_end();
        end
      end
      begin
        wait_cycle(offer_cycle + offset + 3);
        send_lost_peak(4'(offset) + 4'd8, 1'b1);
      end
    join
    if (peak_bind_cycle[swept] != offer_cycle + 1) fail("bench: the swept packet was not taken at once");
    wait_checked(swept + 1);
    trip = trip_of(fabric, swept);
  endtask

  task automatic sweep_reset(bit fabric);
    int phases [2] = '{EARLY_PHASE_PS, LATE_PHASE_PS};
    int last_rank [2] = '{0, 0};
    int last_trip [2] = '{TRIP_FAILED, TRIP_FAILED};
    int dropped_points [2] = '{0, 0};
    int trip;
    int rank;
    string name;
    name = fabric ? "fabric_rst_n" : "rst_n";
    for (int offset = 0; offset <= trip_cycles + TRIP_MARGIN; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        sweep_trip(fabric, phases[phase], offset, trip);
        rank = trip_rank(fabric, trip);
        note($sformatf("%s falls %0d cycles after the offer, fabric edge %0d ps after clk: record %s", name, offset,
                       phases[phase], trip_name(trip)));
        if (rank < 0) fail($sformatf("%s at offset %0d: the record was %s", name, offset, trip_name(trip)));
        else if (rank < last_rank[phase])
          fail($sformatf("%s at offset %0d: the record was %s after a later outcome at an earlier offset", name,
                         offset, trip_name(trip)));
        else last_rank[phase] = rank;
        if (trip == TRIP_DROPPED) dropped_points[phase]++;
        last_trip[phase] = trip;
      end
    end
    for (int phase = 0; phase < 2; phase++) begin
      if (last_trip[phase] != (fabric ? TRIP_TAKEN : TRIP_KEPT))
        fail($sformatf("%s at the last offset, after the record was taken: the record was %s", name,
                       trip_name(last_trip[phase])));
      if (fabric && dropped_points[phase] == 0)
        fail($sformatf("%s: no fall dropped the record, so the FIFO was not emptied", name));
    end
  endtask

  task automatic test_reset_sweep();
    watchdog_cycles = clk_cycle + 40000;
    power_up();
    ready_percent = 100;
    calibrate_trip(EARLY_PHASE_PS);
    sweep_reset(1'b0);
    sweep_reset(1'b1);
  endtask

  // frames and peaks at one beat and one packet a cycle, with the reset configuration
  localparam int DROP_IDLE_CYCLES = 3;

  task automatic send_frame_whole(int content);
    send_chirp(content, 1'b0, BEATS_PER_CHIRP);
    send_chirp(content, 1'b1, BEATS_PER_CHIRP);
  endtask

  task automatic send_drops(int count);
    for (int frame = 0; frame < count; frame++) begin
      send_beat(1'b1, 1'b0, {random_word(), random_word()});
      cycles(DROP_IDLE_CYCLES);
    end
  endtask

  task automatic frame_then_peak(int index, output logic [31:0] number);
    number = next_frame;
    send_frame_whole(case_content(index));
    cycles(1);
    send_packet(peak_packet(index, number, 1'b1), index, INTENT_BOUND);
  endtask

  task automatic wait_free_buffers(int count);
    while (free_buffers < count) cycles(POLL_CYCLES);
  endtask

  function automatic int distinct_case(int avoid_content);
    int index;
    index = reset_config_case(avoid_content);
    if (index < 0) fail("no two detection cases in peaks.hex with the reset configuration on different frames");
    return index < 0 ? 0 : index;
  endfunction

  // An idle mixer reads both chirps of the first peak after a reset (2,048 cycles) with one covariance
  // build between them, so that peak's buffer is free well within this many cycles of its binding. The
  // RTL frees it about 2,900 cycles after the binding.
  localparam int FIRST_RELEASE_CYCLES = 4096;

  // Frames A and B are captured back to back and the next frames are dropped at once. Their peaks come
  // back to back, A and B bound and the rest lost. Frame D is captured as soon as A's buffer is free, and
  // its peak must reach the mixer while the solver still works on A and B, so that D's first record
  // follows B's within two chirps of the solver.
  task automatic lost_stream(int drops, int several_every, int several);
    logic [31:0] first;
    logic [31:0] dropped_frame;
    logic [31:0] last_frame;
    int cases [3];
    int index [3];
    int fork_cycle;
    int lost_peaks;
    int gap;
    int limit;
    bit records_sent;
    power_up();
    ready_percent = 100;
    pk_gap_percent = 0;
    beat_gap_percent = 0;
    synchronize(16'(random_word()));
    first = next_frame;
    cases[0] = distinct_case(-1);
    cases[1] = distinct_case(case_content(cases[0]));
    cases[2] = distinct_case(case_content(cases[1]));

    send_frame_whole(case_content(cases[0]));
    send_frame_whole(case_content(cases[1]));
    fork_cycle = clk_cycle;
    records_sent = 1'b0;
    lost_peaks = 0;
    fork
      send_drops(drops);
      begin
        cycles(1);
        index[0] = peaks_accepted;
        send_packet(peak_packet(cases[0], first, 1'b1), cases[0], INTENT_BOUND);
        index[1] = peaks_accepted;
        send_packet(peak_packet(cases[1], first + 32'd1, 1'b1), cases[1], INTENT_BOUND);
        for (int frame = 0; frame < drops; frame++) begin
          dropped_frame = first + 32'd2 + 32'(frame);
          if (several_every > 0 && frame % several_every == 0) begin
            repeat (several - 1) send_lost_peak(dropped_frame[3:0], 1'b0);
            lost_peaks += several - 1;
          end
          send_lost_peak(dropped_frame[3:0], 1'b1);
          lost_peaks++;
        end
        records_sent = 1'b1;
      end
      begin
        wait_cycle(fork_cycle + 2 + FIRST_RELEASE_CYCLES);
        if (peaks_accepted <= index[0]) fail("bench: A's peak was not taken");
        assume_released(first);
        last_frame = next_frame;
        if (last_frame != first + 32'(drops + 2)) fail("bench: frame D is misnumbered in the model");
        send_frame_whole(case_content(cases[2]));
        cycles(1);
        while (!records_sent) @(negedge clk);
        index[2] = peaks_accepted;
        send_packet(peak_packet(cases[2], last_frame, 1'b1), cases[2], INTENT_BOUND);
      end
    join
    wait_all_checked();

    gap = peak_first_cycle[index[2]] - peak_first_cycle[index[1]];
    limit = detection_cycles();
    $display("lost_stream: %0d frames dropped, %0d lost peaks, D's first record %0d cycles after B's, limit %0d",
             drops, lost_peaks, gap, limit);
    if (limit > CYCLE_BUDGET_LANES / LANES)
      fail($sformatf("bench: two chirps of the solver take %0d cycles, over the budget of %0d", limit,
                     CYCLE_BUDGET_LANES / LANES));
    if (peak_first_cycle[index[1]] < 0 || peak_first_cycle[index[2]] < 0)
      fail("B's or D's peak gave no record");
    else if (gap > limit)
      fail($sformatf("after %0d dropped frames D's first record came %0d cycles after B's, limit %0d", drops, gap,
                     limit));
  endtask

  // Seven dropped frames with one peak each, then a stream's worth with three peaks in every fourth.
  task automatic test_lost_stream();
    watchdog_cycles = clk_cycle + lane_scaled(200000);
    lost_stream(7, 0, 1);
    lost_stream(27, 4, 3);
  endtask

  // Held buffers that no record can close. Each part starts from a reset, and its later frames must be
  // captured into the freed buffers and bound.
  localparam int RENUMBER_PAUSE = 50;

  // Frames N and N+1 wait without records when a FRAME packet jumps at least 100 ahead. Frames M and M+1
  // must then be bound, and no frame is dropped, which the last lost record's count shows.
  task automatic renumber_jump();
    logic [15:0] jump;
    logic [31:0] jumped;
    logic [31:0] number;
    int first_case;
    int second_case;
    power_up();
    synchronize(16'(random_below(64000)));
    first_case = distinct_case(-1);
    second_case = distinct_case(case_content(first_case));
    send_frame_whole(case_content(first_case));
    send_frame_whole(case_content(second_case));

    cycles(RENUMBER_PAUSE);
    jump = 16'd100 + 16'(random_below(1000));
    jumped = next_frame + 32'(jump);
    send_packet(with_junk({PK_FRAME, 13'd0, jumped[15:0]}), -1, INTENT_ANY);
    cycles(FRAME_PACKET_GUARD + 4);
    wait_free_buffers(2);
    frame_then_peak(second_case, number);
    if (number != jumped) fail("bench: FRAME packet not applied in the model");
    frame_then_peak(first_case, number);
    send_lost_peak(jumped[3:0] - 4'd3, 1'b0);
    wait_all_checked();
    if (dropped != 0) fail($sformatf("bench: %0d frames dropped in the model after the jump", dropped));
    note($sformatf("FRAME jumped %0d ahead: frames %0d and %0d bound", jump, jumped, jumped + 32'd1));
  endtask

  // Frame N has a peak bound, and frame N+1 is in its down chirp, when a FRAME packet jumps back 3 to 6.
  // Both frames are then orphans that records can still name, so a record for either comes back lost,
  // and one for N+1 does not wait for its capture. Both buffers must be freed, and frames M and M+1
  // captured and bound.
  localparam int ORPHAN_WAIT_LIMIT = 8;

  task automatic renumber_backward();
    logic [15:0] jump;
    logic [31:0] held;
    logic [31:0] filling;
    logic [31:0] back;
    logic [31:0] number;
    int held_case;
    int later_case;
    int start_cycle;
    int offer_cycle;
    power_up();
    synchronize(16'(1100 + random_below(64000)));
    held_case = distinct_case(-1);
    later_case = distinct_case(case_content(held_case));
    held = next_frame;
    filling = held + 32'd1;
    jump = 16'd3 + 16'(random_below(4));
    back = held - 32'(jump);
    start_cycle = clk_cycle;
    fork
      begin
        send_frame_whole(case_content(held_case));
        send_frame_whole(case_content(later_case));
      end
      begin
        wait_cycle(start_cycle + FRAME_BEATS + 2);
        send_packet(peak_packet(held_case, held, 1'b0), held_case, INTENT_BOUND);
        wait_cycle(start_cycle + FRAME_BEATS + BEATS_PER_CHIRP + 40);
        send_packet(with_junk({PK_FRAME, 13'd0, back[15:0]}), -1, INTENT_ANY);
        cycles(4);
        offer_cycle = clk_cycle;
        send_lost_peak(filling[3:0], 1'b0);
        if (capture_state != CAPTURE_DOWN) fail("bench: the orphaned frame's record came after its capture");
        send_lost_peak(held[3:0], 1'b0);
        if (clk_cycle - offer_cycle > ORPHAN_WAIT_LIMIT)
          fail($sformatf("the record for orphaned frame %0d, still being captured, held the port for %0d cycles",
                         filling, clk_cycle - offer_cycle));
      end
    join

    wait_free_buffer();
    frame_then_peak(later_case, number);
    if (number != back) fail("bench: FRAME packet not applied in the model");
    wait_free_buffer();
    frame_then_peak(held_case, number);
    wait_all_checked();
    note($sformatf("FRAME jumped %0d back: frames %0d and %0d bound", jump, back, back + 32'd1));
  endtask

  // Frame N gets no record, and the records of N+1 and of seven dropped frames move the expected frame
  // to N+9. A late peak of N+1 after its closing one is lost. N's buffer must be freed, so that N+9 and
  // N+10 are both captured and bound.
  task automatic renumber_behind();
    logic [31:0] left;
    logic [31:0] frame;
    logic [31:0] number;
    int left_case;
    int bound_case;
    power_up();
    synchronize(16'(random_word()));
    left_case = distinct_case(-1);
    bound_case = distinct_case(case_content(left_case));
    left = next_frame;
    send_frame_whole(case_content(left_case));
    send_frame_whole(case_content(bound_case));
    fork
      send_drops(7);
      begin
        cycles(1);
        frame = left + 32'd1;
        send_packet(peak_packet(bound_case, frame, 1'b1), bound_case, INTENT_BOUND);
        send_lost_peak(frame[3:0], 1'b0);
      end
    join
    for (int step = 2; step <= 8; step++) begin
      frame = left + 32'(step);
      send_lost_peak(frame[3:0], 1'b1);
    end

    wait_free_buffers(2);
    frame_then_peak(left_case, number);
    if (number != left + 32'd9) fail("bench: frames after the drops are misnumbered in the model");
    frame_then_peak(bound_case, number);
    wait_all_checked();
    note($sformatf("frame %0d left behind: frames %0d and %0d bound", left, left + 32'd9, left + 32'd10));
  endtask

  // A FRAME packet nine above frame N orphans N, while N+1 (eight below) still binds its peak. A frame
  // captured next takes N's freed buffer.
  task automatic renumber_kept();
    logic [31:0] older;
    logic [31:0] number;
    logic [31:0] renumbered;
    int older_case;
    int kept_case;
    power_up();
    synchronize(16'(random_below(65000)));
    older_case = distinct_case(-1);
    kept_case = distinct_case(case_content(older_case));
    older = next_frame;
    send_frame_whole(case_content(older_case));
    send_frame_whole(case_content(kept_case));

    cycles(RENUMBER_PAUSE);
    renumbered = older + 32'd9;
    send_packet(with_junk({PK_FRAME, 13'd0, renumbered[15:0]}), -1, INTENT_ANY);
    cycles(FRAME_PACKET_GUARD + 4);
    send_packet(peak_packet(kept_case, older + 32'd1, 1'b1), kept_case, INTENT_BOUND);
    wait_free_buffer();
    frame_then_peak(older_case, number);
    if (number != renumbered) fail("bench: FRAME packet not applied in the model");
    wait_all_checked();
    note($sformatf("FRAME %0d: frame %0d bound, frame %0d freed", renumbered, older + 32'd1, older));
  endtask

  // The FRAME packet is accepted at the pins in cycle c and the up chirp's cap_start is there in cycle c+1,
  // so capture claims a buffer for the frame in the cycle in which peak_in's frame_set reaches it. The
  // interface forbids a FRAME packet within 16 cycles of an up start, so this tests the RTL's stated
  // behaviour inside that window.
  task automatic frame_meets_start(logic [31:0] number, int content, int buffer);
    int accepted;
    int met;
    while (!pk_ready) @(negedge clk);
    accepted = pk_accepted;
    met = meetings;
    meeting_allowed = 1'b1;
    pk_valid = 1'b1;
    pk_data = with_junk({PK_FRAME, 13'd0, number[15:0]});
    @(negedge clk);
    pk_valid = 1'b0;
    pk_data = random_word();
    if (pk_accepted != accepted + 1) fail("bench: the FRAME packet was not taken at once");
    send_frame_whole(content);
    meeting_allowed = 1'b0;
    if (meetings != met + 1) fail("bench: the up chirp start did not meet the FRAME packet");
    if (capture_buffer != buffer)
      fail($sformatf("bench: the meeting start took buffer %0d, not buffer %0d", capture_buffer, buffer));
  endtask

  // Capture builds the start distance once per buffer. With buffer_held set, frame X-1 is captured first
  // and waits in buffer 0 for its record, so the meeting start claims buffer 1.
  task automatic hold_first_buffer(bit buffer_held, int content, output logic [31:0] held);
    held = next_frame;
    if (!buffer_held) return;
    send_frame_whole(content);
    if (buffer_state[0] != BUF_FULL || buffer_frame[0] != held)
      fail($sformatf("bench: frame %0d is not waiting in buffer 0", held));
  endtask

  // An up start of frame X meets a FRAME packet numbered X+8, so X is kept and its peak binds. The next
  // frame takes the packet's number and binds its peak. Bit 4 of X is clear, so a distance taken from X
  // with that bit set would read 16 less and orphan X. A held frame X-1 lies 9 below the packet and is
  // orphaned, and the case ends with X's peak.
  task automatic renumber_meets_kept(bit buffer_held);
    logic [15:0] start;
    logic [31:0] held;
    logic [31:0] met;
    logic [31:0] renumbered;
    logic [31:0] number;
    int met_case;
    int next_case;
    power_up();
    start = 16'(32 + random_below(64960)) & ~16'h0010;
    synchronize(start - 16'(buffer_held));
    met_case = distinct_case(-1);
    next_case = distinct_case(case_content(met_case));
    hold_first_buffer(buffer_held, random_below(FRAME_COUNT), held);
    met = next_frame;
    renumbered = met + 32'd8;
    frame_meets_start(renumbered, case_content(met_case), int'(buffer_held));
    cycles(1);
    send_packet(peak_packet(met_case, met, 1'b1), met_case, INTENT_BOUND);
    if (buffer_held) begin
      wait_all_checked();
      note($sformatf("FRAME %0d met the start of frame %0d in buffer 1: frame %0d bound, frame %0d orphaned",
                     renumbered, met, met, held));
      return;
    end
    frame_then_peak(next_case, number);
    if (number != renumbered) fail("bench: the frame after the meeting start is misnumbered in the model");
    wait_all_checked();
    note($sformatf("FRAME %0d met the start of frame %0d: frames %0d and %0d bound", renumbered, met, met,
                   renumbered));
  endtask

  // An up start of frame X meets a FRAME packet numbered X, so X is an orphan and its peak is lost. The
  // next start takes the packet's number, X again. The block must free the orphan's buffer, so that
  // frames X and X+1 are captured back to back and bound. A held frame X-1 is kept, and the case ends
  // with its peak bound and X's lost.
  task automatic renumber_meets_orphan(bit buffer_held);
    logic [31:0] held;
    logic [31:0] met;
    logic [31:0] first;
    int first_case;
    int second_case;
    power_up();
    synchronize(16'(random_below(65000)));
    first_case = distinct_case(-1);
    second_case = distinct_case(case_content(first_case));
    hold_first_buffer(buffer_held, case_content(second_case), held);
    met = next_frame;
    frame_meets_start(met, random_below(FRAME_COUNT), int'(buffer_held));
    cycles(1);
    if (buffer_held) begin
      send_packet(peak_packet(second_case, held, 1'b1), second_case, INTENT_BOUND);
      send_lost_peak(met[3:0], 1'b1);
      wait_all_checked();
      note($sformatf("FRAME %0d met the start of frame %0d in buffer 1: frame %0d bound, frame %0d lost", met, met,
                     held, met));
      return;
    end
    send_lost_peak(met[3:0], 1'b1);

    wait_free_buffers(2);
    first = next_frame;
    if (first != met) fail("bench: the frame after the meeting start is misnumbered in the model");
    send_frame_whole(case_content(first_case));
    send_frame_whole(case_content(second_case));
    cycles(1);
    send_packet(peak_packet(first_case, first, 1'b1), first_case, INTENT_BOUND);
    send_packet(peak_packet(second_case, first + 32'd1, 1'b1), second_case, INTENT_BOUND);
    wait_all_checked();
    note($sformatf("FRAME %0d met the start of frame %0d: frame %0d lost, frames %0d and %0d bound", met, met,
                   met, first, first + 32'd1));
  endtask

  task automatic test_renumber();
    string part;
    part = "all";
    void'($value$plusargs("part=%s", part));
    watchdog_cycles = clk_cycle + lane_scaled(500000);
    if (part == "all" || part == "jump") renumber_jump();
    if (part == "all" || part == "backward") renumber_backward();
    if (part == "all" || part == "behind") renumber_behind();
    if (part == "all" || part == "kept") renumber_kept();
    if (part == "all" || part == "meets") begin
      renumber_meets_kept(1'b0);
      renumber_meets_kept(1'b1);
      renumber_meets_orphan(1'b0);
      renumber_meets_orphan(1'b1);
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "empty_orders": test_empty_orders();
      "frames": test_frames();
      "capture_errors": test_capture_errors();
      "backpressure": test_backpressure();
      "config": test_config();
      "resets": test_resets();
      "fifo_reset": test_fifo_reset();
      "reset_start": test_reset_start();
      "reset_sweep": test_reset_sweep();
      "lost_stream": test_lost_stream();
      "renumber": test_renumber();
      default: fail({"unknown test ", name});
    endcase
  endtask

  int first_letter;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    read_options();
    load_cases();
    if (error_count != 0) finish_bench();
    fork
      run_clk();
      run_fabric_clk();
    join_none

    // A run may list several tests, separated by commas, which follow one another from the same start.
    first_letter = 0;
    for (int position = 0; position <= test_name.len(); position++) begin
      if (position == test_name.len() || test_name.getc(position) == ",") begin
        pk_gap_percent = 0;
        beat_gap_percent = 0;
        ready_percent = 100;
        filler_tag = -1;
        run_test(test_name.substr(first_letter, position - 1));
        first_letter = position + 1;
      end
    end
    finish_bench();
  end

endmodule
