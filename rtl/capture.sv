// Capture writes the receive stream into the two SRAM buffers and owns their states.
// Every input is registered first and all decisions are taken from that register,
// so a beat reaches the SRAM bank from the write flops two cycles after the pins.
// Each up chirp start takes the next 32-bit frame number once a FRAME packet has
// synchronized the counter, and claims the lowest-numbered free buffer or drops the
// frame when none is free.
module capture
  import eder_sre_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             cap_valid,
  input  logic             cap_start,
  input  logic             cap_dir,
  input  logic [63:0]      cap_data,
  input  logic             frame_set,
  input  logic [31:0]      frame_number,
  input  logic             bind_valid,
  input  logic             bind_buffer,
  input  logic             release_valid,
  input  logic             release_buffer,
  output logic [1:0][1:0]  buffer_state,
  output logic [1:0][31:0] buffer_frame,
  output logic [1:0]       buffer_orphan,
  output logic [15:0]      dropped_count,
  output logic             wr_en,
  output logic [2:0]       wr_index,
  output logic [7:0]       wr_addr,
  output logic [63:0]      wr_data
);

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    UP        = 2'd1,
    WAIT_DOWN = 2'd2,
    DOWN      = 2'd3
  } capture_state_t;

  // input register
  logic        beat_valid;
  logic        beat_start;
  logic        beat_dir;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cap_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_start <= cap_start;
    beat_dir <= cap_dir;
    beat_data <= cap_data;
  end

  // events seen in the input register
  logic start_up;
  logic start_down;
  logic beat_plain;

  assign start_up = beat_valid && beat_start && !beat_dir;
  assign start_down = beat_valid && beat_start && beat_dir;
  assign beat_plain = beat_valid && !beat_start;

  // frame state
  capture_state_t state;
  logic           current;
  logic [8:0]     beat_count;
  logic           synchronized;
  logic [31:0]    next_frame;

  logic           last_beat;
  logic           abort;
  logic           start_frame;
  logic [1:0]     free;
  logic           claim;
  logic           claim_buffer;
  logic           drop;
  logic           down_begin;
  logic           beat_write;
  logic           full;

  assign last_beat = beat_count == 9'(BEATS_PER_CHIRP - 1);

  assign abort = (state != IDLE) && (start_up || (start_down && state != WAIT_DOWN));
  assign start_frame = start_up && synchronized;

  // A buffer released by the mixer in cycle n is FREE here from cycle n+1, so an up
  // start at the pins in cycle n (in this register in n+1) can already claim it.
  for (genvar b = 0; b < 2; b++) begin : g_free
    assign free[b] = (buffer_state[b] == BUF_FREE) || (abort && current == 1'(b));
  end

  assign claim = start_frame && (free != 2'b00);
  assign claim_buffer = !free[0];
  assign drop = start_frame && (free == 2'b00);

  assign down_begin = (state == WAIT_DOWN) && start_down;
  assign beat_write = ((state == UP) || (state == DOWN)) && beat_plain;
  assign full = (state == DOWN) && beat_plain && last_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (claim) begin
      state <= UP;
    end else if (abort) begin
      state <= IDLE;
    end else if (down_begin) begin
      state <= DOWN;
    end else if (beat_write && last_beat && state == UP) begin
      state <= WAIT_DOWN;
    end else if (full) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      current <= claim_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (claim || down_begin) begin
      beat_count <= 9'd1;
    end else if (beat_write) begin
      beat_count <= beat_count + 9'd1;
    end
  end

  // frame numbering
  always_ff @(posedge clk) begin
    if (rst) begin
      synchronized <= 1'b0;
    end else if (frame_set) begin
      synchronized <= 1'b1;
    end
  end

  // The range FFT keeps a FRAME packet 16 cycles away from any up start. Should the
  // two still meet, the start takes the old number.
  always_ff @(posedge clk) begin
    if (frame_set) begin
      next_frame <= frame_number;
    end else if (start_frame) begin
      next_frame <= next_frame + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_count <= '0;
    end else if (drop && dropped_count != 16'hFFFF) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  // buffer states
  // Capture's own transitions win over a release or a bind in the same cycle. A
  // release acts only on a FULL or IN_USE buffer and a bind only on a FULL one, so a
  // late bind never leaves a released buffer stuck in IN_USE.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic mine;

    assign mine = current == 1'(b);

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_state[b] <= BUF_FREE;
      end else if (claim && claim_buffer == 1'(b)) begin
        buffer_state[b] <= BUF_FILLING;
      end else if (abort && mine) begin
        buffer_state[b] <= BUF_FREE;
      end else if (full && mine) begin
        buffer_state[b] <= BUF_FULL;
      end else if (release_valid && release_buffer == 1'(b) && buffer_state[b][1]) begin
        buffer_state[b] <= BUF_FREE;
      end else if (bind_valid && bind_buffer == 1'(b) && buffer_state[b] == BUF_FULL) begin
        buffer_state[b] <= BUF_IN_USE;
      end
    end

    always_ff @(posedge clk) begin
      if (claim && claim_buffer == 1'(b)) begin
        buffer_frame[b] <= next_frame;
      end
    end

    // A FRAME packet keeps a frame from 8 to 1 below its number, whose records can
    // still follow it. Any other frame is an orphan, because the records after the
    // packet never name it, or name a later frame of the same number. A start that
    // meets the packet still takes the old number.
    logic [31:0] held_distance;
    logic [31:0] start_distance;
    logic        held_kept;
    logic        start_kept;

    assign held_distance = frame_number - buffer_frame[b] - 32'd1;
    assign start_distance = frame_number - next_frame - 32'd1;
    assign held_kept = held_distance < 32'd8;
    assign start_kept = start_distance < 32'd8;

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_orphan[b] <= 1'b0;
      end else if (claim && claim_buffer == 1'(b)) begin
        buffer_orphan[b] <= frame_set && !start_kept;
      end else if (frame_set && buffer_state[b] != BUF_FREE && !held_kept) begin
        buffer_orphan[b] <= 1'b1;
      end
    end
  end

  // SRAM write port
  logic       write;
  logic       write_buffer;
  logic       write_dir;
  logic [8:0] write_beat;

  assign write = claim || down_begin || beat_write;
  assign write_buffer = claim ? claim_buffer : current;
  assign write_dir = !claim && (state == WAIT_DOWN || state == DOWN);
  assign write_beat = (claim || down_begin) ? 9'd0 : beat_count;

  // The last beat of the down chirp is written in the cycle in which its buffer
  // first shows FULL. Any read of that buffer is at least two cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write;
    end
  end

  always_ff @(posedge clk) begin
    wr_index <= {write_buffer, write_dir, write_beat[8]};
    wr_addr <= write_beat[7:0];
    wr_data <= beat_data;
  end

endmodule
