// Ping-pong DEM tables, two 1024x32 macros per bank.
// Even words of a bank sit in macro 0 and odd words in macro 1, so the geometry reads word w
// and word w + 1 in one access: macro 0 at (w + 1) / 2 and macro 1 at w / 2. Table accesses
// from the registers go to the inactive bank and take one macro. Every macro has its own input
// and read-data registers, placed at its pins.

module dem_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Geometry reads
  input  logic        read,
  input  logic        read_bank,
  input  logic [10:0] read_word,
  output logic [31:0] word_at,
  output logic [15:0] height_after,

  // Table access
  input  logic        tbl_valid,
  input  logic        tbl_write,
  input  logic        tbl_bank,
  input  logic [10:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_rvalid,
  output logic [31:0] tbl_rdata,

  // Memory BIST
  input  logic        bist_en,
  input  logic        pat_men,
  input  logic        pat_wen,
  input  logic        pat_ren,
  input  logic [9:0]  pat_addr,
  input  logic        pat_data,
  input  logic        pat_check,
  output logic [3:0]  bist_fail
);

  // Macro index: {bank, half}, 0 = A0, 1 = A1, 2 = B0, 3 = B1
  logic [3:0]  geometry_hit;
  logic [3:0]  table_hit;
  logic [9:0]  geometry_addr [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      geometry_hit[m] = read && (read_bank == m[1]);
      table_hit[m] = tbl_valid && (tbl_bank == m[1]) && (tbl_addr[0] == m[0]);
      geometry_addr[m] = m[0] ? read_word[10:1] : read_word[10:1] + 10'(read_word[0]);
    end
  end

  // Macro input registers
  logic [3:0]  men;
  logic [3:0]  wen;
  logic [9:0]  addr [4];
  logic [31:0] din;
  logic        din_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= '0;
      wen <= '0;
    end else begin
      men <= geometry_hit | table_hit;
      wen <= table_hit & ~geometry_hit & {4{tbl_write}};
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_addr
    logic       addr_clk;
    logic [9:0] macro_addr;

    clock_gate u_gate_addr (
      .clk         (clk),
      .enable      (geometry_hit[m] || table_hit[m]),
      .test_enable (scan_en),
      .gclk        (addr_clk)
    );

    always_ff @(posedge addr_clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_addr <= '0;
      end else if (geometry_hit[m]) begin
        macro_addr <= geometry_addr[m];
      end else begin
        macro_addr <= tbl_addr[10:1];
      end
    end

    assign addr[m] = macro_addr;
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
  // The geometry read keeps its bank and word parity, and a table read its macro, until
  // the data are selected two cycles later.
  logic [3:0] reading;
  logic       low_odd;
  logic       low_bank;
  logic       table_read;
  logic       table_done;
  logic [1:0] table_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= '0;
      low_odd <= 1'b0;
      low_bank <= 1'b0;
      table_read <= 1'b0;
      table_done <= 1'b0;
      table_macro <= '0;
      tbl_rvalid <= 1'b0;
    end else begin
      reading <= men & ~wen;
      if (read) begin
        low_odd <= read_word[0];
        low_bank <= read_bank;
      end
      table_read <= tbl_valid && !tbl_write;
      if (tbl_valid) begin
        table_macro <= {tbl_bank, tbl_addr[0]};
      end
      table_done <= table_read;
      tbl_rvalid <= table_done;
    end
  end

  // Macros, BIST collars and read-data registers
  // The collars compare the read-data registers, which load every cycle in BIST mode, so
  // the compare starts from a flop and not from the macro's slow output.
  logic [31:0] dout [4];
  logic [31:0] data [4];
  logic [3:0]  bist_men;
  logic [3:0]  bist_wen;
  logic [3:0]  bist_ren;
  logic [9:0]  bist_addr [4];
  logic [31:0] bist_din [4];

  sram_1024x32 u_dem_a0 (
    .clk       (clk),
    .men       (men[0]),
    .wen       (wen[0]),
    .ren       (!wen[0]),
    .addr      (addr[0]),
    .din       (din),
    .dout      (dout[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen[0]),
    .bist_ren  (bist_ren[0]),
    .bist_addr (bist_addr[0]),
    .bist_din  (bist_din[0])
  );

  sram_1024x32 u_dem_a1 (
    .clk       (clk),
    .men       (men[1]),
    .wen       (wen[1]),
    .ren       (!wen[1]),
    .addr      (addr[1]),
    .din       (din),
    .dout      (dout[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_ren  (bist_ren[1]),
    .bist_addr (bist_addr[1]),
    .bist_din  (bist_din[1])
  );

  sram_1024x32 u_dem_b0 (
    .clk       (clk),
    .men       (men[2]),
    .wen       (wen[2]),
    .ren       (!wen[2]),
    .addr      (addr[2]),
    .din       (din),
    .dout      (dout[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen[2]),
    .bist_ren  (bist_ren[2]),
    .bist_addr (bist_addr[2]),
    .bist_din  (bist_din[2])
  );

  sram_1024x32 u_dem_b1 (
    .clk       (clk),
    .men       (men[3]),
    .wen       (wen[3]),
    .ren       (!wen[3]),
    .addr      (addr[3]),
    .din       (din),
    .dout      (dout[3]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen[3]),
    .bist_ren  (bist_ren[3]),
    .bist_addr (bist_addr[3]),
    .bist_din  (bist_din[3])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_a0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .pat_men    (pat_men),
    .pat_wen    (pat_wen),
    .pat_ren    (pat_ren),
    .pat_addr   (pat_addr),
    .pat_data   (pat_data),
    .pat_check  (pat_check),
    .bist_men   (bist_men[0]),
    .bist_wen   (bist_wen[0]),
    .bist_ren   (bist_ren[0]),
    .bist_addr  (bist_addr[0]),
    .bist_din   (bist_din[0]),
    .macro_dout (data[0]),
    .fail       (bist_fail[0])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_a1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .pat_men    (pat_men),
    .pat_wen    (pat_wen),
    .pat_ren    (pat_ren),
    .pat_addr   (pat_addr),
    .pat_data   (pat_data),
    .pat_check  (pat_check),
    .bist_men   (bist_men[1]),
    .bist_wen   (bist_wen[1]),
    .bist_ren   (bist_ren[1]),
    .bist_addr  (bist_addr[1]),
    .bist_din   (bist_din[1]),
    .macro_dout (data[1]),
    .fail       (bist_fail[1])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_b0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .pat_men    (pat_men),
    .pat_wen    (pat_wen),
    .pat_ren    (pat_ren),
    .pat_addr   (pat_addr),
    .pat_data   (pat_data),
    .pat_check  (pat_check),
    .bist_men   (bist_men[2]),
    .bist_wen   (bist_wen[2]),
    .bist_ren   (bist_ren[2]),
    .bist_addr  (bist_addr[2]),
    .bist_din   (bist_din[2]),
    .macro_dout (data[2]),
    .fail       (bist_fail[2])
  );

  mbist_collar #(.ADDR_BITS(10)) u_collar_b1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .pat_men    (pat_men),
    .pat_wen    (pat_wen),
    .pat_ren    (pat_ren),
    .pat_addr   (pat_addr),
    .pat_data   (pat_data),
    .pat_check  (pat_check),
    .bist_men   (bist_men[3]),
    .bist_wen   (bist_wen[3]),
    .bist_ren   (bist_ren[3]),
    .bist_addr  (bist_addr[3]),
    .bist_din   (bist_din[3]),
    .macro_dout (data[3]),
    .fail       (bist_fail[3])
  );

  for (genvar m = 0; m < 4; m++) begin : g_data
    logic        data_clk;
    logic [31:0] macro_data;

    clock_gate u_gate_data (
      .clk         (clk),
      .enable      (reading[m] || bist_en),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_data <= '0;
      end else begin
        macro_data <= dout[m];
      end
    end

    assign data[m] = macro_data;
  end

  // Read data
  logic [31:0] bank_0;
  logic [31:0] bank_1;

  assign bank_0 = low_bank ? data[2] : data[0];
  assign bank_1 = low_bank ? data[3] : data[1];
  assign word_at = low_odd ? bank_1 : bank_0;
  assign height_after = low_odd ? bank_0[15:0] : bank_1[15:0];
  assign tbl_rdata = tbl_rvalid ? data[table_macro] : '0;

endmodule
