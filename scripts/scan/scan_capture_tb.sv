// Scan capture on the chip netlist: random loads, one tester clock pulse each, unloads checked flop by flop
`timescale 1ns / 1ps

module scan_capture_tb;
  `include "capture_tables.svh"

  localparam int CLOCK_COUNT = 3;
  localparam int ROUNDS = 2;
  localparam int CAPTURES = CLOCK_COUNT * ROUNDS;
  localparam string CLOCK_NAME [CLOCK_COUNT] = '{"clk", "rx_clk", "spi_sclk"};

  logic [CLOCK_COUNT-1:0] tester_clock = '0;
  wire clk = tester_clock[0];
  wire rx_clk = tester_clock[1];
  wire spi_sclk = tester_clock[2];
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic bist_mode = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic rx_frame = 1'b0;
  logic pulse_strobe = 1'b0;
  logic tile_strobe = 1'b0;
  logic [23:0] rx_functional = '0;
  wire [23:0] rx_data;
  wire tx_clk;
  wire tx_frame;
  wire [3:0] tx_data;
  wire spi_miso;
  wire irq;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "capture_pins.svh"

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

  `include "capture_probes.svh"

  bit load [CAPTURES+1][CHAINS][MAX_LENGTH];
  bit unload [CAPTURES][CHAINS][MAX_LENGTH];
  bit data_before_rise [FLOPS];
  bit data_before_fall [FLOPS];
  bit state_after_load [FLOPS];
  bit gate_open [GATE_PATHS];
  bit expected [CAPTURES][FLOPS];
  bit known [CAPTURES][FLOPS];
  bit load_right [CAPTURES][FLOPS];

  int compared [CHAINS][CLOCK_COUNT];
  int unknown [CHAINS][CLOCK_COUNT];
  int wrong [CHAINS][CLOCK_COUNT];

  // Expected state of every flop after capture number p, from its load, its clock gates and its D
  task automatic expect_capture(input int p);
    int pulsed = p % CLOCK_COUNT;
    int clocked = 0;
    int falling = 0;
    int moved = 0;
    int held = 0;
    int changed = 0;
    int unknown_count = 0;
    int load_wrong = 0;
    for (int i = 0; i < FLOPS; i++) begin
      bit loaded = load[p][CHAIN[i]][MAX_LENGTH - 1 - POSITION[i]] ^ LOAD_INVERT[i];
      bit open = GATE_PATH[i] < 0 || gate_open[GATE_PATH[i]];
      load_right[p][i] = state_after_load[i] == loaded;
      load_wrong += int'(!load_right[p][i]);
      expected[p][i] = loaded;
      known[p][i] = 1'b1;
      if (CLOCK[i] == pulsed) begin
        if (GATE_PATH[i] >= 0 && GATE_UNKNOWN[GATE_PATH[i]])
          known[p][i] = 1'b0;
        else if (!open)
          held++;
        else begin
          clocked++;
          falling += int'(FALLING[i]);
          moved += int'(FALLING[i] && data_before_fall[i] != data_before_rise[i]);
          known[p][i] = !DATA_UNKNOWN[i];
          expected[p][i] = FALLING[i] ? data_before_fall[i] : data_before_rise[i];
        end
      end
      unknown_count += int'(!known[p][i]);
      changed += int'(known[p][i] && expected[p][i] != loaded);
    end
    $display("capture %0d on %s: %0d flops clocked (%0d on the falling edge, %0d with D moved by the rising edge), ",
             p, CLOCK_NAME[pulsed], clocked, falling, moved,
             "%0d held by their clock gates, %0d unknown, %0d changed by the capture, %0d wrong after the load",
             held, unknown_count, changed, load_wrong);
  endtask

  initial begin
    int seed = 1;
    bit enable_stuck;
    bit enable_early;
    int total_compared = 0;
    int total_unknown = 0;
    int total_wrong = 0;
    int load_wrong = 0;

    enable_stuck = $test$plusargs("scan_en_high");
    enable_early = $test$plusargs("scan_en_rising");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("seed %0d, %0d captures", seed, CAPTURES);
    if (enable_stuck)
      $display("scan_en left high through every capture pulse");
    if (enable_early)
      $display("scan_en changed 5 and 10 ns after the rising edge");
    for (int p = 0; p <= CAPTURES; p++)
      for (int c = 0; c < CHAINS; c++)
        for (int k = 0; k < MAX_LENGTH; k++)
          load[p][c][k] = bit'($urandom % 2);

    // Tester cycles of 40 ns: the pulsed clocks are high from 0 to 20 ns, scan_in changes at 5 ns and
    // scan_out is read at 35 ns. All three clocks pulse in shift. Pattern p is loaded from its first
    // cycle, an idle cycle or the capture cycle of pattern p - 1, while pattern p - 1 is unloaded.
    // D pins are sampled 1 ns before the capture cycle's rising and falling edges.
    for (int p = 0; p <= CAPTURES; p++) begin
      for (int k = 0; k <= MAX_LENGTH; k++) begin
        automatic bit capture_cycle = p > 0 && k == 0;
        automatic bit last_shift = p < CAPTURES && k == MAX_LENGTH;
        // scan_en changes at the two ends of its window in turn
        automatic real enable_time = (enable_early ? 0.0 : 20.0) + ((p % 2 == 0) ? 5.0 : 10.0);

        if (capture_cycle)
          tester_clock = CLOCK_COUNT'(1 << ((p - 1) % CLOCK_COUNT));
        else if (p == 0 && k == 0)
          tester_clock = '0;
        else
          tester_clock = '1;
        fork
          begin
            #(enable_time);
            if (capture_cycle)
              scan_en = 1'b1;
            if (last_shift && !enable_stuck)
              scan_en = 1'b0;
          end
          begin
            #5;
            for (int c = 0; c < CHAINS; c++)
              scan_in[c] = k < MAX_LENGTH ? load[p][c][k] : 1'b0;
            if (k == 1) begin
              rx_functional = $urandom;
              {spi_cs_n, spi_mosi, rx_frame, pulse_strobe, tile_strobe} = 5'($urandom);
            end
            #14;
            if (capture_cycle)
              sample_data(data_before_fall);
            #1;
            tester_clock = '0;
            #15;
            if (p > 0 && k < MAX_LENGTH)
              for (int c = 0; c < CHAINS; c++)
                unload[p - 1][c][k] = scan_out[c];
            #4;
            if (last_shift) begin
              sample_data(data_before_rise);
              sample_state(state_after_load);
              sample_gates(gate_open);
            end
            if (capture_cycle)
              expect_capture(p - 1);
            #1;
          end
        join
      end
    end

    // Compare every unloaded bit with its flop's expectation. Each inverting link between the flop
    // and scan_out inverts the bit once.
    for (int p = 0; p < CAPTURES; p++)
      for (int i = 0; i < FLOPS; i++) begin
        automatic int c = CHAIN[i];
        automatic bit observed = unload[p][c][LENGTH[c] - 1 - POSITION[i]] ^ UNLOAD_INVERT[i];
        load_wrong += int'(!load_right[p][i]);
        if (!known[p][i])
          unknown[c][p % CLOCK_COUNT]++;
        else begin
          compared[c][p % CLOCK_COUNT]++;
          if (observed != expected[p][i]) begin
            if (wrong[c][p % CLOCK_COUNT] < 3)
              $display("wrong: capture %0d on %s, chain %0d position %0d (%s), expected %0d, unloaded %0d",
                       p, CLOCK_NAME[p % CLOCK_COUNT], c, POSITION[i], NAME[i], expected[p][i], observed);
            wrong[c][p % CLOCK_COUNT]++;
          end
        end
      end

    for (int c = 0; c < CHAINS; c++) begin
      automatic int chain_compared = 0;
      automatic int chain_unknown = 0;
      automatic int chain_wrong = 0;
      for (int k = 0; k < CLOCK_COUNT; k++) begin
        chain_compared += compared[c][k];
        chain_unknown += unknown[c][k];
        chain_wrong += wrong[c][k];
      end
      $display("chain %0d (%s): %0d bits compared, %0d unknown, %0d wrong", c, CLOCK_NAME[CHAIN_CLOCK[c]],
               chain_compared, chain_unknown, chain_wrong);
    end
    for (int k = 0; k < CLOCK_COUNT; k++) begin
      automatic int clock_compared = 0;
      automatic int clock_unknown = 0;
      automatic int clock_wrong = 0;
      for (int c = 0; c < CHAINS; c++) begin
        clock_compared += compared[c][k];
        clock_unknown += unknown[c][k];
        clock_wrong += wrong[c][k];
      end
      $display("%s pulsed (%0d captures): %0d bits compared, %0d unknown, %0d wrong", CLOCK_NAME[k], ROUNDS,
               clock_compared, clock_unknown, clock_wrong);
      total_compared += clock_compared;
      total_unknown += clock_unknown;
      total_wrong += clock_wrong;
    end
    $display("load: %0d of %0d loaded flop states wrong", load_wrong, CAPTURES * FLOPS);
    $display("result: %0d bits compared, %0d unknown, %0d wrong", total_compared, total_unknown, total_wrong);
    if (total_wrong != 0 || load_wrong != 0)
      $fatal(1, "scan capture failed");
    $finish;
  end
endmodule
