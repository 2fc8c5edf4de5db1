Release 1.2 ECO: the bench's spi_miso checks as pull probes, and the runs miso_enable and scan_en_blocked

diff --git a/tb/dbf_chip_tb.sv b/tb/dbf_chip_tb.sv
index 07452e3..c067b38 100644
--- a/tb/dbf_chip_tb.sv
+++ b/tb/dbf_chip_tb.sv
@@ -44,6 +44,13 @@ module dbf_chip_tb;
     .tx_data      (tx_data)
   );
 
+  // board pull on spi_miso
+  // The line is released while spi_cs_n is high, and a two-state simulator reads a released line as
+  // the pull. The bench flips the pull for a moment to tell a released line from a driven one.
+  logic spi_miso_pull = 1'b1;
+
+  assign (weak0, weak1) spi_miso = spi_miso_pull;
+
   // opcodes of the plan files
   localparam int OP_RST       = 8'h01;
   localparam int OP_BIST_MODE = 8'h02;
@@ -82,6 +89,8 @@ module dbf_chip_tb;
   logic [191:0] rx_mem   [0:MAX_RX-1];
 
   string  test_name;
+  string  plan_name;
+  bit     own_run = 1'b0;
   real    period_ns = 0.0;
   int     slots;
   longint rx_phase_ps = 0;
@@ -145,6 +154,11 @@ module dbf_chip_tb;
   int      spi_checked = 0;
   logic [31:0] captured [0:MAX_CAPTURE-1];
 
+  // scan_en outside test mode
+  bit      scan_en_random = 1'b0;
+  longint  scan_en_functional_cycles = 0;
+  longint  scan_en_bist_cycles = 0;
+
   bit      failed = 1'b0;
   bit      list_words = 1'b0;
   bit      plan_ready = 1'b0;
@@ -325,6 +339,33 @@ module dbf_chip_tb;
                        spi_miso, irq));
   end
 
+  // scan_en outside test mode: random in functional mode, high through BIST
+  initial begin : scan_en_noise
+    wait (plan_ready);
+    if (scan_en_random)
+      forever begin
+        #(real'($urandom_range(40000, 1000)) / 1000.0);
+        if (test_mode === 1'b0)
+          scan_en = bist_mode || 1'($urandom);
+      end
+  end
+
+  always @(posedge bist_mode)
+    if (scan_en_random && test_mode === 1'b0)
+      scan_en = 1'b1;
+
+  always @(posedge clk)
+    if (scan_en_random && plan_ready && rst_n && test_mode === 1'b0 && scan_en) begin
+      if (bist_mode)
+        scan_en_bist_cycles = scan_en_bist_cycles + 1;
+      else
+        scan_en_functional_cycles = scan_en_functional_cycles + 1;
+    end
+
+  always @(posedge clk)
+    if (scan_en_random && plan_ready && rst_n && test_mode === 1'b0 && bist_mode && !scan_en)
+      fail("scan_en low during BIST");
+
   always @(posedge rst_n)
     if (mon_mode == 1) begin
       bist_start_ps = now_ps();
@@ -549,6 +590,39 @@ module dbf_chip_tb;
 
   // SPI host, mode 0: MOSI set after the falling edge, MISO sampled at the rising edge
 
+  localparam real PULL_STEP_NS = 0.001;
+
+  // spi_miso enable and release time
+  localparam real MISO_ENABLE_NS = 10.0;
+  localparam real MISO_RELEASE_NS = 10.0;
+
+  // a released line follows the pull and a driven one keeps its level
+  task automatic probe_miso(output bit released, output bit driven);
+    logic low;
+    logic high;
+    spi_miso_pull = 1'b0;
+    #(PULL_STEP_NS);
+    low = spi_miso;
+    spi_miso_pull = 1'b1;
+    #(PULL_STEP_NS);
+    high = spi_miso;
+    released = low === 1'b0 && high === 1'b1;
+    driven = low === high;
+  endtask
+
+  // driven while spi_cs_n is low or test_mode is high, released otherwise
+  task automatic check_miso(input string when);
+    bit released;
+    bit driven;
+    probe_miso(released, driven);
+    if (test_mode !== 1'b0 || spi_cs_n !== 1'b1) begin
+      if (!driven)
+        fail({"spi_miso released ", when});
+    end else if (!released) begin
+      fail({"spi_miso driven ", when});
+    end
+  endtask
+
   // a capturing read keeps its words, and a comparing read must return the same words
   task automatic spi_transfer(input bit write, input int addr, input int count, input int offset,
                               input longint half_ps, input int abort_bits, input bit capture = 1'b0,
@@ -564,11 +638,13 @@ module dbf_chip_tb;
     real half;
     half = real'(half_ps) / 1000.0;
     nbits = abort_bits != 0 ? abort_bits : 24 + 32 * count;
-    if (spi_miso !== 1'b0)
-      fail("spi_miso not low while spi_cs_n is high");
+    if (test_mode === 1'b0 && spi_miso !== spi_miso_pull)
+      fail("spi_miso driven while spi_cs_n is high");
     spi_cs_n = 1'b0;
     spi_mosi = spi_bit(write, addr, offset, 0);
-    #50;
+    #(MISO_ENABLE_NS);
+    check_miso($sformatf("%0.0f ns after spi_cs_n fell", MISO_ENABLE_NS));
+    #(50.0 - MISO_ENABLE_NS - 2 * PULL_STEP_NS);
     got = 32'd0;
     for (j = 0; j < nbits; j++) begin
       if (j >= 16 && j < 24 && !write && spi_miso !== 1'b0)
@@ -598,9 +674,9 @@ module dbf_chip_tb;
     #(50.0 - half);
     spi_cs_n = 1'b1;
     spi_mosi = 1'b0;
-    #50;
-    if (spi_miso !== 1'b0)
-      fail("spi_miso not low after spi_cs_n rose");
+    #(MISO_RELEASE_NS);
+    check_miso($sformatf("%0.0f ns after spi_cs_n rose", MISO_RELEASE_NS));
+    #(50.0 - MISO_RELEASE_NS - 2 * PULL_STEP_NS);
     spi_busy = 1'b0;
   endtask
 
@@ -672,7 +748,7 @@ module dbf_chip_tb;
     int v;
     int p;
     string prefix;
-    prefix = $sformatf("tests/cases/%s_s%0d", test_name, slots);
+    prefix = $sformatf("tests/cases/%s_s%0d", plan_name, slots);
     for (k = 0; k < MAX_CMDS; k++)
       plan_mem[k] = '1;
     for (k = 0; k < MAX_OUT; k++)
@@ -860,6 +936,11 @@ module dbf_chip_tb;
                        real'(lat_max[done_v] - lat_min[done_v]) / (period_ns * 1000.0),
                        real'(drift_bound_ps) / (period_ns * 1000.0)));
     end
+    if (scan_en_random) begin
+      $display("scan_en high for %0d functional and %0d BIST cycles", scan_en_functional_cycles, scan_en_bist_cycles);
+      if (scan_en_functional_cycles == 0 || scan_en_bist_cycles == 0)
+        fail("scan_en never high in functional or BIST mode");
+    end
     if (want_cadence) begin
       if (best_count[done_v] < 2)
         fail("no window to measure the cadence");
@@ -872,6 +953,135 @@ module dbf_chip_tb;
     $finish;
   endtask
 
+  // spi_miso enable and release in each mode
+
+  task automatic off_clock_edge();
+    @(posedge clk);
+    #(period_ns / 4.0);
+  endtask
+
+  task automatic select_high();
+    int k;
+    for (k = 0; k < 5; k++) begin
+      #20;
+      check_miso("while spi_cs_n is high");
+    end
+  endtask
+
+  task automatic select_pulse(input string when);
+    spi_cs_n = 1'b0;
+    #(MISO_ENABLE_NS);
+    check_miso({when, " after spi_cs_n fell"});
+    #(100.0 - MISO_ENABLE_NS);
+    spi_cs_n = 1'b1;
+    #(MISO_RELEASE_NS);
+    check_miso({when, " after spi_cs_n rose"});
+    #(100.0 - MISO_RELEASE_NS);
+  endtask
+
+  task automatic read_id();
+    spi_busy = 1'b1;
+    spi_transfer(1'b0, 0, 1, 0, 50000, 0);
+    select_high();
+  endtask
+
+  task automatic run_miso_enable();
+    int k;
+
+    // ID, CTRL after reset, and a word for WIN_DELAY
+    spi_mem[1] = {32'h00000000, 32'hFFFFFFFF, 32'h00000000};
+    spi_mem[2] = {32'h0000A5C3, 32'hFFFFFFFF, 32'h0000A5C3};
+
+    // rst_n low
+    rst_n = 1'b0;
+    #20;
+    check_miso("under rst_n");
+    select_pulse("under rst_n");
+    rst_n = 1'b1;
+    #200;
+    check_miso("after rst_n rose");
+
+    // whole transfers
+    read_id();
+    spi_busy = 1'b1;
+    spi_transfer(1'b1, 2, 1, 2, 50000, 0);
+    select_high();
+    spi_busy = 1'b1;
+    spi_transfer(1'b0, 2, 1, 2, 50000, 0);
+    select_high();
+
+    // reads cut short in the address, the first word and the second word
+    spi_busy = 1'b1;
+    spi_transfer(1'b0, 0, 2, 0, 50000, 10);
+    select_high();
+    read_id();
+    spi_busy = 1'b1;
+    spi_transfer(1'b0, 0, 2, 0, 50000, 24 + 5);
+    select_high();
+    read_id();
+    spi_busy = 1'b1;
+    spi_transfer(1'b0, 0, 2, 0, 50000, 24 + 32 + 17);
+    select_high();
+    read_id();
+
+    // test mode, entered and left under rst_n
+    // In the final netlist spi_miso then carries a scan chain, so only its enable is checked, and
+    // away from clock edges.
+    rst_n = 1'b0;
+    #20;
+    test_mode = 1'b1;
+    #20;
+    for (k = 0; k < 2; k++) begin
+      scan_en = k[0];
+      #20;
+      check_miso($sformatf("in test mode under rst_n, scan_en %0d", k));
+      select_pulse($sformatf("in test mode under rst_n, scan_en %0d", k));
+    end
+    scan_en = 1'b0;
+    rst_n = 1'b1;
+    for (k = 0; k < 2; k++) begin
+      scan_en = k[0];
+      off_clock_edge();
+      check_miso($sformatf("in test mode, scan_en %0d", k));
+      spi_cs_n = 1'b0;
+      off_clock_edge();
+      check_miso($sformatf("in test mode with spi_cs_n low, scan_en %0d", k));
+      spi_cs_n = 1'b1;
+    end
+    rst_n = 1'b0;
+    #20;
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    #20;
+    check_miso("after test mode");
+    #60;
+    rst_n = 1'b1;
+    #200;
+    read_id();
+
+    // BIST mode, which starts when rst_n rises
+    rst_n = 1'b0;
+    #20;
+    bist_mode = 1'b1;
+    #80;
+    rst_n = 1'b1;
+    #200;
+    check_miso("in BIST mode");
+    read_id();
+    rst_n = 1'b0;
+    #20;
+    bist_mode = 1'b0;
+    #80;
+    rst_n = 1'b1;
+    #200;
+    read_id();
+
+    $display("run %s: %0d SPI words checked", test_name, spi_checked);
+    if (!failed)
+      $display("BENCH PASS");
+    $finish;
+  endtask
+
   // main
 
   initial begin : main
@@ -892,18 +1102,24 @@ module dbf_chip_tb;
     n_segs = -1;
     if (!$value$plusargs("test=%s", test_name))
       fail("no +test= given");
+    if (!$value$plusargs("plan=%s", plan_name))
+      plan_name = test_name;
+    own_run = test_name == "miso_enable";
+    scan_en_random = test_name == "scan_en_blocked";
     list_words = $test$plusargs("list_words");
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 10.0;
     if (period_ns < 9.99 || period_ns > 10.01)
       fail("the plans are timed for a 10 ns clock");
-    $readmemh({"tests/cases/", test_name, "_rx.hex"}, rx_mem);
-    rx_phase_ps = longint'(rx_mem[0]);
-    rx_low_ps = longint'(rx_mem[2]);
-    rx_modulus = int'(rx_mem[3]);
-    rx_high_ps = longint'(rx_mem[1]);
-    if (rx_high_ps <= 0 || rx_modulus <= 0)
-      fail({"no receive stream in tests/cases/", test_name, "_rx.hex"});
+    if (!own_run) begin
+      $readmemh({"tests/cases/", plan_name, "_rx.hex"}, rx_mem);
+      rx_phase_ps = longint'(rx_mem[0]);
+      rx_low_ps = longint'(rx_mem[2]);
+      rx_modulus = int'(rx_mem[3]);
+      rx_high_ps = longint'(rx_mem[1]);
+      if (rx_high_ps <= 0 || rx_modulus <= 0)
+        fail({"no receive stream in tests/cases/", plan_name, "_rx.hex"});
+    end
 
     // power-on reset, then the ID register as the first access
     // From a random start a reset that is asserted from time 0 gives no edge to flops whose clock is
@@ -911,6 +1127,8 @@ module dbf_chip_tb;
     // because the core reset also follows CTRL.CORE_RESET, which may start at 1 and is first released
     // after the second pulse, and an empty transfer does the same for the SPI transfer reset.
     #1;
+    if (own_run)
+      check_miso("at power-up");
     for (k = 0; k < 3; k++) begin
       rst_n = 1'b0;
       #100;
@@ -929,15 +1147,24 @@ module dbf_chip_tb;
     slots = int'(last_read_word[7:0]);
     if (slots < 3 || slots > 5)
       fail($sformatf("NUM_SLOTS %0d in the ID register", slots));
-    load_plan();
-    plan_ready = 1'b1;
-    run_plan();
+    if (own_run) begin
+      run_miso_enable();
+    end else begin
+      load_plan();
+      plan_ready = 1'b1;
+      run_plan();
+    end
   end
 
   // watchdog
   initial begin : watchdog
-    wait (plan_ready);
-    wait_until(cmd_time(n_cmds - 1) + 1_000_000_000);
+    #1;
+    if (own_run) begin
+      wait_until(longint'(1_000_000_000));
+    end else begin
+      wait (plan_ready);
+      wait_until(cmd_time(n_cmds - 1) + 1_000_000_000);
+    end
     fail("watchdog");
   end
 
