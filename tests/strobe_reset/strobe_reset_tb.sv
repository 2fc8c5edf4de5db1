`timescale 1ns/1ps
// Pulse and tile strobes across rst_n and CTRL.CORE_RESET

module strobe_reset_tb;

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
  wire         spi_miso;
  wire         irq;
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

  // Clocks
  // rx_clk is frequency-locked to clk and trails it by 1.2 ns.
  always #5 clk = !clk;

  initial begin
    #6.2;
    forever #5 rx_clk = !rx_clk;
  end

  // Board pull on spi_miso
  assign (weak0, weak1) spi_miso = 1'b1;

  // Registers and tables
  localparam logic [14:0] CTRL_ADDRESS = 15'h0001;
  localparam logic [14:0] WIN_DELAY_ADDRESS = 15'h0002;
  localparam logic [14:0] WIN_LENGTH_ADDRESS = 15'h0003;
  localparam logic [14:0] BANKS_ADDRESS = 15'h0005;
  localparam logic [14:0] STATUS_ADDRESS = 15'h0006;
  localparam logic [14:0] DEM_B_ADDRESS = 15'h1800;
  localparam logic [14:0] ANGLE_A_ADDRESS = 15'h2000;
  localparam logic [14:0] ANGLE_B_ADDRESS = 15'h2100;

  localparam logic [31:0] COMB_EN = 32'h0000_0001;
  localparam logic [31:0] CORE_RESET = 32'h0000_0002;
  localparam logic [31:0] DEM_READY = 32'h0000_0001;
  localparam logic [31:0] ANG_READY = 32'h0000_0002;
  localparam logic [31:0] TILE_SEEN = 32'h0000_0004;
  localparam logic [31:0] ANG_PENDING = 32'h0000_0010;
  localparam logic [31:0] DEM_ACTIVE_B = 32'h0000_0100;
  localparam logic [31:0] ANG_ACTIVE_B = 32'h0000_0200;
  localparam logic [31:0] STROBE_EARLY = 32'h0000_0002;
  localparam logic [31:0] WINDOW_OPEN = 32'h0000_0100;
  localparam logic [31:0] STICKY = 32'h0000_003F;

  localparam int WINDOW_WORDS = 20;

  int failures = 0;
  int cases = 0;
  int case_failures = 0;
  string notes = "";

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // Receive stream
  // A word in flight is always finished, so stopping the stream never leaves a partial word.
  bit           rx_run = 1'b0;
  int           rx_bit = 0;
  logic [191:0] rx_word;
  event         frame_captured;

  always @(posedge rx_clk) begin
    if (rx_frame)
      -> frame_captured;
    #3;
    if (rx_run || rx_bit != 0) begin
      if (rx_bit == 0)
        rx_word = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      rx_frame = rx_bit == 0;
      for (int e = 0; e < 8; e++) begin
        rx_data[3 * e + 2] = rx_word[24 * e + 23 - rx_bit];
        rx_data[3 * e + 1] = rx_word[24 * e + 15 - rx_bit];
        rx_data[3 * e]     = rx_word[24 * e + 7 - rx_bit];
      end
      rx_bit = (rx_bit + 1) % 8;
    end else begin
      rx_frame = 1'b0;
      rx_data = '0;
    end
  end

  // Output words
  int words = 0;

  always @(posedge tx_clk)
    if (tx_frame)
      words++;

  // SPI host, mode 0 at 10 MHz, one 32-bit word per transfer
  localparam real HALF_NS = 50.0;
  localparam real LEAD_NS = 50.0;
  localparam real CS_HIGH_NS = 100.0;
  localparam int  BITS = 56;

  function automatic real last_edge(input real start_ns);
    return start_ns + LEAD_NS + 2.0 * HALF_NS * (BITS - 1);
  endfunction

  task automatic transfer(input bit write, input logic [14:0] address, input logic [31:0] data,
                          output logic [31:0] received);
    logic [55:0] frame;
    real         start;
    frame = {write, address, 8'h00, data};
    received = '0;
    start = $realtime;
    spi_cs_n = 1'b0;
    spi_mosi = frame[55];
    for (int j = 0; j < BITS; j++) begin
      wait_until(start + LEAD_NS + 2.0 * HALF_NS * j);
      if (j >= 24)
        received = {received[30:0], spi_miso};
      spi_sclk = 1'b1;
      #(HALF_NS);
      spi_sclk = 1'b0;
      spi_mosi = j + 1 < BITS ? frame[54 - j] : 1'b0;
    end
    wait_until(last_edge(start) + 2.0 * HALF_NS);
    spi_cs_n = 1'b1;
    #(CS_HIGH_NS);
  endtask

  task automatic write_register(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [14:0] address, output logic [31:0] data);
    transfer(1'b0, address, '0, data);
  endtask

  // Strobe and reset pins at absolute times
  task automatic drive_strobe(input bit tile, input real rise_ns, input real fall_ns);
    fork
      begin
        wait_until(rise_ns);
        if (tile)
          tile_strobe = 1'b1;
        else
          pulse_strobe = 1'b1;
        wait_until(fall_ns);
        if (tile)
          tile_strobe = 1'b0;
        else
          pulse_strobe = 1'b0;
      end
    join_none
  endtask

  task automatic drive_reset(input real fall_ns, input real rise_ns);
    fork
      begin
        wait_until(fall_ns);
        rst_n = 1'b0;
        wait_until(rise_ns);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // Reads centred on a window
  // The STATUS word is fetched about 1.58 us after spi_cs_n falls, at the end of the header. A
  // strobe 600 ns into the read, or a stream started 480 ns into it, puts that fetch near the
  // middle of the 20-sample window that follows.
  task automatic strobe_during_read(output logic [31:0] status);
    real start;
    start = $realtime;
    drive_strobe(1'b0, start + 600.0, start + 700.0);
    read_register(STATUS_ADDRESS, status);
  endtask

  task automatic stream_during_read(output logic [31:0] status);
    real start;
    start = $realtime;
    fork
      begin
        wait_until(start + 480.0);
        rx_run = 1'b1;
      end
    join_none
    read_register(STATUS_ADDRESS, status);
  endtask

  // Window, words and swap all done
  task automatic settle();
    #3000;
  endtask

  task automatic stop_stream();
    rx_run = 1'b0;
    #200;
  endtask

  // Checks and one line per case
  function automatic void expect_bits(input string what, input logic [31:0] got, input logic [31:0] mask,
                                      input logic [31:0] want);
    if ((got & mask) !== (want & mask)) begin
      case_failures++;
      notes = {notes, $sformatf("; %s %08h, expected %08h under mask %08h", what, got, want, mask)};
    end
  endfunction

  function automatic void expect_count(input string what, input int got, input int want);
    if (got != want) begin
      case_failures++;
      notes = {notes, $sformatf("; %0d %s, expected %0d", got, what, want)};
    end
  endfunction

  function automatic void close_case(input string name, input string seen);
    cases++;
    if (case_failures == 0) begin
      $display("pass %s: %s", name, seen);
    end else begin
      $display("FAIL %s: %s%s", name, seen, notes);
      failures++;
    end
    case_failures = 0;
    notes = "";
  endfunction

  function automatic string seen_line(input int count, input logic [31:0] status_mid,
                                      input logic [31:0] status, input logic [31:0] banks);
    return $sformatf("%0d words, STATUS %08h in the window and %08h after, BANKS %08h", count,
                     status_mid, status, banks);
  endfunction

  // A taken pulse strobe with a swap armed: a full window, no early flag, and the angle bank flips
  function automatic void expect_taken(input int count, input logic [31:0] status, input logic [31:0] banks_before,
                                       input logic [31:0] banks);
    expect_count("words", count, WINDOW_WORDS);
    expect_bits("STATUS", status, STROBE_EARLY, 32'd0);
    expect_bits("BANKS", banks, ANG_ACTIVE_B | ANG_READY | ANG_PENDING, (banks_before ^ ANG_ACTIVE_B) & ANG_ACTIVE_B);
  endfunction

  // Watchdog
  initial begin
    #2000000;
    $display("FAIL: time-out");
    $finish;
  end

  initial begin
    logic [31:0] status;
    logic [31:0] status_mid;
    logic [31:0] banks;
    logic [31:0] banks_before;
    int          words_before;
    real         start;
    real         frame_time;
    real         fall;
    real         rise;
    int          low_ns [3];
    int          rise_ns [3];
    int          fall_ns [3];
    int          held_low_ns [2];
    int          held_rise_ns [2];
    int          held_fall_ns [2];

    // Power-up reset with the stream running
    rx_run = 1'b1;
    #200;
    rst_n = 1'b1;
    #300;

    // Tables loaded into bank B and swapped in
    write_register(DEM_B_ADDRESS, 32'hFF9C_0064);
    write_register(ANGLE_B_ADDRESS, 32'h0010_4000);
    write_register(BANKS_ADDRESS, DEM_READY | ANG_READY);
    drive_strobe(1'b1, $realtime + 10.3, $realtime + 110.3);
    #300;
    write_register(WIN_DELAY_ADDRESS, 32'd2);
    write_register(WIN_LENGTH_ADDRESS, 32'd20);
    write_register(CTRL_ADDRESS, COMB_EN);
    words_before = words;
    strobe_during_read(status_mid);
    settle();
    read_register(STATUS_ADDRESS, status);
    read_register(BANKS_ADDRESS, banks);
    expect_count("words", words - words_before, WINDOW_WORDS);
    expect_bits("STATUS in the window", status_mid, WINDOW_OPEN | STROBE_EARLY, WINDOW_OPEN);
    expect_bits("STATUS", status, STROBE_EARLY | WINDOW_OPEN, 32'd0);
    expect_bits("BANKS", banks, 32'hFFFF_FFFF, DEM_ACTIVE_B | ANG_ACTIVE_B);
    close_case("setup, tile and pulse strobes swap bank B in",
               seen_line(words - words_before, status_mid, status, banks));

    // Case A: CORE_RESET cleared while the pulse strobe is high
    // The strobe rises 60 ns before the last rising spi_sclk edge of the write that clears
    // CORE_RESET and falls 250 ns after it. The STATUS read that follows at once is fetched where
    // a wrongly taken strobe would hold its window open.
    write_register(CTRL_ADDRESS, COMB_EN | CORE_RESET);
    write_register(ANGLE_A_ADDRESS, 32'h0008_2000);
    write_register(BANKS_ADDRESS, ANG_READY);
    write_register(STATUS_ADDRESS, STICKY);
    read_register(BANKS_ADDRESS, banks_before);
    expect_bits("BANKS before", banks_before, 32'hFFFF_FFFF, DEM_ACTIVE_B | ANG_ACTIVE_B | ANG_READY | ANG_PENDING);
    words_before = words;
    start = $realtime;
    drive_strobe(1'b0, last_edge(start) - 60.0, last_edge(start) + 250.0);
    write_register(CTRL_ADDRESS, COMB_EN);
    read_register(STATUS_ADDRESS, status_mid);
    settle();
    read_register(STATUS_ADDRESS, status);
    read_register(BANKS_ADDRESS, banks);
    expect_count("words", words - words_before, 0);
    expect_bits("STATUS after the write", status_mid, WINDOW_OPEN | STROBE_EARLY, 32'd0);
    expect_bits("STATUS", status, WINDOW_OPEN | STROBE_EARLY, 32'd0);
    expect_bits("BANKS", banks, 32'hFFFF_FFFF, banks_before);
    close_case("A  CTRL write clears CORE_RESET while pulse_strobe is high",
               seen_line(words - words_before, status_mid, status, banks));

    // Second rise of the same strobe
    // Writing ANG_READY again arms a swap whichever angle bank is active.
    write_register(BANKS_ADDRESS, ANG_READY);
    read_register(BANKS_ADDRESS, banks_before);
    words_before = words;
    strobe_during_read(status_mid);
    settle();
    read_register(STATUS_ADDRESS, status);
    read_register(BANKS_ADDRESS, banks);
    expect_bits("STATUS in the window", status_mid, WINDOW_OPEN, WINDOW_OPEN);
    expect_taken(words - words_before, status, banks_before, banks);
    close_case("A2 pulse_strobe low and high again after the CORE_RESET release",
               seen_line(words - words_before, status_mid, status, banks));

    // Strobe rising 120 ns after the last bit of the write that clears CORE_RESET
    // The write is performed within 10 clk cycles of its last bit, so the strobe comes 2 cycles
    // after the latest release.
    write_register(CTRL_ADDRESS, COMB_EN | CORE_RESET);
    write_register(BANKS_ADDRESS, ANG_READY);
    read_register(BANKS_ADDRESS, banks_before);
    words_before = words;
    start = $realtime;
    drive_strobe(1'b0, last_edge(start) + 120.0, last_edge(start) + 220.0);
    write_register(CTRL_ADDRESS, COMB_EN);
    settle();
    read_register(STATUS_ADDRESS, status);
    read_register(BANKS_ADDRESS, banks);
    expect_taken(words - words_before, status, banks_before, banks);
    close_case("A3 pulse_strobe rising 120 ns after the last bit of the CORE_RESET write",
               $sformatf("%0d words, STATUS %08h after, BANKS %08h", words - words_before, status, banks));

    // Case B: rst_n and the tile strobe, with the stream running
    drive_strobe(1'b1, $realtime + 10.3, $realtime + 110.3);
    #300;
    read_register(BANKS_ADDRESS, banks_before);
    expect_bits("BANKS before", banks_before, TILE_SEEN, TILE_SEEN);
    low_ns = '{100, 150, 200};
    rise_ns = '{20, 40, 60};
    fall_ns = '{100, 200, 300};
    for (int k = 0; k < 3; k++) begin
      start = $realtime + 10.3;
      drive_reset(start, start + low_ns[k]);
      drive_strobe(1'b1, start + rise_ns[k], start + low_ns[k] + fall_ns[k]);
      wait_until(start + low_ns[k] + fall_ns[k] + 200.0);
      read_register(BANKS_ADDRESS, banks);
      expect_bits("BANKS", banks, 32'hFFFF_FFFF, 32'd0);
      close_case($sformatf("B%0d rst_n low %0d ns, tile_strobe from %0d ns after its fall to %0d ns after its rise",
                           k + 1, low_ns[k], rise_ns[k], fall_ns[k]),
                 $sformatf("BANKS %08h", banks));
    end

    drive_strobe(1'b1, $realtime + 10.3, $realtime + 110.3);
    #300;
    read_register(BANKS_ADDRESS, banks);
    expect_bits("BANKS", banks, 32'hFFFF_FFFF, TILE_SEEN);
    close_case("B4 tile_strobe low and high again after the rst_n release", $sformatf("BANKS %08h", banks));

    start = $realtime + 10.3;
    drive_reset(start, start + 150.0);
    drive_strobe(1'b1, start + 210.0, start + 310.0);
    wait_until(start + 500.0);
    read_register(BANKS_ADDRESS, banks);
    expect_bits("BANKS", banks, 32'hFFFF_FFFF, TILE_SEEN);
    close_case("B5 tile_strobe rising 60 ns after rst_n rises", $sformatf("BANKS %08h", banks));

    // Case C: rst_n and the pulse strobe, with the stream running
    // rst_n rises 260 ns after the capture of a bit-time 0, so the first sample after the
    // release is captured 60 ns after the pin rises. A real strobe in bit-times 5 and 6 of the
    // next sample is early if the held strobe was taken at the first slot.
    fall_ns = '{100, 100, 100};
    for (int k = 0; k < 3; k++) begin
      @(frame_captured);
      frame_time = $realtime;
      rise = frame_time + 260.0;
      fall = rise - low_ns[k];
      drive_reset(fall, rise);
      drive_strobe(1'b0, fall + rise_ns[k], rise + fall_ns[k]);
      drive_strobe(1'b0, frame_time + 455.0, frame_time + 555.0);
      wait_until(frame_time + 1000.0);
      read_register(STATUS_ADDRESS, status);
      expect_bits("STATUS", status, STROBE_EARLY, 32'd0);
      close_case($sformatf("C%0d rst_n low %0d ns, pulse_strobe from %0d ns after its fall to %0d ns after its rise, %s",
                           k + 1, low_ns[k], rise_ns[k], fall_ns[k], "another in the second sample"),
                 $sformatf("STATUS %08h", status));
    end

    // rst_n and the pulse strobe with the stream stopped
    // A strobe taken at the release stays pending until the first slot, so the window and swap
    // that it would bring appear once the host has set up the window and starts the stream.
    held_low_ns = '{100, 200};
    held_rise_ns = '{20, 60};
    held_fall_ns = '{300, 200};
    for (int k = 0; k < 2; k++) begin
      stop_stream();
      start = $realtime + 10.3;
      drive_reset(start, start + held_low_ns[k]);
      drive_strobe(1'b0, start + held_rise_ns[k], start + held_low_ns[k] + held_fall_ns[k]);
      wait_until(start + held_low_ns[k] + held_fall_ns[k] + 200.0);
      write_register(WIN_DELAY_ADDRESS, 32'd2);
      write_register(WIN_LENGTH_ADDRESS, 32'd20);
      write_register(CTRL_ADDRESS, COMB_EN);
      write_register(ANGLE_B_ADDRESS, 32'h0010_4000);
      write_register(BANKS_ADDRESS, ANG_READY);
      read_register(BANKS_ADDRESS, banks_before);
      expect_bits("BANKS before", banks_before, 32'hFFFF_FFFF, ANG_READY | ANG_PENDING);
      words_before = words;
      stream_during_read(status_mid);
      settle();
      read_register(STATUS_ADDRESS, status);
      read_register(BANKS_ADDRESS, banks);
      expect_count("words", words - words_before, 0);
      expect_bits("STATUS in the window", status_mid, WINDOW_OPEN | STROBE_EARLY, 32'd0);
      expect_bits("STATUS", status, WINDOW_OPEN | STROBE_EARLY, 32'd0);
      expect_bits("BANKS", banks, 32'hFFFF_FFFF, banks_before);
      close_case($sformatf("C%0d rst_n low %0d ns, pulse_strobe from %0d ns after its fall to %0d ns after its rise, %s",
                           2 * k + 4, held_low_ns[k], held_rise_ns[k], held_fall_ns[k], "stream started later"),
                 seen_line(words - words_before, status_mid, status, banks));

      write_register(BANKS_ADDRESS, ANG_READY);
      read_register(BANKS_ADDRESS, banks_before);
      words_before = words;
      strobe_during_read(status_mid);
      settle();
      read_register(STATUS_ADDRESS, status);
      read_register(BANKS_ADDRESS, banks);
      expect_bits("STATUS in the window", status_mid, WINDOW_OPEN, WINDOW_OPEN);
      expect_taken(words - words_before, status, banks_before, banks);
      close_case($sformatf("C%0d pulse_strobe low and high again after the rst_n release", 2 * k + 5),
                 seen_line(words - words_before, status_mid, status, banks));
    end

    // Strobe rising 60 ns after rst_n rises, stream stopped
    stop_stream();
    start = $realtime + 10.3;
    drive_reset(start, start + 150.0);
    drive_strobe(1'b0, start + 210.0, start + 310.0);
    wait_until(start + 500.0);
    write_register(WIN_DELAY_ADDRESS, 32'd2);
    write_register(WIN_LENGTH_ADDRESS, 32'd20);
    write_register(CTRL_ADDRESS, COMB_EN);
    write_register(ANGLE_B_ADDRESS, 32'h0010_4000);
    write_register(BANKS_ADDRESS, ANG_READY);
    read_register(BANKS_ADDRESS, banks_before);
    words_before = words;
    stream_during_read(status_mid);
    settle();
    read_register(STATUS_ADDRESS, status);
    read_register(BANKS_ADDRESS, banks);
    expect_bits("STATUS in the window", status_mid, WINDOW_OPEN, WINDOW_OPEN);
    expect_taken(words - words_before, status, banks_before, banks);
    close_case("C8 pulse_strobe rising 60 ns after rst_n rises, stream started later",
               seen_line(words - words_before, status_mid, status, banks));

    if (failures == 0)
      $display("STROBE RESET PASS");
    else
      $display("STROBE RESET FAIL: %0d of %0d cases", failures, cases);
    $finish;
  end

endmodule
