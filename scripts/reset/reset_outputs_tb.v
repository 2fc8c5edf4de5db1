// Control outputs of dbf_chip after a chip reset, in four-state simulation
`timescale 1ns / 10ps

module reset_outputs_tb;
  reg clk = 1'b0;
  reg rx_clk = 1'b0;
  reg rst_n = 1'b1;
  reg spi_sclk = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;
  reg rx_frame = 1'b0;
  reg [23:0] rx_data = 24'd0;
  reg pulse_strobe = 1'b0;
  reg tile_strobe = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg bist_mode = 1'b0;
  wire tx_clk;
  wire tx_frame;
  wire [3:0] tx_data;
  wire irq;
  wire spi_miso;

  // Board pull-up, since spi_miso is released while spi_cs_n is high
  pullup (spi_miso);

  // Core and receive clocks at 100 MHz, 3 ns apart
  always #5 clk = ~clk;
  initial #3 forever #5 rx_clk = ~rx_clk;

  dbf_chip dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pulse_strobe (pulse_strobe),
    .tile_strobe  (tile_strobe),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode),
    .irq          (irq),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .rx_clk       (rx_clk),
    .rx_frame     (rx_frame),
    .rx_data      (rx_data),
    .tx_clk       (tx_clk),
    .tx_frame     (tx_frame),
    .tx_data      (tx_data)
  );

  wire [7:0] outputs = {tx_clk, tx_frame, tx_data, irq, spi_miso};
  integer samples = 0;
  integer unknown = 0;

  // The reset falls at 10 ns, so that every asynchronous clear sees its edge, and is held for
  // 200 ns, twice the specified minimum. The outputs are sampled at both clock phases for
  // 40 cycles from 20 cycles after its release.
  initial begin
    #10 rst_n = 1'b0;
    #200 rst_n = 1'b1;
    repeat (20) @(posedge clk);
    repeat (80) begin
      #2.5;
      samples = samples + 1;
      if (^outputs === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("at %0t ns: tx_clk %b tx_frame %b tx_data %b irq %b spi_miso %b",
                   $time, tx_clk, tx_frame, tx_data, irq, spi_miso);
      end
      @(clk);
    end
    $display("%0d samples, %0d with an unknown control output", samples, unknown);
    if (unknown == 0)
      $display("PASS: no control output unknown after reset");
    else
      $display("FAIL: control outputs unknown after reset");
    $finish;
  end
endmodule
