`timescale 1ns/1ps
// Weight store with its cache against release 1.2's, on shared random traffic

module weight_cache_tb;
  import dbf_pkg::*;

  // Run settings
  int unsigned seed;
  int          cycles;
  bit          finished = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2_000_000;
    end
    void'($urandom(seed));
  end

  // Clock and reset
  // The pin reset falls at any phase and is released through the chip's synchronizer, as in
  // dbf_core, where the weight store runs on the synchronized reset.
  logic clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic bist_mode = 1'b1;
  logic rst_n;
  int   cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // Slot sequencer, as in elem_history
  logic       busy;
  logic [2:0] phase;
  logic       slot_end;
  logic       word_ready;
  logic       slot_start;
  int         word_wait;
  logic       streaming;

  assign slot_end = busy && (phase == 3'd7);
  assign word_ready = (word_wait == 0);
  assign slot_start = word_ready && (!busy || slot_end);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 3'd0;
    end else if (slot_start) begin
      busy <= 1'b1;
      phase <= 3'd0;
    end else if (busy) begin
      busy <= !slot_end;
      phase <= phase + 3'd1;
    end
  end

  // Receive words
  // A word ready 8 cycles after a slot start gives the next slot back to back.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_wait <= 4;
    end else if (slot_start) begin
      if (streaming) begin
        word_wait <= 7 + ($urandom_range(19) == 0 ? 1 : 0);
      end else begin
        word_wait <= 7 + $urandom_range(0, 30);
      end
    end else if (word_wait != 0) begin
      word_wait <= word_wait - 1;
    end
  end

  // Echo windows
  logic next_window;
  int   window_slots;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_window <= 1'b0;
      window_slots <= $urandom_range(0, 20);
      streaming <= 1'b1;
    end else if (slot_start) begin
      if (window_slots == 0) begin
        next_window <= !next_window;
        window_slots <= next_window ? $urandom_range(1, 100) : $urandom_range(50, 3000);
        streaming <= ($urandom_range(3) != 0);
      end else begin
        window_slots <= window_slots - 1;
      end
    end
  end

  // Beam
  // The bin of a window slot is loaded 8 cycles after the slot before it starts, as the
  // geometry does. The host can hold the beam on one bin while it rewrites that bin.
  typedef enum logic [1:0] {SWEEP, HOP, ALTERNATE} beam_t;

  logic [BIN_BITS-1:0] next_bin;
  logic [6:0]          bin_due;
  beam_t               beam = SWEEP;
  int                  beam_slots = 0;
  int                  dwell = 0;
  logic [BIN_BITS-1:0] other_bin = '0;
  logic                beam_hold;
  logic [BIN_BITS-1:0] held_bin;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bin <= '0;
      bin_due <= '0;
    end else begin
      bin_due <= {bin_due[5:0], slot_start};
      if (bin_due[6] && next_window) begin
        if (beam_hold) begin
          next_bin <= held_bin;
        end else begin
          if (beam_slots == 0) begin
            beam = beam_t'($urandom_range(2));
            beam_slots = $urandom_range(20, 2000);
            other_bin = BIN_BITS'($urandom);
          end
          beam_slots--;
          case (beam)
            SWEEP: begin
              if (dwell == 0) begin
                next_bin <= ($urandom_range(1) == 0) ? next_bin + 1'b1 : next_bin - 1'b1;
                dwell = $urandom_range(1, 64);
              end else begin
                dwell--;
              end
            end
            HOP: begin
              next_bin <= BIN_BITS'($urandom);
            end
            default: begin
              if ($urandom_range(1) == 0) begin
                next_bin <= other_bin;
                other_bin = next_bin;
              end
            end
          endcase
        end
      end
    end
  end

  // Register bank and SPI host
  // The host works through a list of steps. A table access is judged as in reg_bank, in the
  // request cycle, and reaches the store one cycle later.
  typedef enum logic [3:0] {
    SET_COMB, WEIGHT_WRITE, WEIGHT_READ, OTHER_TABLE, PAUSE, AWAIT_LOAD, HOLD_BEAM, RELEASE_BEAM,
    TABLES_LOADED
  } action_t;

  typedef struct packed {
    action_t     action;
    logic [12:0] addr;
    logic [31:0] value;
  } step_t;

  step_t       steps [$];
  step_t       step;
  logic        comb_en;
  logic        tbl_valid;
  logic        tbl_write;
  logic [12:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tables_lost = 1'b1;
  int          request_gap;
  int          idle_wait;

  logic                slot_compute;
  logic                slot_load;
  logic                model_valid;
  logic [BIN_BITS-1:0] model_bin;

  assign slot_compute = next_window && comb_en;
  assign slot_load = slot_start && slot_compute;

  function automatic void add_step(action_t action, logic [12:0] addr = '0, logic [31:0] value = '0);
    steps.push_back(step_t'{action, addr, value});
  endfunction

  // Random draws go in separate statements, since the C++ that Verilator writes may evaluate
  // the operands of one expression in either order, and a seed would then vary with the compiler.
  function automatic void add_access(action_t action, logic [BIN_BITS-1:0] bin);
    logic [2:0]  slot;
    logic [2:0]  tap;
    logic [31:0] data;
    slot = 3'($urandom_range(NUM_SLOTS - 1));
    tap = 3'($urandom);
    data = $urandom;
    add_step(action, {slot, bin, tap}, data);
  endfunction

  // Requests are kept at least 3 cycles apart. At 1 or 2 cycles, which SPI cannot produce, the
  // two stores can return different tbl_rdata bits 31:24.
  function automatic int spacing();
    int choice;
    choice = $urandom_range(9);
    if (tables_lost || choice < 5) begin
      return 3;
    end else if (choice < 8) begin
      return $urandom_range(4, 8);
    end
    return $urandom_range(9, 60);
  endfunction

  function automatic void plan();
    int choice;
    choice = $urandom_range(99);

    // Full table load
    if (tables_lost && !bist_mode) begin
      add_step(SET_COMB, '0, 0);
      for (int k = 0; k < NUM_SLOTS; k++) begin
        for (int address = 0; address < 1024; address++) begin
          add_step(WEIGHT_WRITE, {3'(k), 10'(address)}, $urandom);
        end
      end
      add_step(TABLES_LOADED);

    // Rewrite of the cached bin, then a slot on it
    end else if (choice < 25 && model_valid && !bist_mode) begin
      add_step(HOLD_BEAM, 13'(model_bin));
      add_step(SET_COMB, '0, 0);
      repeat ($urandom_range(1, 8)) begin
        add_access(WEIGHT_WRITE, model_bin);
      end
      repeat ($urandom_range(0, 2)) begin
        add_access(WEIGHT_READ, model_bin);
      end
      add_step(PAUSE, '0, $urandom_range(0, 200));
      add_step(SET_COMB, '0, 1);
      add_step(AWAIT_LOAD);
      add_step(RELEASE_BEAM);

    // Table accesses on any bin
    end else if (choice < 40 && !bist_mode) begin
      add_step(SET_COMB, '0, 0);
      repeat ($urandom_range(1, 16)) begin
        logic [BIN_BITS-1:0] bin;
        case ($urandom_range(2))
          0: bin = next_bin;
          1: bin = model_bin;
          default: bin = BIN_BITS'($urandom);
        endcase
        if ($urandom_range(1) == 0) begin
          add_access(WEIGHT_WRITE, bin);
        end else begin
          add_access(WEIGHT_READ, bin);
        end
      end
      if ($urandom_range(4) != 0) begin
        add_step(SET_COMB, '0, 1);
      end

    // DEM and angle accesses, which change the shared table bus
    end else if (choice < 50 && !bist_mode) begin
      repeat ($urandom_range(1, 6)) begin
        logic [12:0] addr;
        logic [31:0] data;
        addr = ($urandom_range(1) == 0) ? 13'($urandom_range(2047)) : 13'($urandom_range(255));
        data = $urandom;
        add_step(OTHER_TABLE, addr, data);
      end

    // Combiner off and on without a table access
    end else if (choice < 60) begin
      add_step(SET_COMB, '0, 0);
      add_step(PAUSE, '0, $urandom_range(0, 300));
      add_step(SET_COMB, '0, 1);

    // Beam running
    end else begin
      if (!comb_en && $urandom_range(9) != 0) begin
        add_step(SET_COMB, '0, 1);
      end
      add_step(PAUSE, '0, $urandom_range(100, 20000));
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_en <= 1'b0;
      tbl_valid <= 1'b0;
      tbl_write <= 1'b0;
      tbl_addr <= '0;
      tbl_wdata <= '0;
      beam_hold <= 1'b0;
      held_bin <= '0;
      request_gap <= 0;
      idle_wait <= 0;
      steps.delete();
    end else begin
      tbl_valid <= 1'b0;
      if (bist_mode) begin
        tables_lost <= 1'b1;
      end

      if (request_gap != 0) begin
        request_gap <= request_gap - 1;
      end else if (steps.size() == 0) begin
        plan();
      end else begin
        step = steps[0];
        case (step.action)
          SET_COMB: begin
            comb_en <= step.value[0];
            request_gap <= spacing() - 1;
            void'(steps.pop_front());
          end
          WEIGHT_WRITE, WEIGHT_READ: begin
            if (!comb_en && weights_idle) begin
              tbl_valid <= 1'b1;
              tbl_write <= (step.action == WEIGHT_WRITE);
              tbl_addr <= step.addr;
              tbl_wdata <= step.value;
              request_gap <= spacing() - 1;
              idle_wait <= 0;
              void'(steps.pop_front());
            end else if (idle_wait == 100) begin
              finish_run($sformatf("watchdog: cycle %0d, weights_idle low for 100 cycles with the combiner disabled",
                                   cycle));
            end else begin
              idle_wait <= idle_wait + 1;
            end
          end
          OTHER_TABLE: begin
            tbl_write <= ($urandom_range(1) == 0);
            tbl_addr <= step.addr;
            tbl_wdata <= step.value;
            request_gap <= spacing() - 1;
            void'(steps.pop_front());
          end
          PAUSE: begin
            request_gap <= step.value;
            void'(steps.pop_front());
          end
          AWAIT_LOAD: begin
            if (slot_load) begin
              void'(steps.pop_front());
            end
          end
          HOLD_BEAM: begin
            beam_hold <= 1'b1;
            held_bin <= step.addr[BIN_BITS-1:0];
            void'(steps.pop_front());
          end
          RELEASE_BEAM: begin
            beam_hold <= 1'b0;
            void'(steps.pop_front());
          end
          TABLES_LOADED: begin
            tables_lost <= 1'b0;
            void'(steps.pop_front());
          end
        endcase
      end
    end
  end

  // BIST sequencer
  logic       bist_en;
  logic       pat_men;
  logic       pat_wen;
  logic       pat_ren;
  logic [9:0] pat_addr;
  logic       pat_data;
  logic       pat_check;
  logic       bist_done;

  mbist_ctrl u_mbist_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_mode   (bist_mode),
    .bist_en     (bist_en),
    .pat_men     (pat_men),
    .pat_wen     (pat_wen),
    .pat_ren     (pat_ren),
    .pat_addr    (pat_addr),
    .pat_data    (pat_data),
    .pat_check   (pat_check),
    .done        (bist_done),
    .fail        (),
    .fail_vec    (),
    .collar_fail (16'(bist_fail))
  );

  // Stores under comparison
  logic                             weights_idle;
  logic [NUM_SLOTS*WEIGHT_BITS-1:0] weight;
  logic                             tbl_rvalid;
  logic [31:0]                      tbl_rdata;
  logic [NUM_SLOTS-1:0]             bist_fail;
  logic                             reference_weights_idle;
  logic [NUM_SLOTS*WEIGHT_BITS-1:0] reference_weight;
  logic                             reference_tbl_rvalid;
  logic [31:0]                      reference_tbl_rdata;
  logic [NUM_SLOTS-1:0]             reference_bist_fail;

  weight_store u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .slot_start   (slot_start),
    .slot_compute (slot_compute),
    .slot_bin     (next_bin),
    .weights_idle (weights_idle),
    .weight       (weight),
    .tbl_valid    (tbl_valid),
    .tbl_write    (tbl_write),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rvalid   (tbl_rvalid),
    .tbl_rdata    (tbl_rdata),
    .bist_en      (bist_en),
    .pat_men      (pat_men),
    .pat_wen      (pat_wen),
    .pat_ren      (pat_ren),
    .pat_addr     (pat_addr),
    .pat_data     (pat_data),
    .pat_check    (pat_check),
    .bist_fail    (bist_fail)
  );

  weight_store_reference u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .slot_start   (slot_start),
    .slot_compute (slot_compute),
    .slot_bin     (next_bin),
    .weights_idle (reference_weights_idle),
    .weight       (reference_weight),
    .tbl_valid    (tbl_valid),
    .tbl_write    (tbl_write),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rvalid   (reference_tbl_rvalid),
    .tbl_rdata    (reference_tbl_rdata),
    .bist_en      (bist_en),
    .pat_men      (pat_men),
    .pat_wen      (pat_wen),
    .pat_ren      (pat_ren),
    .pat_addr     (pat_addr),
    .pat_data     (pat_data),
    .pat_check    (pat_check),
    .bist_fail    (reference_bist_fail)
  );

  // Case counts
  int slots = 0;
  int loads = 0;
  int hits = 0;
  int hit_after_miss = 0;
  int miss_after_hit = 0;
  int back_to_back = 0;
  int back_to_back_hit_after_miss = 0;
  int back_to_back_miss_after_hit = 0;
  int rewrites = 0;
  int rewritten_loads = 0;
  int quiet_hits = 0;
  int resets = 0;
  int resets_in_hit_slot = 0;
  int resets_in_miss_slot = 0;
  int bist_runs = 0;
  int bist_finished = 0;
  int table_writes = 0;
  int table_reads = 0;

  // Expected cache state
  // A computing slot hits when its bin is that of the last computing slot and no table write
  // or reset came between them.
  logic                 last_hit;
  logic                 rewritten;
  logic [BIN_BITS-1:0]  rewritten_bin;
  int                   since_load;
  int                   slot_left;
  logic                 slot_hit;
  logic                 macros_used;
  logic                 hit;
  logic [NUM_SLOTS-1:0] macro_enabled;

  for (genvar k = 0; k < NUM_SLOTS; k++) begin : g_macro
    assign macro_enabled[k] = u_store.g_slot[k].u_wgt.men;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_valid <= 1'b0;
      model_bin <= '0;
      last_hit <= 1'b0;
      rewritten <= 1'b0;
      since_load <= 100;
      slot_left <= 0;
      slot_hit <= 1'b0;
    end else begin
      since_load <= since_load + 1;
      if (since_load == 100_000) begin
        finish_run($sformatf("watchdog: cycle %0d, no computing slot for 100000 cycles", cycle));
      end

      // Table accesses
      if (tbl_valid && tbl_write) begin
        table_writes++;
        model_valid <= 1'b0;
        if (model_valid && tbl_addr[9:3] == model_bin) begin
          rewrites++;
          rewritten <= 1'b1;
          rewritten_bin <= model_bin;
        end
      end else if (tbl_valid) begin
        table_reads++;
      end

      // Slot that ends, read from the cache with the macros off
      if (slot_left != 0) begin
        macros_used = macros_used || (macro_enabled != '0);
        if (slot_left == 1 && slot_hit && !macros_used) begin
          quiet_hits++;
        end
        slot_left <= slot_left - 1;
      end

      // Slot that starts
      if (slot_start) begin
        slots++;
      end
      if (slot_load) begin
        hit = model_valid && (next_bin == model_bin);
        loads++;
        if (hit) begin
          hits++;
        end else begin
          model_valid <= 1'b1;
          model_bin <= next_bin;
        end
        if (hit && !last_hit) begin
          hit_after_miss++;
        end
        if (!hit && last_hit) begin
          miss_after_hit++;
        end
        if (since_load == 7) begin
          back_to_back++;
          if (hit && !last_hit) begin
            back_to_back_hit_after_miss++;
          end
          if (!hit && last_hit) begin
            back_to_back_miss_after_hit++;
          end
        end
        if (rewritten && next_bin == rewritten_bin) begin
          rewritten_loads++;
        end
        rewritten <= 1'b0;
        last_hit <= hit;
        since_load <= 0;
        slot_left <= 8;
        slot_hit <= hit;
        macros_used = 1'b0;
      end
    end
  end

  // Pin reset and BIST mode
  // bist_mode changes only while the pin reset is low. The run starts with a BIST run, which
  // also writes the same contents into both stores' macros.
  initial begin
    bit cut;
    #200;
    forever begin
      rst_pin_n = 1'b1;
      cut = 1'b0;
      if (bist_mode) begin
        bist_runs++;
        if ($urandom_range(3) == 0) begin
          cut = 1'b1;
          repeat ($urandom_range(1, 10_000)) @(posedge clk);
        end else begin
          repeat (20) @(posedge clk);
          for (int n = 0; !bist_done; n++) begin
            if (n == 11_000) begin
              finish_run($sformatf("watchdog: cycle %0d, BIST run not done after 11000 cycles", cycle));
            end
            @(posedge clk);
          end
          bist_finished++;
          repeat ($urandom_range(1, 100)) @(posedge clk);
        end
      end else begin
        repeat ($urandom_range(1000, 40_000)) @(posedge clk);
      end

      #(0.5 + $urandom_range(0, 9));
      resets++;
      if (!weights_idle && slot_hit) begin
        resets_in_hit_slot++;
      end else if (!weights_idle) begin
        resets_in_miss_slot++;
      end
      rst_pin_n = 1'b0;
      #20;
      if (!cut) begin
        bist_mode = bist_mode ? 1'b0 : ($urandom_range(7) == 0);
      end
      #($urandom_range(80, 300));
    end
  end

  // Compare
  // The collars' fail flops have no reset, so bist_fail is compared from the first BIST run on.
  logic bist_started = 1'b0;

  always @(posedge clk) begin
    if (pat_men) begin
      bist_started <= 1'b1;
    end
  end

  // In BIST mode the read-data registers load the macro outputs every cycle, and until the run's
  // first read these still hold the last functional read, which the cache skips on a hit. The
  // lanes' results are not sent in BIST mode, so weight is compared there from that read on.
  logic [2:0] bist_read;

  always @(posedge clk) begin
    bist_read <= bist_en ? {bist_read[1:0], bist_read[0] || pat_ren} : 3'b000;
  end

  always @(negedge clk) begin
    if (weights_idle !== reference_weights_idle) begin
      finish_run($sformatf("cycle %0d, weights_idle %b, reference %b", cycle, weights_idle,
                           reference_weights_idle));
    end
    for (int k = 0; k < NUM_SLOTS; k++) begin
      if ((!bist_en || bist_read[2])
          && weight[k*WEIGHT_BITS +: WEIGHT_BITS] !== reference_weight[k*WEIGHT_BITS +: WEIGHT_BITS]) begin
        finish_run($sformatf("cycle %0d, weight of slot %0d %h, reference %h", cycle, k,
                             weight[k*WEIGHT_BITS +: WEIGHT_BITS], reference_weight[k*WEIGHT_BITS +: WEIGHT_BITS]));
      end
    end
    if (tbl_rvalid !== reference_tbl_rvalid) begin
      finish_run($sformatf("cycle %0d, tbl_rvalid %b, reference %b", cycle, tbl_rvalid, reference_tbl_rvalid));
    end
    if (tbl_rvalid && tbl_rdata !== reference_tbl_rdata) begin
      finish_run($sformatf("cycle %0d, tbl_rdata %h, reference %h", cycle, tbl_rdata, reference_tbl_rdata));
    end
    if (bist_started && bist_fail !== reference_bist_fail) begin
      finish_run($sformatf("cycle %0d, bist_fail %b, reference %b", cycle, bist_fail, reference_bist_fail));
    end
  end

  // End of run
  // Every counted case must have come up, or the run proves little.
  string missing = "";

  function automatic void require_case(int count, string name);
    if (count == 0) begin
      missing = (missing == "") ? name : {missing, ", ", name};
    end
  endfunction

  initial begin
    #1;
    repeat (cycles) @(posedge clk);
    #1;
    require_case(hit_after_miss, "hit after miss");
    require_case(miss_after_hit, "miss after hit");
    require_case(back_to_back_hit_after_miss, "back-to-back hit after miss");
    require_case(back_to_back_miss_after_hit, "back-to-back miss after hit");
    require_case(rewritten_loads, "slot on a rewritten cached bin");
    require_case(quiet_hits, "hit with the macros off");
    require_case(resets_in_hit_slot, "reset in a hit slot");
    require_case(resets_in_miss_slot, "reset in a miss slot");
    require_case(bist_finished, "finished BIST run");
    require_case(table_reads, "table read");
    if (missing == "") begin
      finish_run("");
    end else begin
      finish_run($sformatf("cases not reached in %0d cycles: %s", cycles, missing));
    end
  end

  task automatic finish_run(string failure);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("seed %0d, %0d cycles", seed, cycle);
    $display("slots %0d, computing %0d: hits %0d, misses %0d", slots, loads, hits, loads - hits);
    $display("hit after miss %0d, miss after hit %0d", hit_after_miss, miss_after_hit);
    $display("back-to-back computing slots %0d: hit after miss %0d, miss after hit %0d", back_to_back,
             back_to_back_hit_after_miss, back_to_back_miss_after_hit);
    $display("writes to the cached bin %0d, followed by a slot on that bin %0d", rewrites, rewritten_loads);
    $display("hit slots with the weight macros off %0d", quiet_hits);
    $display("resets %0d: in a hit slot %0d, in a miss slot %0d", resets, resets_in_hit_slot, resets_in_miss_slot);
    $display("BIST runs %0d, finished %0d", bist_runs, bist_finished);
    $display("table writes %0d, reads %0d", table_writes, table_reads);
    if (failure == "") begin
      $display("WEIGHT CACHE PASS");
    end else begin
      $display("WEIGHT CACHE FAIL: %s", failure);
    end
    $finish;
  endtask

endmodule
