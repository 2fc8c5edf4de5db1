// One combiner slot: a complex multiply-accumulate over the eight taps of a sample.
// Every cycle of a slot the lane takes element first + LANE from the shared tap bus, while
// the weight register at its macro delivers the matching tap weight on the same edge.
// The complex product is formed in one stage and summed into 32-bit I and Q accumulators.
// The flag of tap 0 restarts the sum, so slots follow each other with no idle cycle.

module combiner_lane
  import dbf_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [WORD_BITS-1:0]  tap_bus,
  input  logic [FIRST_BITS-1:0] tap_first,
  input  logic                  tap_valid,
  input  logic                  tap_start,

  input  logic [WEIGHT_BITS-1:0] weight,

  output logic [ACC_BITS-1:0]   acc_i,
  output logic [ACC_BITS-1:0]   acc_q
);

  localparam int CHOICES = NUM_ELEMENTS - NUM_SLOTS + 1;
  localparam int PRODUCT_BITS = 25;

  // Element select
  logic [SAMPLE_BITS-1:0] element;

  always_comb begin
    element = tap_bus[LANE * SAMPLE_BITS +: SAMPLE_BITS];
    for (int c = 1; c < CHOICES; c++) begin
      if (tap_first == FIRST_BITS'(c)) begin
        element = tap_bus[(LANE + c) * SAMPLE_BITS +: SAMPLE_BITS];
      end
    end
  end

  // Sample register, aligned with the weight register
  logic                   sample_clk;
  logic [SAMPLE_BITS-1:0] sample;
  logic                   sample_valid;
  logic                   sample_start;

  clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (tap_valid),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= element;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_start <= 1'b0;
    end else begin
      sample_valid <= tap_valid;
      sample_start <= tap_start;
    end
  end

  // Complex product
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [11:0] w_i;
  logic signed [11:0] w_q;

  assign x_i = sample[23:12];
  assign x_q = sample[11:0];
  assign w_i = weight[23:12];
  assign w_q = weight[11:0];

  logic                           product_clk;
  logic signed [PRODUCT_BITS-1:0] product_i;
  logic signed [PRODUCT_BITS-1:0] product_q;
  logic                           product_valid;
  logic                           product_start;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= x_i * w_i - x_q * w_q;
      product_q <= x_i * w_q + x_q * w_i;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      product_start <= sample_start;
    end
  end

  // Accumulators
  // These run every cycle of a window, so they hold through an enable instead of a clock gate.
  logic [ACC_BITS-1:0] base_i;
  logic [ACC_BITS-1:0] base_q;

  assign base_i = product_start ? '0 : acc_i;
  assign base_q = product_start ? '0 : acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (product_valid) begin
      acc_i <= base_i + ACC_BITS'(product_i);
      acc_q <= base_q + ACC_BITS'(product_q);
    end
  end

endmodule
