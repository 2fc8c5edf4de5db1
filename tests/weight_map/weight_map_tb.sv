// Weight map bounds over SPI, with the combiner idle and enabled
`timescale 1ns/1ps

module weight_map_tb;

  // Pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rx_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq;
  wire         tx_clk;
  wire         tx_frame;
  wire  [3:0]  tx_data;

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
    .rx_clk       (rx_clk),
    .rx_frame     (1'b0),
    .rx_data      (24'd0),
    .tx_clk       (tx_clk),
    .tx_frame     (tx_frame),
    .tx_data      (tx_data)
  );

  // Board pull on spi_miso
  assign (weak0, weak1) spi_miso = 1'b1;

  // Registers and the weight map
  localparam logic [14:0] ID_ADDRESS = 15'h0000;
  localparam logic [14:0] CTRL_ADDRESS = 15'h0001;
  localparam logic [14:0] STATUS_ADDRESS = 15'h0006;
  localparam logic [31:0] COMB_EN = 32'h0000_0001;
  localparam logic [31:0] STATUS_CLEAR = 32'h0000_003F;
  localparam int TABLE_ERR = 2;
  localparam int WEIGHT_ERR = 3;
  localparam int WEIGHT_BASE = 'h4000;
  localparam int SLOT_WORDS = 'h400;
  localparam int SLOT_CODES = 8;

  // Word tags
  localparam logic [7:0] TAG_INSIDE = 8'hC3;
  localparam logic [7:0] TAG_OUTSIDE = 8'h96;
  localparam logic [7:0] TAG_ENABLED = 8'h5A;
  localparam logic [7:0] TAG_REFUSED = 8'h3C;

  // SPI timing
  localparam real HALF_NS = 50.0;
  localparam real LEAD_NS = 50.0;
  localparam real CS_HIGH_NS = 100.0;
  localparam real RESET_NS = 100.0;
  localparam real WATCHDOG_NS = 2_000_000.0;

  string test_name = "weight_map";
  real   period_ns = 10.0;
  int    slots = 0;
  int    failures = 0;

  function automatic void fail(input string reason);
    $display("%s: %s at %0.1f ns", test_name, reason, $realtime);
    failures++;
  endfunction

  // Clocks
  // rx_clk runs at the core rate with a fixed phase offset, so rst_n can leave its receive synchronizer.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * 0.31);
        forever #(period_ns / 2.0) rx_clk = ~rx_clk;
      end
    join_none
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL %s: watchdog at %0.1f ns", test_name, $realtime);
    $finish;
  end

  // SPI host, mode 0
  // Words of a burst sit in data and received from bit 63 down, one word per 32 bits.
  task automatic transfer(input bit write, input logic [14:0] address, input int count,
                          input logic [63:0] data, output logic [63:0] received);
    logic [87:0] frame;
    int          bits;
    frame = {write, address, 8'h00, data};
    bits = 24 + 32 * count;
    received = '0;
    spi_cs_n = 1'b0;
    spi_mosi = frame[87];
    #(LEAD_NS);

    for (int j = 0; j < bits; j++) begin
      if (j >= 24)
        received = {received[62:0], spi_miso};
      spi_sclk = 1'b1;
      #(HALF_NS);
      spi_sclk = 1'b0;
      spi_mosi = j + 1 < bits ? frame[86 - j] : 1'b0;
      #(HALF_NS);
    end

    spi_cs_n = 1'b1;
    #(CS_HIGH_NS);
    if (count == 1)
      received = received << 32;
  endtask

  task automatic write_words(input logic [14:0] address, input int count, input logic [63:0] data);
    logic [63:0] ignored;
    transfer(1'b1, address, count, data, ignored);
  endtask

  task automatic read_words(input logic [14:0] address, input int count, output logic [63:0] received);
    transfer(1'b0, address, count, '0, received);
  endtask

  task automatic write_register(input logic [14:0] address, input logic [31:0] value);
    write_words(address, 1, {value, 32'd0});
  endtask

  task automatic read_register(input logic [14:0] address, output logic [31:0] value);
    logic [63:0] received;
    read_words(address, 1, received);
    value = received[63:32];
  endtask

  task automatic check_status(input string after, input bit weight_error);
    logic [31:0] status;
    read_register(STATUS_ADDRESS, status);
    if (status[TABLE_ERR])
      fail($sformatf("STATUS %08h after %s, TABLE_ERR set", status, after));
    if (weight_error && !status[WEIGHT_ERR])
      fail($sformatf("STATUS %08h after %s, WEIGHT_ERR clear", status, after));
    if (!weight_error && status[WEIGHT_ERR])
      fail($sformatf("STATUS %08h after %s, WEIGHT_ERR set", status, after));
  endtask

  // Weight addresses
  function automatic bit in_map(input int address);
    return address >= WEIGHT_BASE && address < WEIGHT_BASE + SLOT_WORDS * slots;
  endfunction

  function automatic logic [31:0] pattern(input int address, input logic [7:0] tag);
    return {tag, 1'b0, 15'(address), ~8'(address)};
  endfunction

  function automatic logic [31:0] known(input int address);
    return pattern(address, in_map(address) ? TAG_INSIDE : TAG_OUTSIDE);
  endfunction

  // The edges come as 0x4000 alone, then the last word of slot k - 1 and the first of slot k in one
  // burst, up to the first word after slot 7.
  function automatic int edge_start(input int k);
    return k == 0 ? WEIGHT_BASE : WEIGHT_BASE + SLOT_WORDS * k - 1;
  endfunction

  function automatic int edge_count(input int k);
    return k == 0 ? 1 : 2;
  endfunction

  initial begin
    logic [31:0] id;
    logic [63:0] words;
    logic [31:0] got;
    logic [31:0] expected;
    int          start;
    string       outside;

    // Reset
    // From a random start, a reset held from time 0 gives no edge to flops whose clock is stopped,
    // and CTRL.CORE_RESET may start set. rst_n is therefore pulsed three times, and an empty
    // transfer resets the SPI side.
    #1;
    for (int k = 0; k < 3; k++) begin
      rst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
      #(RESET_NS);
    end
    spi_cs_n = 1'b0;
    #(CS_HIGH_NS);
    spi_cs_n = 1'b1;
    #(CS_HIGH_NS);

    // Slot count
    read_register(ID_ADDRESS, id);
    slots = int'(id[7:0]);
    if (id[31:8] !== 24'h0DBF01 || slots < 3 || slots > 5) begin
      $display("BENCH FAIL %s: ID %08h", test_name, id);
      $finish;
    end
    $display("%s: ID %08h, %0d slots", test_name, id, slots);

    // Edge words with the combiner idle
    write_register(STATUS_ADDRESS, STATUS_CLEAR);
    for (int k = 0; k <= SLOT_CODES; k++) begin
      start = edge_start(k);
      write_words(15'(start), edge_count(k), {known(start), known(start + 1)});
    end
    check_status("edge word writes with COMB_EN clear", 1'b0);

    // Slots outside the map with the combiner enabled
    outside = $sformatf("slots %0d to %0d (outside the map)", slots, SLOT_CODES - 1);
    write_register(CTRL_ADDRESS, COMB_EN);
    for (int k = slots; k < SLOT_CODES; k++) begin
      for (int last = 0; last < 2; last++) begin
        start = WEIGHT_BASE + SLOT_WORDS * k + (SLOT_WORDS - 1) * last;
        write_words(15'(start), 1, {pattern(start, TAG_ENABLED), 32'd0});
      end
    end
    check_status({"writes to ", outside, " with COMB_EN set"}, 1'b0);
    write_register(STATUS_ADDRESS, STATUS_CLEAR);

    for (int k = slots; k < SLOT_CODES; k++) begin
      for (int last = 0; last < 2; last++) begin
        start = WEIGHT_BASE + SLOT_WORDS * k + (SLOT_WORDS - 1) * last;
        read_words(15'(start), 1, words);
        if (words[63:32] !== 32'd0)
          fail($sformatf("read of %04h with COMB_EN set gave %08h, expected 0", start, words[63:32]));
      end
    end
    check_status({"reads of ", outside, " with COMB_EN set"}, 1'b0);

    // Refused write inside the map
    write_words(15'(WEIGHT_BASE), 1, {pattern(WEIGHT_BASE, TAG_REFUSED), 32'd0});
    check_status("write of 4000 with COMB_EN set", 1'b1);

    // Read back with the combiner idle
    write_register(CTRL_ADDRESS, 32'd0);
    write_register(STATUS_ADDRESS, STATUS_CLEAR);
    for (int k = 0; k <= SLOT_CODES; k++) begin
      start = edge_start(k);
      read_words(15'(start), edge_count(k), words);
      for (int w = 0; w < edge_count(k); w++) begin
        got = words[63 - 32 * w -: 32];
        expected = in_map(start + w) ? known(start + w) : 32'd0;
        if (got !== expected)
          fail($sformatf("read of %04h gave %08h, expected %08h", start + w, got, expected));
      end
    end
    check_status("edge word reads with COMB_EN clear", 1'b0);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    end
    $finish;
  end

endmodule
