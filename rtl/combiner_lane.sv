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
  input  logic                  sample_valid,
  input  logic                  product_valid,
  input  logic                  product_start,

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

  // Complex product
  // Each weight is Booth-recoded into six radix-4 digits (-2 to 2), so a real product has six
  // partial-product rows instead of twelve. A row is kept with its sign bit inverted, which
  // makes it a positive number offset by 2^13, and all offsets are taken off in one constant.
  localparam logic [PRODUCT_BITS-1:0] ROW_OFFSETS = PRODUCT_BITS'(2 * 8192 * 1365);

  function automatic logic [14:0] booth_row(logic [11:0] x, logic [2:0] digit, logic minus);
    logic        one;
    logic        two;
    logic        negate;
    logic [12:0] magnitude;
    logic [13:0] row;

    one = digit[0] ^ digit[1];
    two = (digit == 3'b011) || (digit == 3'b100);
    negate = digit[2] ^ minus;
    magnitude = two ? {x, 1'b0} : (one ? {x[11], x} : 13'd0);
    row = {magnitude[12], magnitude} ^ {14{negate}};
    return {negate, !row[13], row[12:0]};
  endfunction

  // Sum of x_a * w_a and x_b * w_b, each negated when its minus flag is set
  function automatic logic [PRODUCT_BITS-1:0] product_sum(
    logic [11:0] x_a, logic [11:0] w_a, logic minus_a,
    logic [11:0] x_b, logic [11:0] w_b, logic minus_b
  );
    logic [12:0]             digits_a;
    logic [12:0]             digits_b;
    logic [14:0]             row_a;
    logic [14:0]             row_b;
    logic [PRODUCT_BITS-1:0] sum;

    digits_a = {w_a, 1'b0};
    digits_b = {w_b, 1'b0};
    sum = -ROW_OFFSETS;
    for (int j = 0; j < 6; j++) begin
      row_a = booth_row(x_a, digits_a[2 * j +: 3], minus_a);
      row_b = booth_row(x_b, digits_b[2 * j +: 3], minus_b);
      sum = sum + (PRODUCT_BITS'(row_a[13:0]) << (2 * j)) + (PRODUCT_BITS'(row_a[14]) << (2 * j));
      sum = sum + (PRODUCT_BITS'(row_b[13:0]) << (2 * j)) + (PRODUCT_BITS'(row_b[14]) << (2 * j));
    end
    return sum;
  endfunction

  logic [11:0] x_i;
  logic [11:0] x_q;
  logic [11:0] w_i;
  logic [11:0] w_q;

  assign x_i = sample[23:12];
  assign x_q = sample[11:0];
  assign w_i = weight[23:12];
  assign w_q = weight[11:0];

  // The real part fits in 24 bits, because a 12-bit product reaches 2^22 but never -2^22.
  // A 25th bit would only repeat the sign, and flat synthesis would merge it into bit 23.
  logic                    product_clk;
  logic [PRODUCT_BITS-2:0] product_i;
  logic [PRODUCT_BITS-1:0] product_q;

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
      product_i <= (PRODUCT_BITS - 1)'(product_sum(x_i, w_i, 1'b0, x_q, w_q, 1'b1));
      product_q <= product_sum(x_i, w_q, 1'b0, x_q, w_i, 1'b0);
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
      acc_i <= base_i + ACC_BITS'($signed(product_i));
      acc_q <= base_q + ACC_BITS'($signed(product_q));
    end
  end

endmodule
