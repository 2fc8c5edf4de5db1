`timescale 1ns/1ps
// GEOM.OUT_SHIFT rewritten over SPI during an echo window: every word rounded with one shift

module geom_write_tb;

  // Pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pulse_strobe = 1'b0;
  logic        tile_strobe = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        rx_clk = 1'b0;
  logic        rx_frame = 1'b0;
  logic [23:0] rx_data = 24'd0;
  wire         irq;
  wire         spi_miso;
  wire         tx_clk;
  wire         tx_frame;
  wire  [3:0]  tx_data;

  dbf_chip dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pulse_strobe (pulse_strobe),
    .tile_strobe  (tile_strobe),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .bist_mode    (1'b0),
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

  assign (weak0, weak1) spi_miso = 1'b1;

  // Run settings
  // 60 single-word SPI writes at 10 MHz with their gaps take up to 393 us (4,913 samples), so
  // the window is 5,000 samples long.
  localparam int WINDOW_LENGTH = 5000;
  localparam int WINDOW_DELAY = 16;
  localparam int WRITES = 60;
  localparam int GAP_MIN_PS = 200_000;
  localparam int GAP_MAX_PS = 900_000;
  localparam int SHIFT_WINDOW = 7;
  localparam int SHIFT_OTHER = 2;

  // Words launched this long after a write's last bit must carry its value
  // The write is performed within 10 cycles of its last bit (plus one for the clock crossing), and
  // reaches every word from the second slot that begins after that, at most 18 cycles later. That
  // slot's word launches 13 to 15 cycles after the slot start.
  localparam int SETTLE_CYCLES = 45;

  // Weight wi = 1 on one lane at one tap of bin 0
  localparam int WEIGHT_SLOT = 2;
  localparam int WEIGHT_TAP = 5;

  // DEM_SHIFT 7 and POST_SHIFT 8 keep the posts that a window reads within the first 32 words
  localparam logic [31:0] GEOM_LOW = 32'h0000_0087;
  localparam int TABLE_WORDS = 32;

  localparam logic [14:0] ID = 15'h0000;
  localparam logic [14:0] CTRL = 15'h0001;
  localparam logic [14:0] WIN_DELAY = 15'h0002;
  localparam logic [14:0] WIN_LENGTH = 15'h0003;
  localparam logic [14:0] GEOM = 15'h0004;
  localparam logic [14:0] BANKS = 15'h0005;
  localparam logic [14:0] STATUS = 15'h0006;
  localparam logic [14:0] DEM_B = 15'h1800;
  localparam logic [14:0] ANGLE_B = 15'h2100;
  localparam logic [14:0] WEIGHTS = 15'h4000;

  localparam longint PERIOD_PS = 10_000;
  localparam int MAX_SAMPLES = 16384;
  localparam int SHOWN_MISSES = 12;

  int failures = 0;

  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  function automatic void fail(input string reason);
    $display("FAIL at %0.3f ns: %s", $realtime, reason);
    failures++;
  endfunction

  // Fixed-seed generator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // Clocks
  // rx_clk runs at the core frequency with a fixed phase, which is frequency lock.
  always #5 clk = !clk;

  initial begin
    #3.3;
    forever #5 rx_clk = !rx_clk;
  end

  logic [191:0] sent [0:MAX_SAMPLES-1];
  longint       captured_ps [0:MAX_SAMPLES-1];
  int           samples_sent = 0;
  longint       last_clk_ps = 0;

  always @(posedge clk)
    last_clk_ps = now_ps();

  // Receive stream
  // Every sample is random on all eight elements. Bit-time b is driven 3 ns after an rx_clk edge
  // and captured at the next one, whose time is kept for bit-time 0.
  initial begin : receive_driver
    int           bit_time;
    logic [191:0] word;
    bit_time = 0;
    forever begin
      @(posedge rx_clk);
      if (bit_time == 1)
        captured_ps[samples_sent - 1] = now_ps();
      #3;
      if (bit_time == 0) begin
        if (samples_sent == MAX_SAMPLES) begin
          fail("receive stream longer than the sample store");
          $finish;
        end
        for (int k = 0; k < 6; k++)
          word[32 * k +: 32] = next_random();
        sent[samples_sent] = word;
        samples_sent++;
      end
      rx_frame = bit_time == 0;
      for (int e = 0; e < 8; e++) begin
        rx_data[3 * e + 2] = word[24 * e + 23 - bit_time];
        rx_data[3 * e + 1] = word[24 * e + 15 - bit_time];
        rx_data[3 * e]     = word[24 * e + 7 - bit_time];
      end
      bit_time = (bit_time + 1) % 8;
    end
  end

  // SPI host, mode 0
  logic [31:0] burst [0:63];
  logic [31:0] read_word;
  longint      last_bit_ps;

  task automatic spi_transfer(input bit write, input logic [14:0] address, input int words);
    logic [23:0] header;
    int          bits;
    header = {write, address, 8'h00};
    bits = 24 + 32 * words;
    read_word = '0;
    spi_cs_n = 1'b0;
    spi_mosi = header[23];
    #50;
    for (int j = 0; j < bits; j++) begin
      if (j >= 24)
        read_word = {read_word[30:0], spi_miso};
      spi_sclk = 1'b1;
      last_bit_ps = now_ps();
      #50;
      spi_sclk = 1'b0;
      if (j + 1 < 24)
        spi_mosi = header[22 - j];
      else if (j + 1 < bits && write)
        spi_mosi = burst[(j + 1 - 24) / 32][31 - (j + 1 - 24) % 32];
      else
        spi_mosi = 1'b0;
      #50;
    end
    spi_cs_n = 1'b1;
  endtask

  task automatic write_register(input logic [14:0] address, input logic [31:0] data);
    burst[0] = data;
    spi_transfer(1'b1, address, 1);
    #200;
  endtask

  task automatic check_register(input logic [14:0] address, input logic [31:0] expected,
                                input string name);
    spi_transfer(1'b0, address, 1);
    #200;
    if (read_word !== expected)
      fail($sformatf("%s read %08h, expected %08h", name, read_word, expected));
  endtask

  task automatic strobe(input bit tile);
    if (tile)
      tile_strobe = 1'b1;
    else
      pulse_strobe = 1'b1;
    #100;
    tile_strobe = 1'b0;
    pulse_strobe = 1'b0;
    #100;
  endtask

  // GEOM writes in the window
  longint write_end_ps [0:WRITES];
  int     write_shift [0:WRITES];
  int     writes_done = 0;

  // OUT_SHIFT of the latest write whose last bit came before the given time
  function automatic int shift_at(input longint time_ps);
    int shift;
    shift = write_shift[0];
    for (int k = 1; k <= writes_done; k++)
      if (write_end_ps[k] <= time_ps)
        shift = write_shift[k];
    return shift;
  endfunction

  // Rounding
  function automatic logic [15:0] round_part(input logic signed [11:0] x, input int half_shift,
                                             input int shift);
    logic signed [31:0] y;
    logic signed [31:0] v;
    y = 32'(x);
    v = (half_shift == 0) ? y : y + (32'sd1 <<< (half_shift - 1));
    v = v >>> shift;
    if (v > 32767)
      return 16'h7FFF;
    if (v < -32768)
      return 16'h8000;
    return v[15:0];
  endfunction

  function automatic logic [31:0] rounded(input logic [23:0] sample, input int half_shift,
                                          input int shift);
    return {round_part(sample[23:12], half_shift, shift), round_part(sample[11:0], half_shift, shift)};
  endfunction

  // Output deserializer
  logic [31:0] assembled;
  int          word_bit = 0;
  bit          in_word = 1'b0;
  longint      launch_ps;

  always @(posedge tx_clk) begin
    if (in_word) begin
      if (tx_frame)
        fail("tx_frame high inside a word");
      assembled[31 - word_bit] = tx_data[3];
      assembled[23 - word_bit] = tx_data[2];
      assembled[15 - word_bit] = tx_data[1];
      assembled[7 - word_bit] = tx_data[0];
      word_bit++;
      if (word_bit == 8) begin
        in_word = 1'b0;
        check_word(assembled, launch_ps);
      end
    end else if (tx_frame) begin
      in_word = 1'b1;
      launch_ps = last_clk_ps;
      assembled = '0;
      assembled[31] = tx_data[3];
      assembled[23] = tx_data[2];
      assembled[15] = tx_data[1];
      assembled[7] = tx_data[0];
      word_bit = 1;
    end else if (tx_data !== 4'd0) begin
      fail($sformatf("tx_data %b outside a word", tx_data));
    end
  end

  // Word check
  // The sample behind a word is the one captured 27 or 28 cycles before its launch, and the tap
  // puts the element's sample WEIGHT_TAP samples before it into the word. Every sample is random,
  // so a wrong alignment shows as a miss on nearly every word.
  int     words_seen = 0;
  int     words_high = 0;
  int     words_low = 0;
  int     words_either = 0;
  int     misses = 0;
  longint first_latency = -1;
  longint first_launch_ps = 0;
  longint last_launch_ps = 0;
  bit     write_seen [0:WRITES];
  int     switch_min = 1 << 30;
  int     switch_max = -1;
  int     switches = 0;

  function automatic void check_word(input logic [31:0] got, input longint launch);
    int           sample;
    longint       latency;
    int           cycles;
    logic [23:0]  x;
    int           shift_old;
    int           shift_new;
    logic [31:0]  expected_old;
    logic [31:0]  expected_new;
    bit           match_old;
    bit           match_new;
    int           shift_used;
    int           write;
    int           delay;

    words_seen++;
    if (words_seen == 1)
      first_launch_ps = launch;
    last_launch_ps = launch;

    sample = -1;
    for (int m = samples_sent - 1; m >= 0 && m >= samples_sent - 8; m--) begin
      cycles = int'((launch - captured_ps[m] + PERIOD_PS - 2) / PERIOD_PS);
      if (launch > captured_ps[m] && (cycles == 27 || cycles == 28))
        sample = m;
    end
    if (sample < WEIGHT_TAP) begin
      fail($sformatf("word %0d (%08h) has no sample captured 27 or 28 cycles before it", words_seen, got));
      return;
    end
    latency = launch - captured_ps[sample];
    if (first_latency < 0)
      first_latency = latency;
    else if (latency - first_latency > 500 || first_latency - latency > 500)
      fail($sformatf("word %0d launched %0d ps after its sample, the first after %0d ps", words_seen, latency,
                     first_latency));

    // Shifts written from SETTLE_CYCLES before the launch to the launch
    x = sent[sample - WEIGHT_TAP][24 * WEIGHT_SLOT +: 24];
    shift_old = shift_at(launch - SETTLE_CYCLES * PERIOD_PS);
    shift_new = shift_at(launch);
    expected_old = rounded(x, shift_old, shift_old);
    expected_new = rounded(x, shift_new, shift_new);
    match_old = got == expected_old;
    match_new = got == expected_new;

    if (!match_old && !match_new) begin
      misses++;
      if (misses <= SHOWN_MISSES) begin
        fail($sformatf("word %0d is %08h for sample %06h, expected %08h (OUT_SHIFT %0d) or %08h (OUT_SHIFT %0d)",
                       words_seen, got, x, expected_old, shift_old, expected_new, shift_new));
        if (got == rounded(x, shift_old, shift_new) || got == rounded(x, shift_new, shift_old))
          $display("  %08h is the half of OUT_SHIFT %0d with the shift of %0d", got,
                   got == rounded(x, shift_old, shift_new) ? shift_old : shift_new,
                   got == rounded(x, shift_old, shift_new) ? shift_new : shift_old);
      end else begin
        failures++;
      end
      return;
    end

    if (shift_old != shift_new && expected_old == expected_new) begin
      words_either++;
      return;
    end
    shift_used = match_new ? shift_new : shift_old;
    if (shift_used == SHIFT_WINDOW)
      words_high++;
    else
      words_low++;

    // Once a write's value is seen, the words after it keep it
    write = 0;
    for (int k = 1; k <= writes_done; k++)
      if (write_end_ps[k] <= launch)
        write = k;
    if (write > 0 && shift_used == write_shift[write] && !write_seen[write]) begin
      write_seen[write] = 1'b1;
      switches++;
      delay = int'((launch - write_end_ps[write]) / PERIOD_PS);
      if (delay < switch_min)
        switch_min = delay;
      if (delay > switch_max)
        switch_max = delay;
    end else if (write > 0 && shift_used != write_shift[write] && write_seen[write]) begin
      fail($sformatf("word %0d went back to OUT_SHIFT %0d after a word with OUT_SHIFT %0d", words_seen,
                     shift_used, write_shift[write]));
    end
  endfunction

  // Watchdog
  initial begin
    #2_000_000;
    fail("time-out");
    $finish;
  end

  initial begin
    int     slots;
    int     seed;
    longint gap_ps;
    longint window_end_ps;

    if ($value$plusargs("seed=%d", seed))
      random_state ^= longint'(seed) * 64'hD6E8_FEB8_6659_FD93;

    // Reset and ID
    #100;
    rst_n = 1'b1;
    #300;
    spi_transfer(1'b0, ID, 1);
    #200;
    slots = int'(read_word[7:0]);
    if (read_word[31:16] !== 16'h0DBF || slots < 3 || slots > 5) begin
      fail($sformatf("ID read %08h", read_word));
      $finish;
    end

    // Zero DEM and angle words in bank B
    // With every base and slope 0 the angle is 0, so the window uses bin 0 and first element 0,
    // and lane WEIGHT_SLOT takes element WEIGHT_SLOT.
    for (int k = 0; k < TABLE_WORDS; k++)
      burst[k] = '0;
    spi_transfer(1'b1, DEM_B, TABLE_WORDS);
    #200;
    spi_transfer(1'b1, ANGLE_B, TABLE_WORDS);
    #200;
    write_register(BANKS, 32'h3);
    strobe(1'b1);

    // Bin 0 weights of every slot
    for (int slot = 0; slot < slots; slot++) begin
      for (int tap = 0; tap < 8; tap++)
        burst[tap] = (slot == WEIGHT_SLOT && tap == WEIGHT_TAP) ? 32'h0000_1000 : 32'h0;
      spi_transfer(1'b1, WEIGHTS + 15'(slot * 1024), 8);
      #200;
    end
    for (int slot = 0; slot < slots; slot++)
      for (int tap = 0; tap < 8; tap++)
        check_register(WEIGHTS + 15'(slot * 1024 + tap),
                       (slot == WEIGHT_SLOT && tap == WEIGHT_TAP) ? 32'h0000_1000 : 32'h0, "weight");

    // Window setup, then both bank swaps at the strobe
    write_register(WIN_DELAY, WINDOW_DELAY);
    write_register(WIN_LENGTH, WINDOW_LENGTH);
    write_shift[0] = SHIFT_WINDOW;
    write_end_ps[0] = 0;
    write_register(GEOM, GEOM_LOW | (SHIFT_WINDOW << 8));
    write_register(CTRL, 32'h1);
    check_register(BANKS, 32'h0000_001F, "BANKS before the strobe");
    check_register(STATUS, 32'h0, "STATUS before the strobe");
    strobe(1'b0);

    // GEOM writes from the fourth window word on
    wait (words_seen >= 4);
    for (int k = 1; k <= WRITES; k++) begin
      gap_ps = GAP_MIN_PS + longint'(next_random() % (GAP_MAX_PS - GAP_MIN_PS + 1));
      #(real'(gap_ps) / 1000.0);
      write_shift[k] = (k % 2 == 1) ? SHIFT_OTHER : SHIFT_WINDOW;
      burst[0] = GEOM_LOW | (write_shift[k] << 8);
      spi_transfer(1'b1, GEOM, 1);
      write_end_ps[k] = last_bit_ps;
      writes_done = k;
    end
    $display("%0d GEOM writes from %0.1f us to %0.1f us, %0d window words by then", WRITES,
             real'(write_end_ps[1]) / 1.0e6, real'(write_end_ps[WRITES]) / 1.0e6, words_seen);

    // Rest of the window, then 2 us without words
    window_end_ps = first_launch_ps + longint'(WINDOW_LENGTH + 4) * 8 * PERIOD_PS;
    while (words_seen < WINDOW_LENGTH && now_ps() < window_end_ps)
      #100;
    #2000;
    if (write_end_ps[WRITES] > last_launch_ps - SETTLE_CYCLES * PERIOD_PS)
      fail("the last GEOM write ended too close to the end of the window");
    if (words_seen != WINDOW_LENGTH)
      fail($sformatf("%0d words seen, expected %0d", words_seen, WINDOW_LENGTH));
    if (switches != WRITES)
      fail($sformatf("the value of %0d of the %0d GEOM writes was seen on a word", switches, WRITES));
    if (words_high == 0 || words_low == 0)
      fail($sformatf("OUT_SHIFT %0d on %0d words and %0d on %0d words, expected both in use", SHIFT_WINDOW,
                     words_high, SHIFT_OTHER, words_low));

    check_register(GEOM, GEOM_LOW | (write_shift[WRITES] << 8), "GEOM after the window");
    check_register(BANKS, 32'h0000_0300, "BANKS after the window");
    check_register(STATUS, 32'h0, "STATUS after the window");

    $display("%0d words: %0d with OUT_SHIFT %0d, %0d with OUT_SHIFT %0d, %0d the same under both, %0d neither",
             words_seen, words_high, SHIFT_WINDOW, words_low, SHIFT_OTHER, words_either, misses);
    $display("latency %0.2f cycles; %0d writes seen taking effect, first new word %0d to %0d cycles after the last bit",
             real'(first_latency) / real'(PERIOD_PS), switches, switch_min, switch_max);
    if (failures == 0)
      $display("GEOM WRITE PASS");
    else
      $display("GEOM WRITE FAIL: %0d failures", failures);
    $finish;
  end

endmodule
