// Chip-level testbench of dbf_chip, driven by the plans in tests/cases
`timescale 1ns/1ps

module dbf_chip_tb;

  // pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pulse_strobe = 1'b0;
  logic        tile_strobe = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        bist_mode = 1'b0;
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

  // board pull on spi_miso
  // The line is released while spi_cs_n is high, and a two-state simulator reads a released line as
  // the pull. The bench flips the pull for a moment to tell a released line from a driven one.
  logic spi_miso_pull = 1'b1;

  assign (weak0, weak1) spi_miso = spi_miso_pull;

  // opcodes of the plan files
  localparam int OP_RST       = 8'h01;
  localparam int OP_BIST_MODE = 8'h02;
  localparam int OP_PULSE     = 8'h03;
  localparam int OP_TILE      = 8'h04;
  localparam int OP_SEGMENT   = 8'h05;
  localparam int OP_RX_PERIOD = 8'h06;
  localparam int OP_TEST_MODE = 8'h07;
  localparam int OP_SPI       = 8'h10;
  localparam int OP_BARRIER   = 8'h20;
  localparam int OP_IRQ       = 8'h21;
  localparam int OP_MONITOR   = 8'h22;
  localparam int OP_LATENCY   = 8'h23;
  localparam int OP_FIGURE    = 8'h24;
  localparam int OP_FAULT     = 8'h25;
  localparam int OP_BIST_FAIL = 8'h26;
  localparam int OP_END       = 8'h2F;

  localparam int MAX_CMDS     = 8192;
  localparam int MAX_SPI      = 16384;
  localparam int MAX_OUT      = 65536;
  localparam int MAX_RX       = 4100;
  localparam int MAX_SEGS     = 2048;
  localparam int MAX_SAMPLES  = 131072;
  localparam int MAX_VARIANTS = 32;
  localparam int MAX_CAPTURE  = 256;
  localparam int MAX_FAULTS   = 8;

  localparam int G_PREFIX = 1;
  localparam int G_SUFFIX = 2;

  // files
  logic [191:0] plan_mem [0:MAX_CMDS-1];
  logic [95:0]  spi_mem  [0:MAX_SPI-1];
  logic [79:0]  out_mem  [0:MAX_OUT-1];
  logic [191:0] rx_mem   [0:MAX_RX-1];

  string  test_name;
  string  plan_name;
  bit     own_run = 1'b0;
  real    period_ns = 0.0;
  int     slots;
  longint rx_phase_ps = 0;
  longint rx_high_ps = 0;
  longint rx_low_ps = 0;
  int     rx_modulus = 0;
  int     n_cmds;

  // receive stream
  int      seg_edge  [0:MAX_SEGS-1];
  int      seg_first [0:MAX_SEGS-1];
  int      seg_count [0:MAX_SEGS-1];
  int      n_segs;
  int      period_edge [0:15];
  longint  period_high [0:15];
  longint  period_low  [0:15];
  int      n_periods = 0;
  int      rx_edge = 0;
  longint  cap_ps [0:MAX_SAMPLES-1];
  longint  last_clk_ps = 0;
  longint  tx_clk_rises = 0;

  // output checking
  int      n_var;
  int      var_start [0:MAX_VARIANTS-1];
  int      var_len   [0:MAX_VARIANTS-1];
  bit      alive     [0:MAX_VARIANTS-1];
  int      pos       [0:MAX_VARIANTS-1];
  bit      skipping  [0:MAX_VARIANTS-1];
  longint  ref_lat   [0:MAX_VARIANTS-1];
  longint  lat_max   [0:MAX_VARIANTS-1];
  longint  lat_min   [0:MAX_VARIANTS-1];
  int      matched   [0:MAX_VARIANTS-1];
  longint  win_first [0:MAX_VARIANTS-1];
  longint  win_last  [0:MAX_VARIANTS-1];
  int      win_count [0:MAX_VARIANTS-1];
  int      best_count[0:MAX_VARIANTS-1];
  real     best_rate [0:MAX_VARIANTS-1];
  bit      drift_mode;
  longint  drift_bound_ps;
  bit      want_cadence;
  int      words_seen;

  // monitor
  int      mon_mode = 0;
  bit      in_word = 1'b0;
  int      bit_time;
  logic [31:0] assembled;
  longint  launch_ps;
  longint  bist_start_ps = 0;
  longint  bist_done_min_ps;
  longint  bist_done_max_ps;
  longint  bist_done_ps;
  bit      bist_seen = 1'b0;
  longint  bist_fail_min_ps = 0;
  longint  bist_fail_max_ps = 0;
  bit      bist_fail_seen = 1'b0;

  // SPI host
  bit      spi_busy = 1'b0;
  int      spi_checked = 0;
  logic [31:0] captured [0:MAX_CAPTURE-1];

  // scan_en outside test mode
  bit      scan_en_random = 1'b0;
  longint  scan_en_functional_cycles = 0;
  longint  scan_en_bist_cycles = 0;

  bit      failed = 1'b0;
  bit      list_words = 1'b0;
  bit      plan_ready = 1'b0;
  logic [31:0] last_read_word;

  // $realtime goes through a real variable, because a cast would read it as the integer time
  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  task automatic wait_until(input longint t);
    longint delta;
    delta = t - now_ps();
    if (delta > 0)
      #(real'(delta) / 1000.0);
  endtask

  function automatic void fail(input string reason);
    if (!failed || list_words)
      $display("BENCH FAIL %s: %s at %0.3f ns", test_name, reason, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // clocks

  initial begin : clock_gen
    wait (period_ns > 0.0);
    forever
      #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    last_clk_ps = now_ps();

  initial begin : rx_clock_gen
    int k;
    wait (rx_high_ps > 0);
    #(real'(rx_phase_ps) / 1000.0);
    rx_edge = 0;
    forever begin
      rx_clk = 1'b1;
      for (k = 0; k < n_periods; k++)
        if (period_edge[k] == rx_edge) begin
          rx_high_ps = period_high[k];
          rx_low_ps = period_low[k];
        end
      #(real'(rx_high_ps) / 1000.0);
      rx_clk = 1'b0;
      #(real'(rx_low_ps) / 1000.0);
      rx_edge = rx_edge + 1;
    end
  end

  // receive driver: bit-time b of a sample is captured at its segment's edge plus 8 n + b

  initial begin : rx_driver
    int     seg;
    int     next_edge;
    int     offset;
    int     index;
    int     bt;
    int     e;
    logic [191:0] word;
    bit     drove_frame;
    int     drove_index;
    wait (plan_ready);
    seg = -1;
    drove_frame = 1'b0;
    forever begin
      @(posedge rx_clk);
      if (drove_frame)
        cap_ps[drove_index] = now_ps();
      #3;
      next_edge = rx_edge + 1;
      while (seg + 1 < n_segs && seg_edge[seg + 1] <= next_edge)
        seg = seg + 1;
      drove_frame = 1'b0;
      if (seg >= 0 && next_edge - seg_edge[seg] < 8 * seg_count[seg]) begin
        offset = next_edge - seg_edge[seg];
        index = seg_first[seg] + offset / 8;
        bt = offset % 8;
        word = rx_mem[4 + index % rx_modulus];
        rx_frame = (bt == 0);
        for (e = 0; e < 8; e++) begin
          rx_data[3 * e + 2] = word[24 * e + 23 - bt];
          rx_data[3 * e + 1] = word[24 * e + 15 - bt];
          rx_data[3 * e]     = word[24 * e + 7 - bt];
        end
        if (bt == 0) begin
          drove_frame = 1'b1;
          drove_index = index;
        end
      end else begin
        rx_frame = 1'b0;
        rx_data = 24'($urandom);
      end
    end
  end

  // output monitor

  always @(posedge tx_clk) begin
    tx_clk_rises = tx_clk_rises + 1;
    if (plan_ready && mon_mode == 0) begin
      if (in_word) begin
        if (tx_frame)
          fail("tx_frame high inside a word");
        assembled = shift_in(assembled, tx_data, bit_time);
        bit_time = bit_time + 1;
        if (bit_time == 8) begin
          in_word = 1'b0;
          word_arrived(assembled, launch_ps);
        end
      end else if (tx_frame) begin
        in_word = 1'b1;
        launch_ps = last_clk_ps;
        assembled = shift_in(32'd0, tx_data, 0);
        bit_time = 1;
      end else if (tx_data !== 4'd0) begin
        fail($sformatf("tx_data %b outside a word", tx_data));
      end
    end
  end

  function automatic logic [31:0] shift_in(input logic [31:0] w, input logic [3:0] d, input int bt);
    logic [31:0] r;
    r = w;
    r[31 - bt] = d[3];
    r[23 - bt] = d[2];
    r[15 - bt] = d[1];
    r[7 - bt]  = d[0];
    return r;
  endfunction

  // BIST mode: done and fail on tx_data[1:0], everything else low
  always @(negedge clk) begin
    if (plan_ready && mon_mode == 1 && rst_n) begin
      if (tx_frame !== 1'b0 || tx_data[3:2] !== 2'b00)
        fail($sformatf("tx_frame %b tx_data %b in BIST mode", tx_frame, tx_data));
      if (now_ps() > bist_start_ps + 50000) begin
        if (tx_data[1] !== 1'b0 && !bist_fail_seen) begin
          if (bist_fail_max_ps == 0)
            fail("BIST fail shown on tx_data[1]");
          bist_fail_seen = 1'b1;
          $display("BIST fail after %0d cycles", (now_ps() - bist_start_ps) / 10000);
          if (now_ps() < bist_fail_min_ps)
            fail("BIST fail too early");
        end
        if (bist_fail_seen && tx_data[1] !== 1'b1)
          fail("BIST fail fell");
        if (!bist_fail_seen && bist_fail_max_ps > 0 && now_ps() > bist_fail_max_ps)
          fail("BIST fail not shown in time");
        if (tx_data[0] === 1'b1 && bist_done_max_ps == 0)
          fail("BIST done in a run cut short");
        if (tx_data[0] === 1'b1 && !bist_seen) begin
          bist_seen = 1'b1;
          bist_done_ps = now_ps();
          $display("BIST done after %0d cycles", (bist_done_ps - bist_start_ps) / 10000);
          if (bist_done_ps < bist_done_min_ps)
            fail("BIST done too early");
        end
        if (bist_seen && tx_data[0] !== 1'b1)
          fail("BIST done fell");
        if (!bist_seen && bist_done_max_ps > 0 && now_ps() > bist_done_max_ps)
          fail("BIST not done in time");
      end
    end
  end

  // test mode under rst_n: every scan output and tx_frame low
  always @(negedge clk) begin
    if (plan_ready && mon_mode == 2 && test_mode)
      if (tx_frame !== 1'b0 || tx_data !== 4'd0 || spi_miso !== 1'b0 || irq !== 1'b0)
        fail($sformatf("tx_frame %b tx_data %b spi_miso %b irq %b in test mode under rst_n", tx_frame, tx_data,
                       spi_miso, irq));
  end

  // scan_en outside test mode: random in functional mode, high through BIST
  initial begin : scan_en_noise
    wait (plan_ready);
    if (scan_en_random)
      forever begin
        #(real'($urandom_range(40000, 1000)) / 1000.0);
        if (test_mode === 1'b0)
          scan_en = bist_mode || 1'($urandom);
      end
  end

  always @(posedge bist_mode)
    if (scan_en_random && test_mode === 1'b0)
      scan_en = 1'b1;

  always @(posedge clk)
    if (scan_en_random && plan_ready && rst_n && test_mode === 1'b0 && scan_en) begin
      if (bist_mode)
        scan_en_bist_cycles = scan_en_bist_cycles + 1;
      else
        scan_en_functional_cycles = scan_en_functional_cycles + 1;
    end

  always @(posedge clk)
    if (scan_en_random && plan_ready && rst_n && test_mode === 1'b0 && bist_mode && !scan_en)
      fail("scan_en low during BIST");

  always @(posedge rst_n)
    if (mon_mode == 1) begin
      bist_start_ps = now_ps();
      bist_seen = 1'b0;
      bist_fail_seen = 1'b0;
    end

  // expected words: a record is {flags, group, barrier, sample, word}

  function automatic int rec_flags(input int v, input int p);
    return int'(out_mem[var_start[v] + p][79:72]);
  endfunction

  function automatic int rec_group(input int v, input int p);
    return int'(out_mem[var_start[v] + p][71:64]);
  endfunction

  function automatic int rec_gtype(input int v, input int p);
    return (rec_flags(v, p) >> 3) & 3;
  endfunction

  function automatic int rec_barrier(input int v, input int p);
    return int'(out_mem[var_start[v] + p][63:52]);
  endfunction

  function automatic int rec_sample(input int v, input int p);
    return int'(out_mem[var_start[v] + p][51:32]);
  endfunction

  function automatic logic [31:0] rec_word(input int v, input int p);
    return out_mem[var_start[v] + p][31:0];
  endfunction

  function automatic int group_end(input int v, input int p);
    int q;
    q = p;
    while (q < var_len[v] && rec_gtype(v, q) == rec_gtype(v, p) && rec_group(v, q) == rec_group(v, p))
      q = q + 1;
    return q;
  endfunction

  function automatic bit group_start(input int v, input int p);
    if (p == 0)
      return 1'b1;
    return rec_gtype(v, p - 1) != rec_gtype(v, p) || rec_group(v, p - 1) != rec_group(v, p);
  endfunction

  // a word cut by a reset: its first bit-times are right and the rest are zero
  function automatic bit truncated_match(input logic [31:0] got, input logic [31:0] expected);
    logic [31:0] keep;
    int m;
    for (m = 1; m < 8; m++) begin
      keep = {4{8'hFF << (8 - m)}};
      if (got == (expected & keep))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int whole_cycles(input longint lat);
    longint p;
    p = longint'(period_ns * 1000.0);
    return int'((lat + p - 2) / p);
  endfunction

  function automatic bit latency_ok(input int v, input longint lat);
    if (lat <= 0 || whole_cycles(lat) > 40)
      return 1'b0;
    if (drift_mode || ref_lat[v] < 0)
      return 1'b1;
    return (lat - ref_lat[v] <= 500) && (ref_lat[v] - lat <= 500);
  endfunction

  function automatic void note_match(input int v, input int p, input longint launch);
    longint lat;
    lat = launch - cap_ps[rec_sample(v, p)];
    if (ref_lat[v] < 0)
      ref_lat[v] = lat;
    if (lat > lat_max[v])
      lat_max[v] = lat;
    if (lat_min[v] < 0 || lat < lat_min[v])
      lat_min[v] = lat;
    matched[v] = matched[v] + 1;
    if ((rec_flags(v, p) & 8'h20) != 0) begin
      close_window(v);
      win_first[v] = launch;
      win_count[v] = 0;
    end
    win_last[v] = launch;
    win_count[v] = win_count[v] + 1;
  endfunction

  function automatic void close_window(input int v);
    if (win_count[v] > 1 && win_count[v] > best_count[v]) begin
      best_count[v] = win_count[v];
      best_rate[v] = real'(win_last[v] - win_first[v]) / real'(win_count[v] - 1) / (period_ns * 1000.0);
    end
  endfunction

  // 0 no match, 1 match, 2 content matched but the latency did not
  function automatic int try_variant(input int v, input logic [31:0] got, input longint launch);
    int p;
    int flags;
    int gt;
    int verdict;
    longint lat;
    bit skip;
    p = pos[v];
    skip = skipping[v];
    verdict = 0;
    while (p < var_len[v]) begin
      flags = rec_flags(v, p);
      gt = rec_gtype(v, p);
      lat = launch - cap_ps[rec_sample(v, p)];
      if (got == rec_word(v, p)) begin
        if (latency_ok(v, lat)) begin
          note_match(v, p, launch);
          pos[v] = p + 1;
          skipping[v] = 1'b0;
          return 1;
        end
        verdict = 2;
      end else if ((flags & 8'h40) != 0 && truncated_match(got, rec_word(v, p))) begin
        if (latency_ok(v, lat)) begin
          note_match(v, p, launch);
          pos[v] = group_end(v, p);
          skipping[v] = 1'b0;
          return 1;
        end
        verdict = 2;
      end
      if (gt == G_PREFIX) begin
        p = group_end(v, p);
        skip = 1'b0;
      end else if (gt == G_SUFFIX && (group_start(v, p) || skip)) begin
        p = p + 1;
        skip = 1'b1;
      end else begin
        return verdict;
      end
    end
    return verdict;
  endfunction

  function automatic void word_arrived(input logic [31:0] got, input longint launch);
    int v;
    int verdict;
    int any;
    int latency_only;
    int first_alive;
    any = 0;
    latency_only = 0;
    first_alive = -1;
    words_seen = words_seen + 1;
    for (v = 0; v < n_var; v++) begin
      if (!alive[v])
        continue;
      if (first_alive < 0)
        first_alive = v;
      verdict = try_variant(v, got, launch);
      if (verdict == 1)
        any = any + 1;
      else begin
        alive[v] = 1'b0;
        if (verdict == 2)
          latency_only = 1;
      end
    end
    if (any == 0 && list_words && first_alive >= 0) begin
      // diagnosis only: report the word and step over it
      $display("BENCH FAIL word %0d is %08h, expected %08h for sample %0d", words_seen, got,
               rec_word(first_alive, pos[first_alive]), rec_sample(first_alive, pos[first_alive]));
      failed = 1'b1;
      alive[first_alive] = 1'b1;
      pos[first_alive] = pos[first_alive] + 1;
    end else if (any == 0) begin
      if (latency_only)
        fail($sformatf("word %08h launched %0.2f cycles after its sample, latency changed", got,
                       real'(launch - cap_ps[rec_sample(first_alive, pos[first_alive])]) / (period_ns * 1000.0)));
      else if (first_alive >= 0 && pos[first_alive] < var_len[first_alive])
        fail($sformatf("word %0d is %08h, expected %08h for sample %0d", words_seen, got,
                       rec_word(first_alive, pos[first_alive]), rec_sample(first_alive, pos[first_alive])));
      else
        fail($sformatf("extra word %08h", got));
    end
  endfunction

  task automatic barrier(input int id);
    int v;
    int p;
    int any;
    int lost_v;
    int lost_p;
    any = 0;
    lost_v = -1;
    for (v = 0; v < n_var; v++) begin
      if (!alive[v])
        continue;
      p = pos[v];
      while (p < var_len[v] && rec_barrier(v, p) <= id) begin
        if (rec_gtype(v, p) == G_PREFIX)
          p = group_end(v, p);
        else if (rec_gtype(v, p) == G_SUFFIX && (group_start(v, p) || skipping[v]))
          p = group_end(v, p);
        else
          break;
      end
      if (p < var_len[v] && rec_barrier(v, p) <= id) begin
        alive[v] = 1'b0;
        lost_v = v;
        lost_p = p;
      end else begin
        pos[v] = p;
        skipping[v] = 1'b0;
        any = any + 1;
      end
    end
    if (any == 0)
      fail($sformatf("missing word %08h for sample %0d (%0d words seen)", rec_word(lost_v, lost_p),
                     rec_sample(lost_v, lost_p), words_seen));
  endtask

  // SPI host, mode 0: MOSI set after the falling edge, MISO sampled at the rising edge

  localparam real PULL_STEP_NS = 0.001;

  // spi_miso enable and release time
  localparam real MISO_ENABLE_NS = 10.0;
  localparam real MISO_RELEASE_NS = 10.0;

  // a released line follows the pull and a driven one keeps its level
  task automatic probe_miso(output bit released, output bit driven);
    logic low;
    logic high;
    spi_miso_pull = 1'b0;
    #(PULL_STEP_NS);
    low = spi_miso;
    spi_miso_pull = 1'b1;
    #(PULL_STEP_NS);
    high = spi_miso;
    released = low === 1'b0 && high === 1'b1;
    driven = low === high;
  endtask

  // driven while spi_cs_n is low or test_mode is high, released otherwise
  task automatic check_miso(input string when);
    bit released;
    bit driven;
    probe_miso(released, driven);
    if (test_mode !== 1'b0 || spi_cs_n !== 1'b1) begin
      if (!driven)
        fail({"spi_miso released ", when});
    end else if (!released) begin
      fail({"spi_miso driven ", when});
    end
  endtask

  // a capturing read keeps its words, and a comparing read must return the same words
  task automatic spi_transfer(input bit write, input int addr, input int count, input int offset,
                              input longint half_ps, input int abort_bits, input bit capture = 1'b0,
                              input bit compare = 1'b0);
    int nbits;
    int j;
    int w;
    int b;
    logic [31:0] got;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] alt;
    real half;
    half = real'(half_ps) / 1000.0;
    nbits = abort_bits != 0 ? abort_bits : 24 + 32 * count;
    if (test_mode === 1'b0 && spi_miso !== spi_miso_pull)
      fail("spi_miso driven while spi_cs_n is high");
    spi_cs_n = 1'b0;
    spi_mosi = spi_bit(write, addr, offset, 0);
    #(MISO_ENABLE_NS);
    check_miso($sformatf("%0.0f ns after spi_cs_n fell", MISO_ENABLE_NS));
    #(50.0 - MISO_ENABLE_NS - 2 * PULL_STEP_NS);
    got = 32'd0;
    for (j = 0; j < nbits; j++) begin
      if (j >= 16 && j < 24 && !write && spi_miso !== 1'b0)
        fail($sformatf("spi_miso high in the turnaround of a read of %04h", addr));
      if (j >= 24) begin
        got = {got[30:0], spi_miso};
        if ((j - 24) % 32 == 31 && !write) begin
          w = (j - 24) / 32;
          {expected, mask, alt} = spi_mem[offset + w];
          spi_checked = spi_checked + 1;
          last_read_word = got;
          if ((got & mask) !== (expected & mask) && (got & mask) !== (alt & mask))
            fail($sformatf("SPI read of %04h gave %08h, expected %08h (mask %08h)", addr + w, got, expected, mask));
          if (capture && w < MAX_CAPTURE)
            captured[w] = got;
          if (compare && (w >= MAX_CAPTURE || got !== captured[w]))
            fail($sformatf("SPI read of %04h gave %08h, unlike word %0d of the captured read", addr + w, got, w));
        end
      end
      spi_sclk = 1'b1;
      #(half);
      spi_sclk = 1'b0;
      if (j + 1 < nbits)
        spi_mosi = spi_bit(write, addr, offset, j + 1);
      #(half);
    end
    #(50.0 - half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(MISO_RELEASE_NS);
    check_miso($sformatf("%0.0f ns after spi_cs_n rose", MISO_RELEASE_NS));
    #(50.0 - MISO_RELEASE_NS - 2 * PULL_STEP_NS);
    spi_busy = 1'b0;
  endtask

  function automatic logic spi_bit(input bit write, input int addr, input int offset, input int j);
    int w;
    if (j == 0)
      return write;
    if (j < 16)
      return addr[15 - j];
    if (j < 24 || !write)
      return 1'b0;
    w = (j - 24) / 32;
    return spi_mem[offset + w][95 - (j - 24) % 32];
  endfunction

  // plan

  function automatic longint cmd_time(input int k);
    return longint'(plan_mem[k][191:144]);
  endfunction

  function automatic int cmd_op(input int k);
    return int'(plan_mem[k][143:136]);
  endfunction

  function automatic int cmd_arg(input int k, input int a);
    return int'(plan_mem[k][127 - 32 * a -: 32]);
  endfunction

  // stuck SRAM bits: the plan names them, and the run's plusargs must give exactly those
  function automatic string macro_name(input int macro);
    if (macro < 4)
      return $sformatf("u_dem_%s%0d", macro < 2 ? "a" : "b", macro % 2);
    if (macro < 6)
      return macro == 4 ? "u_ang_a" : "u_ang_b";
    return $sformatf("g_slot[%0d].u_wgt", macro - 6);
  endfunction

  function automatic string fault_text(input int k);
    int place;
    int removal;
    place = cmd_arg(k, 2);
    removal = cmd_arg(k, 3);
    return {$sformatf("%s:%0d:%0d:%0d", macro_name(cmd_arg(k, 1)), place >> 8, (place >> 1) & 31, place & 1),
            removal != 0 ? $sformatf(":%0d", removal) : ""};
  endfunction

  task automatic check_faults();
    string planned [MAX_FAULTS];
    string given;
    int k;
    int n;
    for (k = 0; k < n_cmds; k++)
      if (cmd_op(k) == OP_FAULT)
        planned[cmd_arg(k, 0)] = fault_text(k);
    for (n = 0; n < MAX_FAULTS; n++) begin
      if (!$value$plusargs($sformatf("sram_fault%0d=%%s", n), given))
        given = "";
      if (given != planned[n])
        fail(planned[n] == "" ? $sformatf("+sram_fault%0d=%s given, but the plan has no such fault", n, given)
                              : $sformatf("the plan needs +sram_fault%0d=%s", n, planned[n]));
      if (given != "")
        $display("stuck SRAM bit %s", given);
    end
  endtask

  task automatic load_plan();
    int k;
    int v;
    int p;
    string prefix;
    prefix = $sformatf("tests/cases/%s_s%0d", plan_name, slots);
    for (k = 0; k < MAX_CMDS; k++)
      plan_mem[k] = '1;
    for (k = 0; k < MAX_OUT; k++)
      out_mem[k] = '0;
    $readmemh({prefix, "_plan.hex"}, plan_mem);
    $readmemh({prefix, "_spi.hex"}, spi_mem);
    $readmemh({prefix, "_out.hex"}, out_mem);
    n_cmds = 0;
    n_segs = 0;
    n_periods = 0;
    while (n_cmds < MAX_CMDS && plan_mem[n_cmds] !== '1) begin
      if (cmd_op(n_cmds) == OP_SEGMENT) begin
        seg_edge[n_segs] = cmd_arg(n_cmds, 0);
        seg_first[n_segs] = cmd_arg(n_cmds, 1);
        seg_count[n_segs] = cmd_arg(n_cmds, 2);
        n_segs = n_segs + 1;
      end else if (cmd_op(n_cmds) == OP_RX_PERIOD) begin
        period_edge[n_periods] = cmd_arg(n_cmds, 0);
        period_high[n_periods] = cmd_arg(n_cmds, 1);
        period_low[n_periods] = cmd_arg(n_cmds, 2);
        n_periods = n_periods + 1;
      end
      n_cmds = n_cmds + 1;
    end
    if (n_cmds == 0 || cmd_op(n_cmds - 1) != OP_END)
      fail({"no plan in ", prefix, "_plan.hex"});
    check_faults();
    n_var = 0;
    p = 0;
    while (out_mem[p][79] == 1'b1 && n_var < MAX_VARIANTS) begin
      var_start[n_var] = p + 1;
      var_len[n_var] = int'(out_mem[p][31:0]);
      p = p + 1 + var_len[n_var];
      n_var = n_var + 1;
    end
    if (n_var == 0)
      fail({"no expected words in ", prefix, "_out.hex"});
    for (v = 0; v < n_var; v++) begin
      alive[v] = 1'b1;
      pos[v] = 0;
      skipping[v] = 1'b0;
      ref_lat[v] = -1;
      lat_max[v] = 0;
      lat_min[v] = -1;
      matched[v] = 0;
      win_count[v] = 0;
      best_count[v] = 0;
      best_rate[v] = 0.0;
    end
  endtask

  task automatic spawn_strobe(input bit tile, input int width_ps);
    fork
      begin
        if (tile)
          tile_strobe = 1'b1;
        else
          pulse_strobe = 1'b1;
        #(real'(width_ps) / 1000.0);
        if (tile)
          tile_strobe = 1'b0;
        else
          pulse_strobe = 1'b0;
      end
    join_none
  endtask

  task automatic spawn_spi(input bit write, input int addr, input int count, input int offset,
                           input longint half_ps, input int abort_bits, input bit capture, input bit compare);
    fork
      spi_transfer(write, addr, count, offset, half_ps, abort_bits, capture, compare);
    join_none
  endtask

  task automatic run_plan();
    int k;
    int op;
    int a0;
    int a3;
    longint t;
    for (k = 0; k < n_cmds; k++) begin
      op = cmd_op(k);
      if (op == OP_SEGMENT || op == OP_RX_PERIOD || op == OP_FAULT)
        continue;
      t = cmd_time(k);
      if (t < now_ps())
        fail($sformatf("plan command %0d at %0d ps is late", k, t));
      wait_until(t);
      case (op)
        OP_RST:
          rst_n = cmd_arg(k, 0) != 0;
        OP_BIST_MODE:
          bist_mode = cmd_arg(k, 0) != 0;
        OP_TEST_MODE: begin
          a0 = cmd_arg(k, 0);
          test_mode = a0[0];
          scan_en = a0[1];
        end
        OP_PULSE:
          spawn_strobe(1'b0, cmd_arg(k, 0));
        OP_TILE:
          spawn_strobe(1'b1, cmd_arg(k, 0));
        OP_SPI: begin
          if (spi_busy || spi_cs_n !== 1'b1)
            fail("SPI transfer planned while the bus is busy");
          spi_busy = 1'b1;
          a0 = cmd_arg(k, 0);
          a3 = cmd_arg(k, 3);
          spawn_spi(a0[31], a0 & 32'hFFFF, cmd_arg(k, 1), cmd_arg(k, 2), longint'(a3[31:16]), a3 & 32'hFFFF, a0[30],
                    a0[29]);
        end
        OP_BARRIER:
          barrier(cmd_arg(k, 0));
        OP_IRQ: begin
          a0 = cmd_arg(k, 0);
          if (irq !== a0[0])
            fail($sformatf("irq is %b, expected %0d", irq, a0[0]));
        end
        OP_MONITOR: begin
          if (mon_mode == 1 && cmd_arg(k, 0) != 1 && bist_done_max_ps > 0 && !bist_seen)
            fail("BIST never showed done");
          if (mon_mode == 1 && cmd_arg(k, 0) != 1 && bist_fail_max_ps > 0 && !bist_fail_seen)
            fail("BIST never showed fail");
          mon_mode = cmd_arg(k, 0);
          bist_done_min_ps = longint'(cmd_arg(k, 1)) * 1000;
          bist_done_max_ps = longint'(cmd_arg(k, 2)) * 1000;
          bist_fail_min_ps = 0;
          bist_fail_max_ps = 0;
          in_word = 1'b0;
        end
        OP_BIST_FAIL: begin
          bist_fail_min_ps = longint'(cmd_arg(k, 0)) * 1000;
          bist_fail_max_ps = longint'(cmd_arg(k, 1)) * 1000;
        end
        OP_LATENCY: begin
          drift_mode = cmd_arg(k, 0) != 0;
          drift_bound_ps = cmd_arg(k, 1);
        end
        OP_FIGURE:
          case (cmd_arg(k, 0))
            1: $display("FIGURE peak_start_ns %0d", cmd_arg(k, 1));
            2: $display("FIGURE peak_end_ns %0d", cmd_arg(k, 1));
            3: want_cadence = 1'b1;
            default: fail("unknown figure in the plan");
          endcase
        OP_END: begin
          finish_run();
          return;
        end
        default:
          fail($sformatf("unknown plan opcode %02h", op));
      endcase
    end
    fail("plan ended without END");
  endtask

  task automatic finish_run();
    int v;
    int done_v;
    real lat_cycles;
    done_v = -1;
    for (v = 0; v < n_var; v++)
      if (alive[v] && pos[v] == var_len[v] && done_v < 0)
        done_v = v;
    if (done_v < 0)
      fail("expected words left over at the end");
    if (spi_busy)
      fail("SPI transfer still running at the end");
    if (tx_clk_rises < now_ps() / longint'(period_ns * 1000.0) / 2)
      fail("tx_clk is not running");
    close_window(done_v);
    $display("run %s: %0d slots, %0d words checked, %0d SPI words checked, variant %0d of %0d",
             test_name, slots, matched[done_v], spi_checked, done_v, n_var);
    if (matched[done_v] > 0) begin
      // latency counts the cycle that the crossing starts in, so a fraction of a cycle counts as one
      lat_cycles = real'(lat_max[done_v]) / (period_ns * 1000.0);
      $display("latency %0.2f to %0.2f cycles of 10 ns", real'(lat_min[done_v]) / (period_ns * 1000.0), lat_cycles);
      $display("FIGURE latency_cycles %0d", whole_cycles(lat_max[done_v]));
      if (whole_cycles(lat_max[done_v]) > 40)
        fail("latency above 40 cycles");
      if (!drift_mode && (whole_cycles(lat_max[done_v]) < 27 || whole_cycles(lat_max[done_v]) > 28))
        fail($sformatf("latency %0d cycles under frequency lock, not 27 or 28", whole_cycles(lat_max[done_v])));
      if (drift_mode && lat_max[done_v] - lat_min[done_v] > drift_bound_ps)
        fail($sformatf("latency spread %0.2f cycles is above the re-centering bound %0.2f",
                       real'(lat_max[done_v] - lat_min[done_v]) / (period_ns * 1000.0),
                       real'(drift_bound_ps) / (period_ns * 1000.0)));
    end
    if (scan_en_random) begin
      $display("scan_en high for %0d functional and %0d BIST cycles", scan_en_functional_cycles, scan_en_bist_cycles);
      if (scan_en_functional_cycles == 0 || scan_en_bist_cycles == 0)
        fail("scan_en never high in functional or BIST mode");
    end
    if (want_cadence) begin
      if (best_count[done_v] < 2)
        fail("no window to measure the cadence");
      $display("FIGURE cycles_per_sample %0.3f", best_rate[done_v]);
      if (best_rate[done_v] > 8.0001)
        fail("output cadence slower than 8 cycles a sample");
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // spi_miso enable and release in each mode

  task automatic off_clock_edge();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic select_high();
    int k;
    for (k = 0; k < 5; k++) begin
      #20;
      check_miso("while spi_cs_n is high");
    end
  endtask

  task automatic select_pulse(input string when);
    spi_cs_n = 1'b0;
    #(MISO_ENABLE_NS);
    check_miso({when, " after spi_cs_n fell"});
    #(100.0 - MISO_ENABLE_NS);
    spi_cs_n = 1'b1;
    #(MISO_RELEASE_NS);
    check_miso({when, " after spi_cs_n rose"});
    #(100.0 - MISO_RELEASE_NS);
  endtask

  task automatic read_id();
    spi_busy = 1'b1;
    spi_transfer(1'b0, 0, 1, 0, 50000, 0);
    select_high();
  endtask

  task automatic run_miso_enable();
    int k;

    // ID, CTRL after reset, and a word for WIN_DELAY
    spi_mem[1] = {32'h00000000, 32'hFFFFFFFF, 32'h00000000};
    spi_mem[2] = {32'h0000A5C3, 32'hFFFFFFFF, 32'h0000A5C3};

    // rst_n low
    rst_n = 1'b0;
    #20;
    check_miso("under rst_n");
    select_pulse("under rst_n");
    rst_n = 1'b1;
    #200;
    check_miso("after rst_n rose");

    // whole transfers
    read_id();
    spi_busy = 1'b1;
    spi_transfer(1'b1, 2, 1, 2, 50000, 0);
    select_high();
    spi_busy = 1'b1;
    spi_transfer(1'b0, 2, 1, 2, 50000, 0);
    select_high();

    // reads cut short in the address, the first word and the second word
    spi_busy = 1'b1;
    spi_transfer(1'b0, 0, 2, 0, 50000, 10);
    select_high();
    read_id();
    spi_busy = 1'b1;
    spi_transfer(1'b0, 0, 2, 0, 50000, 24 + 5);
    select_high();
    read_id();
    spi_busy = 1'b1;
    spi_transfer(1'b0, 0, 2, 0, 50000, 24 + 32 + 17);
    select_high();
    read_id();

    // test mode, entered and left under rst_n
    // In the final netlist spi_miso then carries a scan chain, so only its enable is checked, and
    // away from clock edges.
    rst_n = 1'b0;
    #20;
    test_mode = 1'b1;
    #20;
    for (k = 0; k < 2; k++) begin
      scan_en = k[0];
      #20;
      check_miso($sformatf("in test mode under rst_n, scan_en %0d", k));
      select_pulse($sformatf("in test mode under rst_n, scan_en %0d", k));
    end
    scan_en = 1'b0;
    rst_n = 1'b1;
    for (k = 0; k < 2; k++) begin
      scan_en = k[0];
      off_clock_edge();
      check_miso($sformatf("in test mode, scan_en %0d", k));
      spi_cs_n = 1'b0;
      off_clock_edge();
      check_miso($sformatf("in test mode with spi_cs_n low, scan_en %0d", k));
      spi_cs_n = 1'b1;
    end
    rst_n = 1'b0;
    #20;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #20;
    check_miso("after test mode");
    #60;
    rst_n = 1'b1;
    #200;
    read_id();

    // BIST mode, which starts when rst_n rises
    rst_n = 1'b0;
    #20;
    bist_mode = 1'b1;
    #80;
    rst_n = 1'b1;
    #200;
    check_miso("in BIST mode");
    read_id();
    rst_n = 1'b0;
    #20;
    bist_mode = 1'b0;
    #80;
    rst_n = 1'b1;
    #200;
    read_id();

    $display("run %s: %0d SPI words checked", test_name, spi_checked);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // main

  initial begin : main
    int k;
    failed = 1'b0;
    plan_ready = 1'b0;
    mon_mode = 0;
    in_word = 1'b0;
    spi_busy = 1'b0;
    spi_checked = 0;
    words_seen = 0;
    tx_clk_rises = 0;
    drift_mode = 1'b0;
    want_cadence = 1'b0;
    bist_seen = 1'b0;
    rx_high_ps = 0;
    rx_modulus = 0;
    n_segs = -1;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    if (!$value$plusargs("plan=%s", plan_name))
      plan_name = test_name;
    own_run = test_name == "miso_enable";
    scan_en_random = test_name == "scan_en_blocked";
    list_words = $test$plusargs("list_words");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    if (period_ns < 9.99 || period_ns > 10.01)
      fail("the plans are timed for a 10 ns clock");
    if (!own_run) begin
      $readmemh({"tests/cases/", plan_name, "_rx.hex"}, rx_mem);
      rx_phase_ps = longint'(rx_mem[0]);
      rx_low_ps = longint'(rx_mem[2]);
      rx_modulus = int'(rx_mem[3]);
      rx_high_ps = longint'(rx_mem[1]);
      if (rx_high_ps <= 0 || rx_modulus <= 0)
        fail({"no receive stream in tests/cases/", plan_name, "_rx.hex"});
    end

    // power-on reset, then the ID register as the first access
    // From a random start a reset that is asserted from time 0 gives no edge to flops whose clock is
    // stopped, so each reset must be released once and asserted again. rst_n is pulsed three times
    // because the core reset also follows CTRL.CORE_RESET, which may start at 1 and is first released
    // after the second pulse, and an empty transfer does the same for the SPI transfer reset.
    #1;
    if (own_run)
      check_miso("at power-up");
    for (k = 0; k < 3; k++) begin
      rst_n = 1'b0;
      #100;
      rst_n = 1'b1;
      #100;
    end
    spi_cs_n = 1'b0;
    #100;
    spi_cs_n = 1'b1;
    #100;
    for (k = 0; k < MAX_SPI; k++)
      spi_mem[k] = '0;
    spi_mem[0] = {32'h0DBF0100, 32'hFFFFFF00, 32'h0DBF0100};
    spi_busy = 1'b1;
    spi_transfer(1'b0, 0, 1, 0, 50000, 0);
    slots = int'(last_read_word[7:0]);
    if (slots < 3 || slots > 5)
      fail($sformatf("NUM_SLOTS %0d in the ID register", slots));
    if (own_run) begin
      run_miso_enable();
    end else begin
      load_plan();
      plan_ready = 1'b1;
      run_plan();
    end
  end

  // watchdog
  initial begin : watchdog
    #1;
    if (own_run) begin
      wait_until(longint'(1_000_000_000));
    end else begin
      wait (plan_ready);
      wait_until(cmd_time(n_cmds - 1) + 1_000_000_000);
    end
    fail("watchdog");
  end

endmodule
