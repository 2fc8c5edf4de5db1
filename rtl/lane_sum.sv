// Sum of the lane accumulators, rounding half up by OUT_SHIFT and saturation to 16-bit I and Q.
// The sum is taken in the cycle in which the accumulators hold the last tap of a computing slot,
// the rounding one cycle later, and the saturated word goes to the serializer with it.

module lane_sum
  import dbf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [NUM_SLOTS*ACC_BITS-1:0] acc_i,
  input  logic [NUM_SLOTS*ACC_BITS-1:0] acc_q,
  input  logic                          tap_last,
  input  logic [4:0]                    out_shift,

  output logic                          word_valid,
  output logic [31:0]                   word,
  output logic                          ev_saturated
);

  // Accumulators complete
  logic [LANE_DEPTH-1:0] lane_done;
  logic                  sum_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_done <= '0;
    end else begin
      lane_done <= {lane_done[LANE_DEPTH-2:0], tap_last};
    end
  end

  assign sum_load = lane_done[LANE_DEPTH-1];

  // Lane sum and rounding half
  // The half for rounding enters the same adder tree as the lanes, so the rounding stage is a
  // plain arithmetic shift. The lane sum stays within 30 bits, so adding the half never
  // overflows 32 bits.
  logic [ACC_BITS-1:0] half;
  logic [ACC_BITS-1:0] total_i;
  logic [ACC_BITS-1:0] total_q;

  assign half = (out_shift == 5'd0) ? '0 : (ACC_BITS'(1) << (out_shift - 5'd1));

  always_comb begin
    total_i = half;
    total_q = half;
    for (int k = 0; k < NUM_SLOTS; k++) begin
      total_i = total_i + acc_i[k * ACC_BITS +: ACC_BITS];
      total_q = total_q + acc_q[k * ACC_BITS +: ACC_BITS];
    end
  end

  logic                       sum_clk;
  logic                       sum_valid;
  logic signed [ACC_BITS-1:0] sum_i;
  logic signed [ACC_BITS-1:0] sum_q;
  logic [4:0]                 sum_shift;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      sum_shift <= '0;
    end else begin
      sum_i <= total_i;
      sum_q <= total_q;
      sum_shift <= out_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      sum_valid <= sum_load;
      word_valid <= sum_valid;
    end
  end

  // Rounding
  // The shift that the half was added for is registered with the sum, so a GEOM write between
  // the two stages never mixes two OUT_SHIFT values in one word.
  logic signed [ACC_BITS-1:0] rounded_i;
  logic signed [ACC_BITS-1:0] rounded_q;

  assign rounded_i = sum_i >>> sum_shift;
  assign rounded_q = sum_q >>> sum_shift;

  logic                       round_clk;
  logic signed [ACC_BITS-1:0] scaled_i;
  logic signed [ACC_BITS-1:0] scaled_q;

  clock_gate u_gate_round (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gclk        (round_clk)
  );

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
    end else begin
      scaled_i <= rounded_i;
      scaled_q <= rounded_q;
    end
  end

  // Saturation
  logic        over_i;
  logic        over_q;
  logic [15:0] out_i;
  logic [15:0] out_q;

  assign over_i = (scaled_i[ACC_BITS-1:15] != {(ACC_BITS - 15){scaled_i[15]}});
  assign over_q = (scaled_q[ACC_BITS-1:15] != {(ACC_BITS - 15){scaled_q[15]}});
  assign out_i = over_i ? {scaled_i[ACC_BITS-1], {15{!scaled_i[ACC_BITS-1]}}} : scaled_i[15:0];
  assign out_q = over_q ? {scaled_q[ACC_BITS-1], {15{!scaled_q[ACC_BITS-1]}}} : scaled_q[15:0];
  assign word = {out_i, out_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_saturated <= 1'b0;
    end else begin
      ev_saturated <= word_valid && (over_i || over_q);
    end
  end

endmodule
