// Release 1.2's weight store, kept as the reference for the weight cache test
// Weight tables, one 1024x32 macro per combiner slot at address {bin, tap}.
// In a slot that computes, one shared address register steps through the eight taps of the
// bin, and every macro's read data land in a register at its pins on the same edge as the
// lane's sample register. Table accesses from the registers come only while no slot reads.

module weight_store_reference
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
  // register never stops between two slots.
  logic                 reading;
  logic                 slot_load;
  logic                 step;
  logic [NUM_SLOTS-1:0] men;
  logic                 wen;
  logic [9:0]           addr;
  logic [31:0]          din;
  logic                 addr_clk;
  logic                 din_clk;

  assign slot_load = slot_start && slot_compute;
  assign step = reading && (addr[2:0] != 3'd7);
  assign weights_idle = !reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      men <= '0;
      wen <= 1'b0;
    end else if (slot_load || step) begin
      reading <= 1'b1;
      men <= '1;
      wen <= 1'b0;
    end else begin
      reading <= 1'b0;
      men <= table_hit;
      wen <= tbl_valid && tbl_write;
    end
  end

  clock_gate u_gate_addr (
    .clk         (clk),
    .enable      (slot_load || step || tbl_valid),
    .test_enable (scan_en),
    .gclk        (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr <= '0;
    end else if (slot_load) begin
      addr <= {slot_bin, 3'd0};
    end else if (step) begin
      addr[2:0] <= addr[2:0] + 3'd1;
    end else begin
      addr <= tbl_addr[9:0];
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
      .enable      (data_load[k] || bist_en),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_data <= '0;
      end else begin
        macro_data <= dout;
      end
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
