// Bobwhite-DBF core: resets and the connections between the units

module dbf_core
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_clk,
  input  logic        rx_frame,
  input  logic [23:0] rx_data,

  input  logic        pulse_strobe,
  input  logic        tile_strobe,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_mode,

  output logic        tx_clk,
  output logic        tx_frame,
  output logic [3:0]  tx_data,
  output logic        irq
);

  // Register bank outputs
  logic        comb_en;
  logic        core_reset;
  logic        rx_reset;
  logic [15:0] win_delay;
  logic [15:0] win_length;
  logic [2:0]  dem_shift;
  logic [3:0]  post_shift;
  logic [4:0]  out_shift;
  logic        dem_active;
  logic        ang_active;

  // Resets
  // The register-bit resets are blocked under test_mode, so every flop then resets from rst_n.
  logic chip_rst_n;
  logic rx_rst_in;
  logic rx_rst_n;
  logic fifo_rst_n;
  logic core_rst_n;

  reset_sync u_rst_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (chip_rst_n)
  );

  assign rx_rst_in = rst_n && !(rx_reset && !test_mode);

  reset_sync u_rst_rx (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_in),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n)
  );

  assign fifo_rst_n = chip_rst_n && !(rx_reset && !test_mode);
  assign core_rst_n = chip_rst_n && !(core_reset && !test_mode);

  // Receive capture and FIFO
  logic                 rx_word_valid;
  logic [WORD_BITS-1:0] rx_word;
  logic                 overflow_toggle;
  logic                 rd_flush;
  logic                 rd_pop;
  logic                 rd_valid;
  logic [WORD_BITS-1:0] rd_data;

  rx_capture u_rx_capture (
    .rx_clk     (rx_clk),
    .rst_n      (rx_rst_n),
    .rx_frame   (rx_frame),
    .rx_data    (rx_data),
    .word_valid (rx_word_valid),
    .word       (rx_word)
  );

  rx_fifo u_rx_fifo (
    .wr_clk          (rx_clk),
    .wr_rst_n        (rx_rst_n),
    .wr_valid        (rx_word_valid),
    .wr_data         (rx_word),
    .overflow_toggle (overflow_toggle),
    .rd_clk          (clk),
    .rd_rst_n        (fifo_rst_n),
    .rd_follow       (core_reset),
    .rd_flush        (rd_flush),
    .rd_pop          (rd_pop),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .scan_en         (scan_en)
  );

  // Element history and slot sequencer
  logic                  slot_start;
  logic                  slot_wait_long;
  logic                  recenter;
  logic                  next_window;
  logic [BIN_BITS-1:0]   next_bin;
  logic [WORD_BITS-1:0]  tap_bus;
  logic [FIRST_BITS-1:0] tap_first;
  logic                  tap_valid;
  logic                  tap_start;
  logic                  tap_last;
  logic                  ev_overflow;
  logic                  ev_recentered;

  elem_history u_history (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fifo_rst_n      (fifo_rst_n),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_pop          (rd_pop),
    .rd_flush        (rd_flush),
    .overflow_toggle (overflow_toggle),
    .ev_overflow     (ev_overflow),
    .slot_start      (slot_start),
    .slot_wait_long  (slot_wait_long),
    .slot_compute    (next_window && comb_en),
    .slot_bin        (next_bin),
    .recenter        (recenter),
    .ev_recentered   (ev_recentered),
    .tap_bus         (tap_bus),
    .tap_first       (tap_first),
    .tap_valid       (tap_valid),
    .tap_start       (tap_start),
    .tap_last        (tap_last)
  );

  // Geometry and window logic
  logic        pulse_accept;
  logic        tile_edge;
  logic        ev_strobe_early;
  logic        window_open;
  logic        fetch;
  logic [10:0] dem_word;
  logic [7:0]  post;
  logic [31:0] dem_word_at;
  logic [15:0] dem_height_after;
  logic [31:0] angle_word;

  geometry u_geometry (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .chip_rst_n      (chip_rst_n),
    .scan_en         (scan_en),
    .pulse_strobe    (pulse_strobe),
    .tile_strobe     (tile_strobe),
    .slot_start      (slot_start),
    .slot_wait_long  (slot_wait_long),
    .recenter        (recenter),
    .win_delay       (win_delay),
    .win_length      (win_length),
    .dem_shift       (dem_shift),
    .post_shift      (post_shift),
    .pulse_accept    (pulse_accept),
    .tile_edge       (tile_edge),
    .ev_strobe_early (ev_strobe_early),
    .window_open     (window_open),
    .fetch           (fetch),
    .dem_word        (dem_word),
    .post            (post),
    .dem_word_at      (dem_word_at),
    .dem_height_after (dem_height_after),
    .angle_word      (angle_word),
    .next_window     (next_window),
    .next_bin        (next_bin)
  );

  // Table access from the register bank
  logic        tbl_valid;
  logic        tbl_write;
  logic [1:0]  tbl_target;
  logic        tbl_bank;
  logic [12:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic        dem_rvalid;
  logic [31:0] dem_rdata;
  logic        angle_rvalid;
  logic [31:0] angle_rdata;
  logic        weight_rvalid;
  logic [31:0] weight_rdata;

  // Memory BIST pattern
  logic                  bist_en;
  logic                  pat_men;
  logic                  pat_wen;
  logic                  pat_ren;
  logic [9:0]            pat_addr;
  logic                  pat_data;
  logic                  pat_check;
  logic [NUM_MACROS-1:0] collar_fail;
  logic                  bist_done;
  logic                  bist_fail;
  logic [15:0]           bist_fail_vec;

  // DEM and angle stores
  dem_store u_dem_store (
    .clk        (clk),
    .rst_n      (chip_rst_n),
    .scan_en    (scan_en),
    .read       (fetch),
    .read_bank  (dem_active),
    .read_word  (dem_word),
    .word_at      (dem_word_at),
    .height_after (dem_height_after),
    .tbl_valid  (tbl_valid && (tbl_target == 2'd0)),
    .tbl_write  (tbl_write),
    .tbl_bank   (tbl_bank),
    .tbl_addr   (tbl_addr[10:0]),
    .tbl_wdata  (tbl_wdata),
    .tbl_rvalid (dem_rvalid),
    .tbl_rdata  (dem_rdata),
    .bist_en    (bist_en),
    .pat_men    (pat_men),
    .pat_wen    (pat_wen),
    .pat_ren    (pat_ren),
    .pat_addr   (pat_addr),
    .pat_data   (pat_data),
    .pat_check  (pat_check),
    .bist_fail  (collar_fail[3:0])
  );

  angle_store u_angle_store (
    .clk        (clk),
    .rst_n      (chip_rst_n),
    .scan_en    (scan_en),
    .read       (fetch),
    .read_bank  (ang_active),
    .read_post  (post),
    .word       (angle_word),
    .tbl_valid  (tbl_valid && (tbl_target == 2'd1)),
    .tbl_write  (tbl_write),
    .tbl_bank   (tbl_bank),
    .tbl_addr   (tbl_addr[7:0]),
    .tbl_wdata  (tbl_wdata),
    .tbl_rvalid (angle_rvalid),
    .tbl_rdata  (angle_rdata),
    .bist_en    (bist_en),
    .pat_men    (pat_men),
    .pat_wen    (pat_wen),
    .pat_ren    (pat_ren),
    .pat_addr   (pat_addr),
    .pat_data   (pat_data),
    .pat_check  (pat_check),
    .bist_fail  (collar_fail[5:4])
  );

  // Weight store
  logic                             weights_idle;
  logic [NUM_SLOTS*WEIGHT_BITS-1:0] weight;

  weight_store u_weight_store (
    .clk          (clk),
    .rst_n        (chip_rst_n),
    .scan_en      (scan_en),
    .slot_start   (slot_start),
    .slot_compute (next_window && comb_en),
    .slot_bin     (next_bin),
    .weights_idle (weights_idle),
    .weight       (weight),
    .tbl_valid    (tbl_valid && (tbl_target == 2'd2)),
    .tbl_write    (tbl_write),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rvalid   (weight_rvalid),
    .tbl_rdata    (weight_rdata),
    .bist_en      (bist_en),
    .pat_men      (pat_men),
    .pat_wen      (pat_wen),
    .pat_ren      (pat_ren),
    .pat_addr     (pat_addr),
    .pat_data     (pat_data),
    .pat_check    (pat_check),
    .bist_fail    (collar_fail[NUM_MACROS-1:6])
  );

  // Combiner lanes
  logic [NUM_SLOTS*ACC_BITS-1:0] acc_i;
  logic [NUM_SLOTS*ACC_BITS-1:0] acc_q;

  // Lane stage flags
  // The lanes share one set, because flat synthesis would merge five equal copies anyway.
  logic sample_valid;
  logic sample_start;
  logic product_valid;
  logic product_start;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
      sample_start <= 1'b0;
      product_valid <= 1'b0;
      product_start <= 1'b0;
    end else begin
      sample_valid <= tap_valid;
      sample_start <= tap_start;
      product_valid <= sample_valid;
      product_start <= sample_start;
    end
  end

  for (genvar k = 0; k < NUM_SLOTS; k++) begin : g_lane
    combiner_lane #(.LANE(k)) u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .tap_bus       (tap_bus),
      .tap_first     (tap_first),
      .tap_valid     (tap_valid),
      .sample_valid  (sample_valid),
      .product_valid (product_valid),
      .product_start (product_start),
      .weight        (weight[k * WEIGHT_BITS +: WEIGHT_BITS]),
      .acc_i         (acc_i[k * ACC_BITS +: ACC_BITS]),
      .acc_q         (acc_q[k * ACC_BITS +: ACC_BITS])
    );
  end

  // Lane sum and output
  logic        word_valid;
  logic [31:0] word;
  logic        ev_saturated;

  lane_sum u_lane_sum (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .acc_i        (acc_i),
    .acc_q        (acc_q),
    .tap_last     (tap_last),
    .out_shift    (out_shift),
    .word_valid   (word_valid),
    .word         (word),
    .ev_saturated (ev_saturated)
  );

  tx_serializer u_tx_serializer (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .load     (word_valid),
    .word     (word),
    .bist_mode (bist_mode),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .tx_clk   (tx_clk),
    .tx_frame (tx_frame),
    .tx_data  (tx_data)
  );

  // SPI slave and registers
  logic        req_valid;
  logic        req_write;
  logic [14:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic [31:0] resp_rdata;

  spi_slave u_spi_slave (
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .clk        (clk),
    .clk_rst_n  (chip_rst_n),
    .test_mode  (test_mode),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .resp_valid (resp_valid),
    .resp_rdata (resp_rdata),
    .scan_en    (scan_en)
  );

  // Each store drives its read data only while it answers, so the answers are ORed.
  reg_bank #(.NUM_SLOTS(NUM_SLOTS)) u_reg_bank (
    .clk             (clk),
    .rst_n           (chip_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .resp_valid      (resp_valid),
    .resp_rdata      (resp_rdata),
    .comb_en         (comb_en),
    .core_reset      (core_reset),
    .rx_reset        (rx_reset),
    .win_delay       (win_delay),
    .win_length      (win_length),
    .dem_shift       (dem_shift),
    .post_shift      (post_shift),
    .out_shift       (out_shift),
    .dem_active      (dem_active),
    .ang_active      (ang_active),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_target      (tbl_target),
    .tbl_bank        (tbl_bank),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_rvalid      (dem_rvalid || angle_rvalid || weight_rvalid),
    .tbl_rdata       (dem_rdata | angle_rdata | weight_rdata),
    .pulse_accept    (pulse_accept),
    .tile_edge       (tile_edge),
    .weights_idle    (weights_idle),
    .ev_overflow     (ev_overflow),
    .ev_strobe_early (ev_strobe_early),
    .ev_recentered   (ev_recentered),
    .ev_saturated    (ev_saturated),
    .window_open     (window_open),
    .bist_mode       (bist_mode),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_vec   (bist_fail_vec),
    .irq             (irq)
  );

  // Memory BIST sequencer
  mbist_ctrl u_mbist_ctrl (
    .clk         (clk),
    .rst_n       (chip_rst_n),
    .bist_mode   (bist_mode),
    .bist_en     (bist_en),
    .pat_men     (pat_men),
    .pat_wen     (pat_wen),
    .pat_ren     (pat_ren),
    .pat_addr    (pat_addr),
    .pat_data    (pat_data),
    .pat_check   (pat_check),
    .done        (bist_done),
    .fail        (bist_fail),
    .fail_vec    (bist_fail_vec),
    .collar_fail (16'(collar_fail))
  );

endmodule
