// Pairs the up-chirp and down-chirp returns of each peak into detection records,
// in the order of the record-order queue. A lost entry becomes one lost record.
// Otherwise the up result and then the down result are taken, the pairs are chosen,
// and each record's range is formed by a 16-cycle shift-add multiply while its
// amplitude is normalized beside it. The records of a peak are written back to back.
module pairing
  import eder_sre_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          fabric_rst,
  input  logic          res_valid,
  output logic          res_ready,
  input  chirp_result_t res,
  input  logic          order_valid,
  output logic          order_ready,
  input  order_entry_t  order,
  input  logic [15:0]   dropped_count,
  output logic          rec_valid,
  input  logic          rec_ready,
  output logic          rec_last,
  output logic [63:0]   rec_data
);

  typedef enum logic [3:0] {
    IDLE,
    TAKE_UP,
    TAKE_DOWN,
    CHOOSE,
    SUM,
    MULTIPLY,
    ROUND,
    WRITE,
    POP
  } state_t;

  state_t state;

  // peak and chirp results
  logic [3:0]                 tag;
  logic [1:0]                 kind;
  logic signed [FREQ_W-1:0]   up_freq [2];
  logic signed [FREQ_W-1:0]   down_freq [2];
  logic signed [A_W-1:0]      up_eigenvalue [2];
  logic signed [EXP_W-1:0]    up_exponent;
  logic [1:0]                 up_order;
  logic [1:0]                 down_order;
  logic [15:0]                range_scale;

  // pair choice
  logic                       two_records;
  logic                       record;
  logic                       up_second;
  logic                       down_second;
  logic                       up_index;
  logic                       down_index;
  logic [1:0]                 pairs;
  logic signed [FREQ_W-1:0]   choose_p;
  logic signed [FREQ_W-1:0]   choose_q;
  logic signed [FREQ_W-1:0]   choose_r;
  logic signed [FREQ_W:0]     choose_x;
  logic signed [FREQ_W+1:0]   choose_y;
  logic                       choose_second;

  // record fields
  logic signed [FREQ_W-1:0]   fu;
  logic signed [FREQ_W-1:0]   fd;
  logic signed [FREQ_W:0]     difference;
  logic signed [19:0]         velocity;
  logic [19:0]                range_field [2];
  logic [15:0]                amplitude_field [2];

  // range multiply
  logic signed [FREQ_W:0]     sum;
  logic [3:0]                 step;
  logic signed [FREQ_W+1:0]   product_high;
  logic [15:0]                product_low;
  logic signed [FREQ_W+1:0]   partial;
  logic signed [FREQ_W+1:0]   range_rounded;
  logic                       range_round_up;
  logic [19:0]                range_value;

  // amplitude normalize
  logic [A_W-2:0]             mantissa;
  logic [4:0]                 shift;
  logic                       guard;
  logic                       sticky;
  logic [10:0]                mantissa_rounded;
  logic [4:0]                 shift_rounded;
  logic [9:0]                 mantissa_value;
  logic signed [8:0]          exponent_sum;
  logic [5:0]                 exponent_value;
  logic signed [A_W-1:0]      eigenvalue;

  // handshakes
  assign res_ready = ((state == TAKE_UP) || (state == TAKE_DOWN)) && !rst;
  assign order_ready = (state == POP) && !rst;
  assign rec_valid = (state == WRITE);
  assign rec_last = !two_records || record;

  // n = min(du, dd), with an order code of 3 taken as two returns
  assign pairs = (up_order < down_order) ? up_order : down_order;
  assign up_second = up_order[1];
  assign down_second = down_order[1];

  // For one pair, the second candidate is (1, 0) or (0, 1). With a = |first
  // difference| and b = |second difference|, b < a exactly when (b - a)(b + a) < 0,
  // which needs two adds and no magnitude.
  assign choose_p = up_second ? up_freq[0] : down_freq[0];
  assign choose_q = up_second ? up_freq[1] : down_freq[1];
  assign choose_r = up_second ? down_freq[0] : up_freq[0];
  assign choose_x = {choose_p[FREQ_W-1], choose_p} - {choose_q[FREQ_W-1], choose_q};
  assign choose_y = {choose_r[FREQ_W-1], choose_r, 1'b0} - {{2{choose_p[FREQ_W-1]}}, choose_p} - {{2{choose_q[FREQ_W-1]}}, choose_q};
  assign choose_second = (choose_x != 0) && (choose_y != 0) && (choose_x[FREQ_W] != choose_y[FREQ_W+1]);

  // pair of the current record
  assign fu = up_freq[up_index ^ record];
  assign fd = down_freq[down_index ^ record];

  // velocity, sat(fd - fu, 20)
  assign difference = {fd[FREQ_W-1], fd} - {fu[FREQ_W-1], fu};

  always_comb begin
    if (difference > 24'sd524287) begin
      velocity = 20'sd524287;
    end else if (difference < -24'sd524288) begin
      velocity = -20'sd524288;
    end else begin
      velocity = difference[19:0];
    end
  end

  // shift-add step, least significant multiplier bit first
  assign partial = product_high + (range_scale[0] ? {sum[FREQ_W], sum} : '0);

  // range, satu(rne(product, 16), 20)
  assign range_round_up = product_low[15] && ((product_low[14:0] != '0) || product_high[0]);
  assign range_rounded = product_high + {{FREQ_W+1{1'b0}}, range_round_up};

  always_comb begin
    if (range_rounded < 0) begin
      range_value = '0;
    end else if (range_rounded > 25'sd1048575) begin
      range_value = '1;
    end else begin
      range_value = range_rounded[19:0];
    end
  end

  // amplitude, rne to ten bits and satu(s + e + 32, 6)
  assign eigenvalue = up_eigenvalue[record];
  assign mantissa_rounded = {1'b0, mantissa[9:0]} + {10'd0, guard && (sticky || mantissa[0])};
  assign shift_rounded = shift + {4'd0, mantissa_rounded[10]};
  assign mantissa_value = mantissa_rounded[10] ? 10'd512 : mantissa_rounded[9:0];
  assign exponent_sum = {4'd0, shift_rounded} + {{2{up_exponent[EXP_W-1]}}, up_exponent} + 9'd32;

  always_comb begin
    if (exponent_sum < 0) begin
      exponent_value = '0;
    end else if (exponent_sum > 9'sd63) begin
      exponent_value = '1;
    end else begin
      exponent_value = exponent_sum[5:0];
    end
  end

  // record word
  always_comb begin
    rec_data = '0;
    rec_data[63] = rec_last;
    rec_data[62:61] = kind;
    rec_data[60:57] = tag;

    if (kind == REC_DETECTION) begin
      rec_data[56] = record;
      rec_data[55:36] = range_field[record];
      rec_data[35:16] = velocity;
    end

    if (kind != REC_EMPTY) begin
      rec_data[15:0] = amplitude_field[record];
    end else begin
      rec_data[3:2] = up_order;
      rec_data[1:0] = down_order;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      record <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          record <= 1'b0;

          if (order_valid) begin
            state <= order.lost ? WRITE : TAKE_UP;
          end
        end

        TAKE_UP: begin
          if (res_valid) begin
            state <= TAKE_DOWN;
          end
        end

        TAKE_DOWN: begin
          if (res_valid) begin
            state <= CHOOSE;
          end
        end

        CHOOSE: begin
          state <= (pairs == 2'd0) ? WRITE : SUM;
        end

        SUM: begin
          state <= MULTIPLY;
        end

        MULTIPLY: begin
          if (step == 4'd15) begin
            state <= ROUND;
          end
        end

        ROUND: begin
          if (two_records && !record) begin
            record <= 1'b1;
            state <= SUM;
          end else begin
            record <= 1'b0;
            state <= WRITE;
          end
        end

        WRITE: begin
          // A fabric reset after the first record has flushed it, so the rest
          // of the peak is dropped rather than written alone.
          if (fabric_rst && record) begin
            state <= POP;
          end else if (rec_ready) begin
            if (rec_last) begin
              state <= POP;
            end else begin
              record <= 1'b1;
            end
          end
        end

        POP: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // peak and chirp results
  always_ff @(posedge clk) begin
    if ((state == IDLE) && order_valid) begin
      tag <= order.tag;
      kind <= REC_LOST;
      two_records <= 1'b0;
      amplitude_field[0] <= dropped_count;
    end

    if ((state == TAKE_UP) && res_valid) begin
      up_freq[0] <= signed'(res.freq[0]);
      up_freq[1] <= signed'(res.freq[1]);
      up_eigenvalue[0] <= signed'(res.eigenvalue[0]);
      up_eigenvalue[1] <= signed'(res.eigenvalue[1]);
      up_exponent <= res.exponent;
      up_order <= res.order;
      range_scale <= res.job.cfg.range_scale;
    end

    if ((state == TAKE_DOWN) && res_valid) begin
      down_freq[0] <= signed'(res.freq[0]);
      down_freq[1] <= signed'(res.freq[1]);
      down_order <= res.order;
    end

    if (state == CHOOSE) begin
      kind <= (pairs == 2'd0) ? REC_EMPTY : REC_DETECTION;
      two_records <= pairs[1];
      up_index <= !pairs[1] && up_second && choose_second;
      down_index <= !pairs[1] && down_second && choose_second;
    end

    // the range scale turns once round in the 16 steps
    if (state == SUM) begin
      sum <= {fu[FREQ_W-1], fu} + {fd[FREQ_W-1], fd};
      step <= '0;
      product_high <= '0;
      mantissa <= (eigenvalue < 0) ? '0 : eigenvalue[A_W-2:0];
      shift <= '0;
      guard <= 1'b0;
      sticky <= 1'b0;
    end

    if (state == MULTIPLY) begin
      step <= step + 4'd1;
      range_scale <= {range_scale[0], range_scale[15:1]};
      product_high <= partial >>> 1;
      product_low <= {partial[0], product_low[15:1]};

      if (mantissa[A_W-2:10] != '0) begin
        mantissa <= mantissa >> 1;
        shift <= shift + 5'd1;
        guard <= mantissa[0];
        sticky <= sticky || guard;
      end
    end

    if (state == ROUND) begin
      range_field[record] <= range_value;
      amplitude_field[record] <= {exponent_value, mantissa_value};
    end
  end

endmodule
