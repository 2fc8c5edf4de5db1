`timescale 1ns/1ps
// Receive FIFO with skew on the Gray pointer bits, against a model of its contract
//
// Each bit of rd_gray reaches the write side's synchronizer through its own transport delay
// (0 to 10 ns), and each bit of wr_code reaches the read side's in the same way. Icarus merges
// an input port with the net that drives it, so forcing u_sync_*.d would also force the
// pointer. The bench therefore models the first flop of each synchronizer on the delayed copy,
// and forces the instance's stage1 to it. The second flop and everything after it are the DUT's.

module rx_fifo_tb;

  // Run settings
  int segments;
  int events_per_segment;
  int read_seed;
  int write_seed;
  int config_seed;

  initial begin
    if (!$value$plusargs("segments=%d", segments)) begin
      segments = 56;
    end
    if (!$value$plusargs("events=%d", events_per_segment)) begin
      events_per_segment = 80;
    end
    if (!$value$plusargs("seed=%d", config_seed)) begin
      config_seed = 1;
    end
    read_seed = config_seed * 7 + 3;
    write_seed = config_seed * 13 + 5;
  end

  // Each process draws from its own seed, so one stream never depends on the other's order
  function int read_below(input int limit);
    read_below = $unsigned($random(read_seed)) % limit;
  endfunction

  function int write_below(input int limit);
    write_below = $unsigned($random(write_seed)) % limit;
  endfunction

  function int config_below(input int limit);
    config_below = $unsigned($random(config_seed)) % limit;
  endfunction

  // Clocks
  // rx_clk is restarted at each segment with its own period and phase. Its edges are placed
  // from an absolute origin, so rounding to the time step never accumulates.
  localparam real CLK_PERIOD = 10.0;

  logic    clk = 1'b0;
  logic    rx_clk = 1'b0;
  logic    rx_run = 1'b0;
  realtime rx_half = 5.0;
  realtime rx_next = 0.0;

  always #(CLK_PERIOD / 2) clk = !clk;

  always begin
    wait (rx_run);
    #(rx_next - $realtime);
    if (rx_run) begin
      rx_clk = !rx_clk;
      rx_next = rx_next + rx_half;
    end else begin
      rx_clk = 1'b0;
    end
  end

  // DUT
  logic         wr_rst_n = 1'b1;
  logic         rd_rst_n = 1'b1;
  logic         wr_valid = 1'b0;
  logic [191:0] wr_data = '0;
  logic         overflow_toggle;
  logic         rd_follow = 1'b0;
  logic         rd_flush = 1'b0;
  logic         rd_pop = 1'b0;
  logic         rd_valid;
  logic [191:0] rd_data;

  rx_fifo dut (
    .wr_clk          (rx_clk),
    .wr_rst_n        (wr_rst_n),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .overflow_toggle (overflow_toggle),
    .rd_clk          (clk),
    .rd_rst_n        (rd_rst_n),
    .rd_follow       (rd_follow),
    .rd_flush        (rd_flush),
    .rd_pop          (rd_pop),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .scan_en         (1'b0)
  );

  // Pointer skew
  realtime    rd_skew [3];
  realtime    wr_skew [3];
  logic [2:0] rd_gray_late = '0;
  logic [2:0] wr_code_late = '0;
  logic [2:0] rd_stage1;
  logic [2:0] wr_stage1;

  for (genvar b = 0; b < 3; b++) begin : g_skew
    always @(dut.rd_gray[b]) begin
      rd_gray_late[b] <= #(rd_skew[b]) dut.rd_gray[b];
    end
    always @(dut.wr_code[b]) begin
      wr_code_late[b] <= #(wr_skew[b]) dut.wr_code[b];
    end
  end

  always @(posedge rx_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_stage1 <= '0;
    end else begin
      rd_stage1 <= rd_gray_late;
    end
  end

  always @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_stage1 <= '0;
    end else begin
      wr_stage1 <= wr_code_late;
    end
  end

  initial begin
    force dut.u_sync_rd_ptr.stage1 = rd_stage1;
    force dut.u_sync_wr_ptr.stage1 = wr_stage1;
  end

  // Words
  // A word carries its segment and serial number in the low 64 bits and a mix of both in
  // the rest. Segments count from 1, so a word cleared by reset never matches.
  int segment = 0;

  function automatic logic [191:0] word_of(input int segment_number, input int serial);
    logic [31:0] mix;
    mix = serial * 32'h9E37_79B1 ^ segment_number * 32'h85EB_CA6B;
    word_of = {mix ^ 32'hFFFF_0000, ~mix, {mix[15:0], mix[31:16]}, mix,
               32'(segment_number), 32'(serial)};
  endfunction

  // Reference
  // Accepted words are numbered in order (k). A word is freed when it is popped, or when a
  // flush or follow drops it, and free_time keeps that edge for the full check.
  localparam int MAX_WORDS = 1 << 16;
  localparam real NEVER = 1.0e18;

  realtime acc_time [MAX_WORDS];
  realtime free_time [MAX_WORDS];
  int      acc_serial [MAX_WORDS];
  int      k_of_serial [MAX_WORDS];
  bit      popped [MAX_WORDS];
  int      accepted = 0;
  int      offered = 0;
  int      lowest = 0;
  int      certain_ptr = 0;
  int      free_ptr = 0;
  bit      drop_pending = 1'b0;
  realtime drop_time = 0.0;
  realtime quiet_since = 0.0;

  // Latency windows, set per segment
  realtime full_window;
  realtime seen_window;

  function automatic int accepted_by(input realtime limit);
    int count;
    count = lowest;
    while (count < accepted && acc_time[count] <= limit) begin
      count++;
    end
    accepted_by = count;
  endfunction

  // Statistics and errors
  int flush_backlog [6];
  int follow_backlog [6];
  int flushes = 0;
  int follows = 0;
  int pops_checked = 0;
  int drops_checked = 0;
  int real_full_drops = 0;
  int gray_edges_checked = 0;
  int gray_steps = 0;
  int follow_cycles_checked = 0;
  int delivery_checks = 0;
  int resumes_checked = 0;
  int boundary_kept = 0;
  int boundary_dropped = 0;
  int segment_ends_checked = 0;
  int total_offered = 0;

  int false_full = 0;
  int follow_overflow = 0;
  int stray_toggle = 0;
  int data_errors = 0;
  int order_errors = 0;
  int repeat_pops = 0;
  int gap_errors = 0;
  int follow_valid = 0;
  int gray_multi_bit = 0;
  int gray_back_to_back = 0;
  int stuck_words = 0;
  int lost_words = 0;
  int bench_errors = 0;

  int shown;

  initial begin
    if (!$value$plusargs("shown=%d", shown)) begin
      shown = 5;
    end
  end

  // Write side
  // One word at most every 8 rx_clk cycles, now and then up to 16 cycles later, so that some
  // slots end with no word waiting.
  bit traffic = 1'b0;
  int gap = 0;

  always @(negedge rx_clk) begin
    if (!traffic || !wr_rst_n) begin
      wr_valid <= 1'b0;
    end else if (gap == 0) begin
      wr_valid <= 1'b1;
      wr_data <= word_of(segment, offered);
      gap <= (write_below(8) == 0) ? 8 + write_below(16) : 7;
    end else begin
      wr_valid <= 1'b0;
      gap <= gap - 1;
    end
  end

  // Outcome of each write
  // A drop is a false full unless four accepted words were not yet freed, counting only
  // the frees that the write side must have seen (two rx_clk cycles and the largest skew).
  always @(posedge rx_clk) begin
    logic       offer;
    logic       toggle_before;
    logic [2:0] code_before;
    logic [2:0] synced_before;
    logic [2:0] stage1_before;
    logic [2:0] late_before;
    logic [2:0] gray_before;
    logic [2:0] read_before;
    logic [2:0] write_before;
    realtime    edge_time;
    int         occupancy;
    int         held;

    offer = wr_valid && wr_rst_n;
    toggle_before = overflow_toggle;
    code_before = dut.wr_code;
    synced_before = dut.rd_gray_sync;
    stage1_before = rd_stage1;
    late_before = rd_gray_late;
    gray_before = dut.rd_gray;
    read_before = dut.rd_count;
    write_before = dut.wr_ptr;
    edge_time = $realtime;
    #0.01;

    if (!offer) begin
      if (overflow_toggle !== toggle_before && wr_rst_n) begin
        stray_toggle++;
        $display("FAIL: overflow_toggle flipped without a write at %.3f ns", edge_time);
      end
    end else if (overflow_toggle !== toggle_before) begin
      drops_checked++;
      k_of_serial[offered] = -1;
      while (free_ptr < accepted && free_time[free_ptr] <= edge_time - full_window) begin
        free_ptr++;
      end
      occupancy = accepted - free_ptr;
      if (occupancy >= 4) begin
        real_full_drops++;
      end else begin
        false_full++;
        if (rd_follow) begin
          follow_overflow++;
        end
        if (false_full <= shown) begin
          held = free_ptr;
          while (held < accepted && free_time[held] <= edge_time) begin
            held++;
          end
          held = accepted - held;
          $display({"FAIL: false full at %.3f ns (segment %0d): word %0d dropped with %0d ",
                    "words held (%0d before frees the write side may not have seen), last ",
                    "flush or follow at %.3f ns, before the edge: write pointer %0d (wr_code ",
                    "%b), read pointer %0d (rd_gray %b), delayed rd_gray %b, stage1 %b, ",
                    "rd_gray_sync %b"},
                   edge_time, segment, offered, held, occupancy, drop_time, write_before,
                   code_before, read_before, gray_before, late_before, stage1_before,
                   synced_before);
        end
      end
      offered++;
    end else begin
      if (accepted >= MAX_WORDS) begin
        bench_errors++;
        $display("FAIL: more than %0d words in segment %0d", MAX_WORDS, segment);
        $finish;
      end
      acc_time[accepted] = edge_time;
      free_time[accepted] = NEVER;
      acc_serial[accepted] = offered;
      popped[accepted] = 1'b0;
      k_of_serial[offered] = accepted;
      accepted++;
      offered++;
    end
  end

  // Read side
  // The controls follow elem_history: a pop in a cycle with rd_valid at the start of a slot of
  // 8 cycles, a flush at the end of a slot instead of the next pop, and rd_pop equal to
  // rd_valid while the history is held in reset by a follow. The bench may also hold off pops
  // (stall) to build a backlog.
  bit         stall = 1'b0;
  bit         flush_request = 1'b0;
  bit         follow_on = 1'b0;
  bit         busy = 1'b0;
  int         phase = 0;
  bit         follow_sampled = 1'b0;
  bit         gray_armed = 1'b0;
  logic [2:0] gray_last;
  bit         gray_moved = 1'b0;
  bit         stats_due = 1'b0;
  realtime    stats_time;
  int         stats_lowest;
  bit         stats_follow;

  // A flush, or each edge of a follow, drops every word written at least seen_window before
  // it (synchronizer latency and the largest wr_code skew). A word written within that window
  // may go either way, and the first pop after the drop settles it. Words written after the
  // edge must be kept.
  task drop_seen(input realtime edge_time);
    while (certain_ptr < accepted && acc_time[certain_ptr] <= edge_time - seen_window) begin
      certain_ptr++;
    end
    while (lowest < certain_ptr) begin
      free_time[lowest] = edge_time;
      lowest++;
    end
    drop_pending = 1'b1;
    drop_time = edge_time;
    quiet_since = edge_time;
  endtask

  task check_pop(input realtime edge_time);
    int serial;
    int k;
    int boundary;

    serial = rd_data[31:0];
    pops_checked++;
    if (rd_data[63:32] !== 32'(segment) || serial < 0 || serial >= offered
        || rd_data !== word_of(segment, serial)) begin
      data_errors++;
      if (data_errors <= shown) begin
        $display("FAIL: rd_data %h at %.3f ns is no word written in segment %0d",
                 rd_data, edge_time, segment);
      end
      return;
    end
    k = k_of_serial[serial];
    if (k < 0) begin
      data_errors++;
      if (data_errors <= shown) begin
        $display("FAIL: popped word %0d at %.3f ns, which was dropped as full",
                 serial, edge_time);
      end
      return;
    end

    boundary = drop_pending ? accepted_by(drop_time) : lowest;
    if (boundary < lowest) begin
      boundary = lowest;
    end

    if (k < lowest) begin
      if (popped[k]) begin
        repeat_pops++;
        if (repeat_pops <= shown) begin
          $display("FAIL: word %0d popped again at %.3f ns", serial, edge_time);
        end
      end else begin
        order_errors++;
        if (order_errors <= shown) begin
          $display({"FAIL: word %0d popped at %.3f ns after it was dropped by the flush or ",
                    "follow at %.3f ns"}, serial, edge_time, drop_time);
        end
      end
      return;
    end

    if (k > boundary) begin
      gap_errors++;
      if (gap_errors <= shown) begin
        $display("FAIL: word %0d popped at %.3f ns, expected word %0d%s", serial, edge_time,
                 acc_serial[lowest], boundary > lowest ? " or the next one" : "");
      end
    end else if (drop_pending) begin
      resumes_checked++;
      if (boundary > lowest) begin
        if (k == lowest) begin
          boundary_kept++;
        end else begin
          boundary_dropped++;
        end
      end
    end

    while (lowest < k) begin
      free_time[lowest] = drop_time;
      lowest++;
    end
    free_time[k] = edge_time;
    popped[k] = 1'b1;
    lowest = k + 1;
    if (certain_ptr < lowest) begin
      certain_ptr = lowest;
    end
    drop_pending = 1'b0;
  endtask

  task read_cycle;
    realtime    now;
    realtime    edge_time;
    bit         slot_end;
    bit         pop;
    bit         flush;
    logic [2:0] gray;
    logic [2:0] moved;
    int         must_keep;
    int         backlog;

    @(negedge clk);
    now = $realtime;
    edge_time = now + CLK_PERIOD / 2;

    // Read pointer steps
    gray = dut.rd_gray;
    if (gray_armed) begin
      moved = gray ^ gray_last;
      gray_edges_checked++;
      if ($countones(moved) > 1) begin
        gray_multi_bit++;
        if (gray_multi_bit <= shown) begin
          $display("FAIL: rd_gray changed from %b to %b in one edge at %.3f ns",
                   gray_last, gray, now - CLK_PERIOD / 2);
        end
      end
      if (moved != 0 && gray_moved) begin
        gray_back_to_back++;
        if (gray_back_to_back <= shown) begin
          $display("FAIL: rd_gray moved in two edges in a row, to %b at %.3f ns",
                   gray, now - CLK_PERIOD / 2);
        end
      end
      if (moved != 0) begin
        gray_steps++;
      end
      gray_moved = moved != 0;
    end
    gray_last = gray;
    gray_armed = rd_rst_n;

    // Backlog at the last flush or follow start, once every write before it is settled
    if (stats_due) begin
      backlog = accepted_by(stats_time) - stats_lowest;
      if (backlog > 5) begin
        backlog = 5;
      end
      if (stats_follow) begin
        follow_backlog[backlog]++;
      end else begin
        flush_backlog[backlog]++;
      end
      stats_due = 1'b0;
    end

    // No word while following
    if (follow_sampled) begin
      follow_cycles_checked++;
      if (rd_valid) begin
        follow_valid++;
        if (follow_valid <= shown) begin
          $display("FAIL: rd_valid high at %.3f ns with rd_follow set", now);
        end
      end
    end

    if (follow_on) begin
      if (!follow_sampled) begin
        follows++;
        stats_due = 1'b1;
        stats_time = edge_time;
        stats_lowest = lowest;
        stats_follow = 1'b1;
      end
      drop_seen(edge_time);
      busy = 1'b0;
      phase = 0;
      rd_follow <= 1'b1;
      rd_flush <= 1'b0;
      rd_pop <= rd_valid;
    end else begin
      slot_end = busy && phase == 7;
      flush = slot_end && flush_request;
      pop = rd_valid && (!busy || slot_end) && !flush && !stall;

      // Delivery of a word that must be kept
      if (!rd_valid && (!busy || slot_end) && !flush && !stall) begin
        must_keep = drop_pending ? accepted_by(drop_time) : lowest;
        if (must_keep < lowest) begin
          must_keep = lowest;
        end
        if (must_keep < accepted && acc_time[must_keep] <= now - 70.0
            && quiet_since <= now - 150.0) begin
          delivery_checks++;
          stuck_words++;
          if (stuck_words <= shown) begin
            $display("FAIL: word %0d written at %.3f ns not valid at %.3f ns",
                     acc_serial[must_keep], acc_time[must_keep], now);
          end
          quiet_since = now;
        end else if (must_keep < accepted) begin
          delivery_checks++;
        end
      end

      if (pop) begin
        check_pop(edge_time);
      end
      if (flush) begin
        flushes++;
        stats_due = 1'b1;
        stats_time = edge_time;
        stats_lowest = lowest;
        stats_follow = 1'b0;
        drop_seen(edge_time);
        flush_request = 1'b0;
      end

      if (pop) begin
        busy = 1'b1;
        phase = 0;
      end else if (busy) begin
        busy = !slot_end;
        phase = phase + 1;
      end
      rd_follow <= 1'b0;
      rd_flush <= flush;
      rd_pop <= pop;
    end
    follow_sampled = follow_on;
  endtask

  task read_cycles(input int count);
    repeat (count) begin
      read_cycle();
    end
  endtask

  // One event: a backlog of about 0 to 4 words, then a flush at the next slot end, a follow,
  // or a flush with a follow that starts while the flush is being carried out
  task run_event;
    int kind;
    int target;
    int waited;

    target = read_below(5);
    kind = read_below(8);

    stall = 1'b1;
    read_cycles(8 * target + read_below(8));
    stall = 1'b0;

    if (kind < 5) begin
      flush_request = 1'b1;
      waited = 0;
      while (flush_request) begin
        read_cycle();
        waited++;
        if (waited > 400) begin
          bench_errors++;
          $display("FAIL: no slot ended for a flush in 400 cycles at %.3f ns", $realtime);
          flush_request = 1'b0;
        end
      end
      if (kind == 4) begin
        read_cycles(read_below(10));
        follow_on = 1'b1;
        read_cycles(8 + read_below(17));
        follow_on = 1'b0;
      end
    end else begin
      read_cycles(read_below(12));
      follow_on = 1'b1;
      read_cycles(8 + read_below(17));
      follow_on = 1'b0;
    end

    read_cycles(read_below(12));
  endtask

  // Segments
  // Each segment has its own frequency offset, phase and skews, and begins with both resets.
  real offsets [7] = '{0.0, 100.0e-6, -100.0e-6, 1.0e-2, -1.0e-2, 3.0e-2, -3.0e-2};
  real phases [8] = '{1.0, 0.0, 2.5, 4.0, 5.0, 6.5, 8.0, 9.5};
  real skew_table [10][3] = '{
    '{0.0, 3.0, 3.0}, '{3.0, 0.0, 0.0}, '{0.0, 10.0, 10.0}, '{10.0, 0.0, 0.0},
    '{0.0, 0.0, 10.0}, '{10.0, 10.0, 0.0}, '{0.0, 10.0, 0.0}, '{10.0, 0.0, 10.0},
    '{0.0, 5.0, 10.0}, '{10.0, 5.0, 0.0}
  };

  task start_segment(input int number);
    real     offset;
    real     phase_offset;
    realtime rd_skew_max;
    realtime wr_skew_max;

    traffic = 1'b0;
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    rd_pop <= 1'b0;
    rd_flush <= 1'b0;
    rd_follow <= 1'b0;
    rx_run = 1'b0;
    #30;

    offset = offsets[number % 7];
    phase_offset = phases[(number / 7) % 8];
    rd_skew_max = 0.0;
    wr_skew_max = 0.0;
    for (int b = 0; b < 3; b++) begin
      if (number < 10) begin
        rd_skew[b] = skew_table[number][b];
      end else begin
        rd_skew[b] = config_below(101) / 10.0;
      end
      wr_skew[b] = (number == 0) ? 0.0 : config_below(101) / 10.0;
      if (rd_skew[b] > rd_skew_max) begin
        rd_skew_max = rd_skew[b];
      end
      if (wr_skew[b] > wr_skew_max) begin
        wr_skew_max = wr_skew[b];
      end
    end
    rx_half = CLK_PERIOD / 2 / (1.0 + offset);
    full_window = 4 * rx_half + rd_skew_max + 0.5;
    seen_window = 3 * CLK_PERIOD + wr_skew_max + 0.5;

    $display({"- segment %0d: rx_clk offset %0.0f ppm, phase %.1f ns, rd_gray skew %.1f/%.1f/%.1f ",
              "ns, wr_code skew %.1f/%.1f/%.1f ns (bits 0/1/2)"},
             number + 1, offset * 1.0e6, phase_offset, rd_skew[0], rd_skew[1], rd_skew[2],
             wr_skew[0], wr_skew[1], wr_skew[2]);

    @(posedge clk);
    rx_next = $realtime + CLK_PERIOD + phase_offset;
    rx_run = 1'b1;

    segment = number + 1;
    accepted = 0;
    offered = 0;
    lowest = 0;
    certain_ptr = 0;
    free_ptr = 0;
    drop_pending = 1'b0;
    quiet_since = $realtime;
    busy = 1'b0;
    phase = 0;
    stall = 1'b0;
    flush_request = 1'b0;
    follow_on = 1'b0;
    follow_sampled = 1'b0;
    gray_armed = 1'b0;
    gray_moved = 1'b0;
    stats_due = 1'b0;
    gap = write_below(8);

    repeat (4) @(negedge clk);
    rd_rst_n = 1'b1;
    @(negedge rx_clk);
    wr_rst_n = 1'b1;
    traffic = 1'b1;
  endtask

  // Drain at the end of a segment: every accepted word after the last drop must be popped
  task end_segment;
    int limit;

    traffic = 1'b0;
    read_cycles(120);
    segment_ends_checked++;
    total_offered += offered;
    limit = drop_pending ? accepted_by(drop_time) : lowest;
    if (limit < lowest) begin
      limit = lowest;
    end
    if (accepted > limit) begin
      lost_words += accepted - limit;
      $display("FAIL: segment %0d ended with words %0d to %0d never popped", segment,
               acc_serial[limit], acc_serial[accepted - 1]);
    end
  endtask

  // Main sequence
  int failures;

  initial begin
    #1;
    for (int number = 0; number < segments; number++) begin
      start_segment(number);
      read_cycles(20);
      repeat (events_per_segment) begin
        run_event();
      end
      end_segment();
    end

    $display("Segments %0d, words offered %0d", segments, total_offered);
    $display("Backlog    flushes  follow starts");
    for (int b = 0; b < 5; b++) begin
      $display("%0d          %7d  %13d", b, flush_backlog[b], follow_backlog[b]);
    end
    $display("5 or more  %7d  %13d   (a word left open by the previous drop counts here)",
             flush_backlog[5], follow_backlog[5]);
    $display("Events: %0d flushes, %0d follows", flushes, follows);
    $display("Checks performed");
    $display("  pops checked for data, order and repeats  %0d", pops_checked);
    $display("  first pops after a flush or follow        %0d (boundary word kept %0d, dropped %0d)",
             resumes_checked, boundary_kept, boundary_dropped);
    $display("  drops checked against a full FIFO         %0d (real full %0d)", drops_checked,
             real_full_drops);
    $display("  rd_gray edges checked                     %0d (%0d steps)", gray_edges_checked,
             gray_steps);
    $display("  follow cycles checked for rd_valid low    %0d", follow_cycles_checked);
    $display("  delivery checks                           %0d", delivery_checks);
    $display("  segment ends checked for lost words       %0d", segment_ends_checked);
    $display("Errors");
    $display("  false full drops                          %0d (%0d during follow)", false_full,
             follow_overflow);
    $display("  overflow_toggle without a write           %0d", stray_toggle);
    $display("  wrong or stale rd_data                    %0d", data_errors);
    $display("  popped after being dropped                %0d", order_errors);
    $display("  popped twice                              %0d", repeat_pops);
    $display("  words skipped                             %0d", gap_errors);
    $display("  rd_valid during follow                    %0d", follow_valid);
    $display("  rd_gray multi-bit changes                 %0d", gray_multi_bit);
    $display("  rd_gray moves in two edges in a row       %0d", gray_back_to_back);
    $display("  words not delivered                       %0d", stuck_words);
    $display("  words lost at segment end                 %0d", lost_words);
    $display("  bench errors                              %0d", bench_errors);

    failures = false_full + stray_toggle + data_errors + order_errors + repeat_pops
             + gap_errors + follow_valid + gray_multi_bit + gray_back_to_back + stuck_words
             + lost_words + bench_errors;
    if (flushes == 0 || follows == 0 || pops_checked == 0) begin
      $display("FAIL: the run exercised no flush, follow or pop");
      failures++;
    end
    for (int b = 0; b < 5; b++) begin
      if (flush_backlog[b] == 0 || follow_backlog[b] == 0) begin
        $display("FAIL: no flush or follow with a backlog of %0d words", b);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("RX FIFO PASS");
    end else begin
      $display("FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
