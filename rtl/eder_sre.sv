// Eder-SRE super-resolution peak refiner. Capture fills two SRAM buffers, each
// flagged peak is mixed, decimated and diagonalized once per chirp, and the paired
// returns leave through an asynchronous FIFO on the fabric clock.
module eder_sre
  import eder_sre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cap_valid,
  input  logic        cap_start,
  input  logic        cap_dir,
  input  logic [63:0] cap_data,
  input  logic        pk_valid,
  output logic        pk_ready,
  input  logic [31:0] pk_data,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic        det_valid,
  input  logic        det_ready,
  output logic [63:0] det_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets: asynchronous assert at the pin, then two flops in each domain
  logic compute_rst_n_sync;
  logic compute_rst_n;
  logic fabric_rst_n_clk_sync;
  logic fabric_rst_n_clk;
  logic fabric_rst_n_fab_sync;
  logic fabric_rst_n_fab;
  logic compute_rst;
  logic fabric_rst_clk;
  logic fabric_rst;

  reset_sync u_compute_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (compute_rst_n_sync)
  );

  sync_2ff #(.WIDTH(1)) u_compute_reset_2ff (
    .clk (clk),
    .rst (1'b0),
    .d   (compute_rst_n_sync),
    .q   (compute_rst_n)
  );

  reset_sync u_fabric_reset_sync_clk (
    .clk       (clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n_clk_sync)
  );

  sync_2ff #(.WIDTH(1)) u_fabric_reset_2ff_clk (
    .clk (clk),
    .rst (1'b0),
    .d   (fabric_rst_n_clk_sync),
    .q   (fabric_rst_n_clk)
  );

  reset_sync u_fabric_reset_sync_fab (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n_fab_sync)
  );

  sync_2ff #(.WIDTH(1)) u_fabric_reset_2ff_fab (
    .clk (fabric_clk),
    .rst (1'b0),
    .d   (fabric_rst_n_fab_sync),
    .q   (fabric_rst_n_fab)
  );

  assign compute_rst = ~compute_rst_n;
  assign fabric_rst_clk = ~fabric_rst_n_clk;
  assign fabric_rst = ~fabric_rst_n_fab;

  // capture and buffer states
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

  capture u_capture (
    .clk            (clk),
    .rst            (compute_rst),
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

  // peak stream
  logic         job_valid;
  logic         job_ready;
  peak_job_t    job;
  logic         order_valid;
  logic         order_ready;
  order_entry_t order;

  peak_in u_peak_in (
    .clk           (clk),
    .rst           (compute_rst),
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

  // SRAM bank: capture writes one macro while the mixer reads another
  logic        rd_en;
  logic [2:0]  rd_index;
  logic [7:0]  rd_addr;
  logic [63:0] rd_data;
  logic [SRAM_COUNT-1:0][63:0] sram_rdata;
  logic [2:0]  rd_select;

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

  // read mux and its register, two cycles after the request
  always_ff @(posedge clk) begin
    rd_select <= rd_index;
    rd_data <= sram_rdata[rd_select];
  end

  // front end
  logic                       snap_valid;
  logic                       snap_ready;
  logic signed [SNAP_W-1:0]   snap_re;
  logic signed [SNAP_W-1:0]   snap_im;
  logic                       snap_last;
  chirp_job_t                 snap_job;

  mixer u_mixer (
    .clk            (clk),
    .rst            (compute_rst),
    .test_mode      (test_mode),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job            (job),
    .rd_en          (rd_en),
    .rd_index       (rd_index),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .snap_valid     (snap_valid),
    .snap_ready     (snap_ready),
    .snap_re        (snap_re),
    .snap_im        (snap_im),
    .snap_last      (snap_last),
    .snap_job       (snap_job)
  );

  logic       cov_valid;
  logic       cov_ready;
  cov_block_t cov;

  covariance u_covariance (
    .clk        (clk),
    .rst        (compute_rst),
    .test_mode  (test_mode),
    .snap_valid (snap_valid),
    .snap_ready (snap_ready),
    .snap_re    (snap_re),
    .snap_im    (snap_im),
    .snap_last  (snap_last),
    .snap_job   (snap_job),
    .cov_valid  (cov_valid),
    .cov_ready  (cov_ready),
    .cov        (cov)
  );

  // solver
  logic         eig_valid;
  logic         eig_ready;
  eigen_block_t eig;

  jacobi u_jacobi (
    .clk       (clk),
    .rst       (compute_rst),
    .test_mode (test_mode),
    .cov_valid (cov_valid),
    .cov_ready (cov_ready),
    .cov       (cov),
    .eig_valid (eig_valid),
    .eig_ready (eig_ready),
    .eig       (eig)
  );

  // back end
  logic          res_valid;
  logic          res_ready;
  chirp_result_t res;

  order_freq u_order_freq (
    .clk       (clk),
    .rst       (compute_rst),
    .test_mode (test_mode),
    .eig_valid (eig_valid),
    .eig_ready (eig_ready),
    .eig       (eig),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res       (res)
  );

  logic        rec_valid;
  logic        rec_ready;
  logic        rec_last;
  logic [63:0] rec_data;

  pairing u_pairing (
    .clk           (clk),
    .rst           (compute_rst),
    .fabric_rst    (fabric_rst_clk),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res           (res),
    .order_valid   (order_valid),
    .order_ready   (order_ready),
    .order         (order),
    .dropped_count (dropped_count),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_last      (rec_last),
    .rec_data      (rec_data)
  );

  det_fifo u_det_fifo (
    .clk            (clk),
    .rst            (compute_rst),
    .wr_fabric_rst  (fabric_rst_clk),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_last       (rec_last),
    .rec_data       (rec_data),
    .fabric_clk     (fabric_clk),
    .rd_fabric_rst  (fabric_rst),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
