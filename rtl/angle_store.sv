// Ping-pong base-angle and slope tables, one 256x32 macro per bank.
// The geometry reads the active bank once a slot, and table accesses from the registers go
// to the inactive one. Input and read-data registers sit at each macro's pins.

module angle_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Geometry reads
  input  logic        read,
  input  logic        read_bank,
  input  logic [7:0]  read_post,
  output logic [31:0] word,

  // Table access
  input  logic        tbl_valid,
  input  logic        tbl_write,
  input  logic        tbl_bank,
  input  logic [7:0]  tbl_addr,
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
  output logic [1:0]  bist_fail
);

  // Bank index: 0 = A, 1 = B
  logic [1:0] geometry_hit;
  logic [1:0] table_hit;

  assign geometry_hit = {read && read_bank, read && !read_bank};
  assign table_hit = {tbl_valid && tbl_bank, tbl_valid && !tbl_bank};

  // Macro input registers
  logic [1:0]  men;
  logic [1:0]  wen;
  logic [7:0]  addr [2];
  logic [31:0] din;
  logic        din_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= '0;
      wen <= '0;
    end else begin
      men <= geometry_hit | table_hit;
      wen <= table_hit & ~geometry_hit & {2{tbl_write}};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_addr
    logic       addr_clk;
    logic [7:0] macro_addr;

    clock_gate u_gate_addr (
      .clk         (clk),
      .enable      (geometry_hit[b] || table_hit[b]),
      .test_enable (scan_en),
      .gclk        (addr_clk)
    );

    always_ff @(posedge addr_clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_addr <= '0;
      end else if (geometry_hit[b]) begin
        macro_addr <= read_post;
      end else begin
        macro_addr <= tbl_addr;
      end
    end

    assign addr[b] = macro_addr;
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
  logic [1:0] reading;
  logic       word_bank;
  logic       table_read;
  logic       table_done;
  logic       table_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= '0;
      word_bank <= 1'b0;
      table_read <= 1'b0;
      table_done <= 1'b0;
      table_bank <= 1'b0;
      tbl_rvalid <= 1'b0;
    end else begin
      reading <= men & ~wen;
      if (read) begin
        word_bank <= read_bank;
      end
      table_read <= tbl_valid && !tbl_write;
      if (tbl_valid) begin
        table_bank <= tbl_bank;
      end
      table_done <= table_read;
      tbl_rvalid <= table_done;
    end
  end

  // Macros, BIST collars and read-data registers
  // The collars compare the read-data registers, which load every cycle in BIST mode, so
  // the compare starts from a flop and not from the macro's slow output.
  logic [31:0] dout [2];
  logic [31:0] data [2];
  logic [1:0]  bist_men;
  logic [1:0]  bist_wen;
  logic [1:0]  bist_ren;
  logic [7:0]  bist_addr [2];
  logic [31:0] bist_din [2];

  sram_256x32 u_ang_a (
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

  sram_256x32 u_ang_b (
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

  mbist_collar #(.ADDR_BITS(8)) u_collar_a (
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

  mbist_collar #(.ADDR_BITS(8)) u_collar_b (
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

  for (genvar b = 0; b < 2; b++) begin : g_data
    logic        data_clk;
    logic [31:0] macro_data;

    clock_gate u_gate_data (
      .clk         (clk),
      .enable      (reading[b] || bist_en),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_data <= '0;
      end else begin
        macro_data <= dout[b];
      end
    end

    assign data[b] = macro_data;
  end

  // Read data
  assign word = word_bank ? data[1] : data[0];
  assign tbl_rdata = tbl_rvalid ? data[table_bank] : '0;

endmodule
