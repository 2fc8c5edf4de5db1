// Output serializer: a 32-bit word over eight bit-times on four pins, most significant bit first,
// with tx_frame on bit-time 0. The pins are driven straight from flops, which in BIST mode hold
// done and fail on tx_data[0] and tx_data[1]. tx_clk is the core clock through one inverting clock
// cell, which the flow follows with delay cells.

module tx_serializer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load,
  input  logic [31:0] word,

  input  logic        bist_mode,
  input  logic        bist_done,
  input  logic        bist_fail,

  output logic        tx_clk,
  output logic        tx_frame,
  output logic [3:0]  tx_data
);

  // Forwarded clock
  sg13g2_inv_4 u_tx_clk_inv (
    .A (clk),
    .Y (tx_clk)
  );

  // Bit-time counter
  logic       active;
  logic [2:0] bit_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      bit_time <= 3'd0;
      tx_frame <= 1'b0;
    end else begin
      tx_frame <= load && !bist_mode;
      if (load) begin
        active <= 1'b1;
        bit_time <= 3'd0;
      end else if (active) begin
        active <= (bit_time != 3'd7);
        bit_time <= bit_time + 3'd1;
      end
    end
  end

  // Shift register
  // Each pin takes the top bit of its byte. The byte shifts in zeros, so the pins fall
  // low after bit-time 7 unless the next word loads.
  logic        shift_clk;
  logic [31:0] shift;

  clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (load || active || bist_mode),
    .test_enable (scan_en),
    .gclk        (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (bist_mode) begin
      shift <= {16'd0, bist_fail, 7'd0, bist_done, 7'd0};
    end else if (load) begin
      shift <= word;
    end else begin
      for (int b = 0; b < 4; b++) begin
        shift[8 * b +: 8] <= {shift[8 * b +: 7], 1'b0};
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_pin
    assign tx_data[b] = shift[8 * b + 7];
  end

endmodule
