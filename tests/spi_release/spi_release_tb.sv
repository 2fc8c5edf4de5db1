`timescale 1ns/1ps
// spi_miso at the start of a transfer that follows a read ending on a 1

module spi_release_tb;
  import dbf_pkg::*;

  // Pins
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq;
  wire        tx_clk;
  wire        tx_frame;
  wire  [3:0] tx_data;

  dbf_chip dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pulse_strobe (1'b0),
    .tile_strobe  (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .bist_mode    (1'b0),
    .irq          (irq),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .rx_clk       (clk),
    .rx_frame     (1'b0),
    .rx_data      (24'd0),
    .tx_clk       (tx_clk),
    .tx_frame     (tx_frame),
    .tx_data      (tx_data)
  );

  always #5 clk = !clk;

  // Board pull on spi_miso
  // A two-state simulator reads a released line as the pull, so the pull is flipped for a moment
  // to tell a released line from a driven one.
  logic pull = 1'b1;

  assign (weak0, weak1) spi_miso = pull;

  // Interface timing
  localparam real HALF_NS = 50.0;
  localparam real SETUP_NS = 50.0;
  localparam real CS_HIGH_NS = 100.0;
  localparam real ENABLE_NS = 10.0;
  localparam real RELEASE_NS = 10.0;
  localparam real PULL_STEP_NS = 0.001;

  localparam logic [31:0] ID_WORD = {16'h0DBF, 8'd1, 8'(NUM_SLOTS)};
  localparam logic [14:0] ID_ADDRESS = 15'h0000;
  localparam logic [14:0] DEM_B_ADDRESS = 15'h1800;

  // DEM bank B words: heights 100 and -100, then 200 and -200
  localparam logic [31:0] DEM_WORD_0 = 32'hFF9C_0064;
  localparam logic [31:0] DEM_WORD_1 = 32'hFF38_00C8;

  int failures = 0;

  function automatic void fail(input string reason);
    $display("FAIL at %0.3f ns: %s", $realtime, reason);
    failures++;
  endfunction

  task automatic wait_until(input real time_ns);
    #(time_ns - $realtime);
  endtask

  // Line state from the two pull levels
  typedef enum {LOW, HIGH, RELEASED, CONFLICT} line_state_t;

  task automatic probe(output line_state_t state);
    logic low;
    logic high;
    pull = 1'b0;
    #(PULL_STEP_NS);
    low = spi_miso;
    pull = 1'b1;
    #(PULL_STEP_NS);
    high = spi_miso;
    if (low === 1'b0 && high === 1'b1) begin
      state = RELEASED;
    end else if (low === 1'b0 && high === 1'b0) begin
      state = LOW;
    end else if (low === 1'b1 && high === 1'b1) begin
      state = HIGH;
    end else begin
      state = CONFLICT;
    end
  endtask

  // Transfer start and bits
  // The host sets spi_mosi after each falling edge and samples spi_miso at each rising edge. Every
  // transfer checks spi_miso low from the enable through the turnaround, whatever came before.
  task automatic transfer(input bit write, input logic [14:0] address, input logic [63:0] data,
                          input int bits, output logic [63:0] received);
    logic [87:0] frame;
    line_state_t state;
    real         start;
    frame = {write, address, 8'h00, data};
    received = '0;
    start = $realtime;
    spi_cs_n = 1'b0;
    spi_mosi = frame[87];

    wait_until(start + ENABLE_NS);
    probe(state);
    if (state != LOW)
      fail($sformatf("spi_miso %s %0.0f ns after spi_cs_n fell, expected LOW", state.name(), ENABLE_NS));

    for (int j = 0; j < bits; j++) begin
      wait_until(start + SETUP_NS + 2.0 * HALF_NS * j);
      if (j < 24 && spi_miso !== 1'b0)
        fail($sformatf("spi_miso %b at header bit %0d, expected 0", spi_miso, j));
      if (j >= 24)
        received = {received[62:0], spi_miso};
      spi_sclk = 1'b1;
      #(HALF_NS);
      spi_sclk = 1'b0;
      spi_mosi = j + 1 < bits ? frame[86 - j] : 1'b0;
    end
    wait_until(start + SETUP_NS + 2.0 * HALF_NS * bits);
  endtask

  // Transfer end
  // The data must hold their level while the pad is released, and the clear must come before the
  // next transfer, exactly the minimum high time later.
  task automatic end_transfer(input logic last_level);
    line_state_t state;
    real         rise;
    if (spi_miso !== last_level)
      fail($sformatf("spi_miso %b before spi_cs_n rose, expected %b", spi_miso, last_level));
    rise = $realtime;
    spi_cs_n = 1'b1;

    wait_until(rise + RELEASE_NS);
    if (dut.spi_miso_pin !== last_level)
      fail($sformatf("pad data %b %0.0f ns after spi_cs_n rose, expected %b held", dut.spi_miso_pin,
                     RELEASE_NS, last_level));
    for (int k = 0; k < 5; k++) begin
      wait_until(rise + RELEASE_NS + 20.0 * k);
      probe(state);
      if (state != RELEASED)
        fail($sformatf("spi_miso %s %0.0f ns after spi_cs_n rose, expected RELEASED", state.name(),
                       RELEASE_NS + 20.0 * k));
    end
    wait_until(rise + CS_HIGH_NS);
  endtask

  // spi_cs_n edges at a set phase after a rising clk edge
  task automatic align(input real phase_ns);
    @(posedge clk);
    #(phase_ns);
  endtask

  function automatic int lowest_one(input logic [31:0] word);
    for (int b = 0; b < 32; b++) begin
      if (word[b])
        return b;
    end
    return -1;
  endfunction

  // Full read of ID
  task automatic read_id(input logic last_level);
    logic [63:0] received;
    transfer(1'b0, ID_ADDRESS, '0, 56, received);
    if (received[31:0] !== ID_WORD)
      fail($sformatf("ID read %08h, expected %08h", received[31:0], ID_WORD));
    end_transfer(last_level);
  endtask

  // Watchdog
  initial begin
    #50000;
    fail("time-out");
    $finish;
  end

  initial begin
    logic [63:0] received;
    int          cut;
    int          failures_before;

    // Reset and arming
    #100;
    rst_n = 1'b1;
    #200;

    // Read of ID cut short with its lowest 1 on the line
    // spi_cs_n rises 1 ns after a clk edge, so the synchronized clear lands about 19 ns later.
    cut = lowest_one(ID_WORD);
    failures_before = failures;
    align(1.0);
    transfer(1'b0, ID_ADDRESS, '0, 24 + 31 - cut, received);
    if (received[31:0] !== ID_WORD >> (cut + 1))
      fail($sformatf("ID read cut short gave %08h, expected %08h", received[31:0], ID_WORD >> (cut + 1)));
    end_transfer(1'b1);
    read_id(1'b0);
    $display("read of ID cut short at bit %0d, then a full read: %0d failures", cut,
             failures - failures_before);

    // Full read of a DEM word whose look-ahead word has its top bit set
    // After a full word the line carries the top bit of the next word, which no register sets, so
    // a table word supplies the 1. spi_cs_n rises 1 ns before a clk edge, so the clear lands about
    // 11 ns later, just after the release time.
    failures_before = failures;
    align(9.0);
    transfer(1'b1, DEM_B_ADDRESS, {DEM_WORD_0, DEM_WORD_1}, 24 + 64, received);
    end_transfer(1'b0);
    transfer(1'b0, DEM_B_ADDRESS, '0, 24 + 32, received);
    if (received[31:0] !== DEM_WORD_0)
      fail($sformatf("DEM read %08h, expected %08h", received[31:0], DEM_WORD_0));
    end_transfer(DEM_WORD_1[31]);
    read_id(1'b0);
    $display("full read of DEM bank B with the next word's top bit on the line: %0d failures",
             failures - failures_before);

    if (failures == 0)
      $display("SPI RELEASE PASS");
    else
      $display("SPI RELEASE FAIL: %0d failures", failures);
    $finish;
  end

endmodule
