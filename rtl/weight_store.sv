// Weight tables, one 1024x32 macro per combiner slot at address {bin, tap}. In a slot that
// computes, the address registers, one beside each macro, step through the eight taps of the bin,
// and every macro's read data land in a register at its pins on the same edge as the lane's sample
// register. Each slot also keeps the eight weights of the last bin read, so a slot whose bin is
// unchanged takes them from there with the macros idle; a table write empties this cache. Table
// accesses come only while no slot reads.

module weight_store
  import dbf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Slot reads
  input  logic                          slot_start,
  input  logic                          slot_compute,
  input  logic [BIN_BITS-1:0]           slot_bin,
  output logic                          weights_idle,
  output logic [NUM_SLOTS*WEIGHT_BITS-1:0] weight,

  // Table access
  input  logic                          tbl_valid,
  input  logic                          tbl_write,
  input  logic [12:0]                   tbl_addr,
  input  logic [31:0]                   tbl_wdata,
  output logic                          tbl_rvalid,
  output logic [31:0]                   tbl_rdata,

  // Memory BIST
  input  logic                          bist_en,
  input  logic                          pat_men,
  input  logic                          pat_wen,
  input  logic                          pat_ren,
  input  logic [9:0]                    pat_addr,
  input  logic                          pat_data,
  input  logic                          pat_check,
  output logic [NUM_SLOTS-1:0]          bist_fail
);

  // Table target
  logic [NUM_SLOTS-1:0] table_hit;

  always_comb begin
    for (int k = 0; k < NUM_SLOTS; k++) begin
      table_hit[k] = tbl_valid && (tbl_addr[12:10] == 3'(k));
    end
  end

  // Macro input registers
  // A computing slot loads tap 0 on its start edge and steps one tap a cycle, so the
  // registers never stop between two slots.
  logic                 reading;
  logic                 slot_load;
  logic                 step;
  logic [NUM_SLOTS-1:0] men;
  logic                 wen;
  logic [2:0]           tap;
  logic [31:0]          din;
  logic                 din_clk;

  assign slot_load = slot_start && slot_compute;
  assign step = reading && (tap != 3'd7);
  assign weights_idle = !reading;

  // Cache state
  // The cache holds one bin for every slot at once, since all slots read the same address.
  logic                cache_valid;
  logic [BIN_BITS-1:0] cache_bin;
  logic                cache_hit;
  logic                slot_cached;

  assign cache_hit = cache_valid && (slot_bin == cache_bin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_valid <= 1'b0;
      cache_bin <= '0;
    end else if (tbl_valid && tbl_write) begin
      cache_valid <= 1'b0;
    end else if (slot_load && !cache_hit) begin
      cache_valid <= 1'b1;
      cache_bin <= slot_bin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      slot_cached <= 1'b0;
      men <= '0;
      wen <= 1'b0;
    end else if (slot_load) begin
      reading <= 1'b1;
      slot_cached <= cache_hit;
      men <= {NUM_SLOTS{!cache_hit}};
      wen <= 1'b0;
    end else if (step) begin
      reading <= 1'b1;
      men <= {NUM_SLOTS{!slot_cached}};
      wen <= 1'b0;
    end else begin
      reading <= 1'b0;
      slot_cached <= 1'b0;
      men <= table_hit;
      wen <= tbl_valid && tbl_write;
    end
  end

  logic [2:0] next_tap;

  assign next_tap = tap + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= '0;
    end else if (slot_load) begin
      tap <= '0;
    end else if (step) begin
      tap <= next_tap;
    end
  end

  clock_gate u_gate_din (
    .clk         (clk),
    .enable      (tbl_valid && tbl_write),
    .test_enable (scan_en),
    .gclk        (din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      din <= '0;
    end else begin
      din <= tbl_wdata;
    end
  end

  // Read bookkeeping
  logic [NUM_SLOTS-1:0] data_load;
  logic                 table_read;
  logic                 table_done;
  logic [2:0]           table_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_load <= '0;
      table_read <= 1'b0;
      table_done <= 1'b0;
      table_slot <= '0;
      tbl_rvalid <= 1'b0;
    end else begin
      data_load <= wen ? '0 : men;
      table_read <= tbl_valid && !tbl_write;
      if (tbl_valid) begin
        table_slot <= tbl_addr[12:10];
      end
      table_done <= table_read;
      tbl_rvalid <= table_done;
    end
  end

  // Cache bookkeeping
  // A tap lands in the read-data register from the cache on the edge where a macro read would
  // have. A tap read from the macros is taken into the cache from the macro's output on the edge
  // where it lands in the read-data register, since the output moves only on reads and the
  // read-data register moves every cycle.
  logic       cache_read;
  logic       cache_fill;
  logic [2:0] read_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_read <= 1'b0;
      cache_fill <= 1'b0;
      read_tap <= '0;
    end else begin
      cache_read <= reading && slot_cached && !bist_en;
      cache_fill <= reading && !slot_cached && !bist_en;
      read_tap <= tap;
    end
  end

  // Macros, BIST collars and read-data registers
  // The collars compare the read-data registers, which load every cycle in BIST mode, so
  // the compare starts from a flop and not from the macro's slow output.
  logic [31:0] data [NUM_SLOTS];

  for (genvar k = 0; k < NUM_SLOTS; k++) begin : g_slot
    logic [31:0] dout;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [9:0]  bist_addr;
    logic [31:0] bist_din;
    logic        data_clk;
    logic [31:0] macro_data;
    logic [WEIGHT_BITS-1:0] cached [NUM_TAPS];

    // Address register
    // Each macro has its own copy beside its pins, and only the slot's load and step controls,
    // the bin, the next tap and the table address reach it across the spine. The tap bits and the
    // bin bits have clock gates of their own, so that no bit feeds back into its own next value
    // and each address net runs from its register to the macro pin alone. The gates also keep
    // synthesis from merging the copies, and hold them still through a cached slot.
    logic [9:0] addr;
    logic       tap_clk;
    logic       bin_clk;

    clock_gate u_gate_addr (
      .clk         (clk),
      .enable      ((slot_load && !cache_hit) || (step && !slot_cached) || tbl_valid),
      .test_enable (scan_en),
      .gclk        (tap_clk)
    );

    clock_gate u_gate_bin (
      .clk         (clk),
      .enable      ((slot_load && !cache_hit) || tbl_valid),
      .test_enable (scan_en),
      .gclk        (bin_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        addr[2:0] <= '0;
      end else if (slot_load) begin
        addr[2:0] <= 3'd0;
      end else if (step) begin
        addr[2:0] <= next_tap;
      end else begin
        addr[2:0] <= tbl_addr[2:0];
      end
    end

    always_ff @(posedge bin_clk or negedge rst_n) begin
      if (!rst_n) begin
        addr[9:3] <= '0;
      end else if (slot_load) begin
        addr[9:3] <= slot_bin;
      end else begin
        addr[9:3] <= tbl_addr[9:3];
      end
    end

    sram_1024x32 u_wgt (
      .clk       (clk),
      .men       (men[k]),
      .wen       (wen),
      .ren       (!wen),
      .addr      (addr),
      .din       (din),
      .dout      (dout),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );

    mbist_collar #(.ADDR_BITS(10)) u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .bist_en    (bist_en),
      .pat_men    (pat_men),
      .pat_wen    (pat_wen),
      .pat_ren    (pat_ren),
      .pat_addr   (pat_addr),
      .pat_data   (pat_data),
      .pat_check  (pat_check),
      .bist_men   (bist_men),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_din   (bist_din),
      .macro_dout (macro_data),
      .fail       (bist_fail[k])
    );

    clock_gate u_gate_data (
      .clk         (clk),
      .enable      (data_load[k] || cache_read || bist_en),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_data <= '0;
      end else if (cache_read) begin
        macro_data <= {dout[31:WEIGHT_BITS], cached[read_tap]};
      end else begin
        macro_data <= dout;
      end
    end

    // Cached weights of this slot
    for (genvar t = 0; t < NUM_TAPS; t++) begin : g_tap
      logic                   cache_clk;
      logic [WEIGHT_BITS-1:0] tap_weight;

      clock_gate u_gate_cache (
        .clk         (clk),
        .enable      (cache_fill && (read_tap == 3'(t))),
        .test_enable (scan_en),
        .gclk        (cache_clk)
      );

      always_ff @(posedge cache_clk or negedge rst_n) begin
        if (!rst_n) begin
          tap_weight <= '0;
        end else begin
          tap_weight <= dout[WEIGHT_BITS-1:0];
        end
      end

      assign cached[t] = tap_weight;
    end

    assign data[k] = macro_data;
    assign weight[k * WEIGHT_BITS +: WEIGHT_BITS] = macro_data[WEIGHT_BITS-1:0];
  end

  // Table read data
  always_comb begin
    tbl_rdata = '0;
    for (int k = 0; k < NUM_SLOTS; k++) begin
      if (tbl_rvalid && (table_slot == 3'(k))) begin
        tbl_rdata = data[k];
      end
    end
  end

endmodule
