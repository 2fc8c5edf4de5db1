// Scan shift through every chain of the chip netlist: alternating bits, then random bits
`timescale 1ns / 1ps

module scan_shift_tb;
  `include "chains_params.svh"

  localparam int ALTERNATING = MAX_LENGTH + 32;
  localparam int CYCLES = 3 * MAX_LENGTH + 64;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic bist_mode = 1'b0;
  // spi_cs_n high, so that spi_miso carries its chain through the test_mode term of its enable
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic rx_frame = 1'b0;
  logic pulse_strobe = 1'b0;
  logic tile_strobe = 1'b0;
  wire [23:0] rx_data;
  wire tx_clk;
  wire tx_frame;
  wire [3:0] tx_data;
  wire spi_miso;
  wire irq;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "chains_pins.svh"

  // Shift at 25 MHz on all three clocks at once
  always #20 clk = ~clk;

  dbf_chip dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pulse_strobe (pulse_strobe),
    .tile_strobe  (tile_strobe),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode),
    .irq          (irq),
    .spi_sclk     (clk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .rx_clk       (clk),
    .rx_frame     (rx_frame),
    .rx_data      (rx_data),
    .tx_clk       (tx_clk),
    .tx_frame     (tx_frame),
    .tx_data      (tx_data)
  );

  bit stream_in [CHAINS][CYCLES];
  bit stream_out [CHAINS][CYCLES];

  int wrong [CHAINS][2 * MAX_LENGTH + 1];

  initial begin
    int failures = 0;

    for (int c = 0; c < CHAINS; c++)
      for (int t = 0; t < CYCLES; t++)
        stream_in[c][t] = t < ALTERNATING ? bit'((t + c) % 2) : bit'($urandom % 2);

    // Scan-in changes 5 ns after each rising edge, scan-out is sampled 5 ns before the next
    repeat (4) @(posedge clk);
    for (int t = 0; t < CYCLES; t++) begin
      #5;
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = stream_in[c][t];
      #30;
      for (int c = 0; c < CHAINS; c++)
        stream_out[c][t] = scan_out[c];
      @(posedge clk);
    end

    // Each chain's delay must be its listed length, with no bit wrong after it; a chain with an odd
    // number of inverting links delivers the inverse
    for (int c = 0; c < CHAINS; c++) begin
      int best;
      int listed_count;
      for (int delay = 1; delay <= 2 * MAX_LENGTH; delay++) begin
        wrong[c][delay] = 0;
        for (int t = delay; t < CYCLES; t++)
          if (stream_out[c][t] != (stream_in[c][t - delay] ^ INVERTED[c]))
            wrong[c][delay] = wrong[c][delay] + 1;
      end
      best = 1;
      for (int delay = 2; delay <= 2 * MAX_LENGTH; delay++)
        if (wrong[c][delay] < wrong[c][best])
          best = delay;
      listed_count = wrong[c][LENGTH[c]];
      $display("chain %0d: listed length %0d, measured %0d, %0d of %0d bits wrong at the listed length",
               c, LENGTH[c], best, listed_count, CYCLES - LENGTH[c]);
      if (listed_count != 0 || best != LENGTH[c])
        failures++;
    end
    $display("%0d passed, %0d failed", CHAINS - failures, failures);
    if (failures != 0)
      $fatal(1, "scan shift failed on %0d chains", failures);
    $finish;
  end
endmodule
