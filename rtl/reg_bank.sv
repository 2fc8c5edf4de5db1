// Control and status registers, and the gate to the tables. Each SPI request is decoded in the
// cycle in which req_valid is high: register writes and bank-state changes land at the next edge,
// register reads answer at once from the values before that edge, and a table access that passes
// the rules leaves one cycle later on the tbl_ outputs. The core sees the bank selects one cycle
// after the bank state, so a table access judged before a swap still reaches the inactive bank.
module reg_bank #(
    parameter int NUM_SLOTS = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        req_valid,
    input  logic        req_write,
    input  logic [14:0] req_addr,
    input  logic [31:0] req_wdata,
    output logic        resp_valid,
    output logic [31:0] resp_rdata,

    output logic        comb_en,
    output logic        core_reset,
    output logic        rx_reset,
    output logic [15:0] win_delay,
    output logic [15:0] win_length,
    output logic [2:0]  dem_shift,
    output logic [3:0]  post_shift,
    output logic [4:0]  out_shift,
    output logic        dem_active,
    output logic        ang_active,

    output logic        tbl_valid,
    output logic        tbl_write,
    output logic [1:0]  tbl_target,
    output logic        tbl_bank,
    output logic [12:0] tbl_addr,
    output logic [31:0] tbl_wdata,
    input  logic        tbl_rvalid,
    input  logic [31:0] tbl_rdata,

    input  logic        pulse_accept,
    input  logic        tile_edge,
    input  logic        weights_idle,
    input  logic        ev_overflow,
    input  logic        ev_strobe_early,
    input  logic        ev_recentered,
    input  logic        ev_saturated,
    input  logic        window_open,

    input  logic        bist_mode,
    input  logic        bist_done,
    input  logic        bist_fail,
    input  logic [15:0] bist_fail_vec,

    output logic        irq
);

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CTRL = 8'h01;
    localparam logic [7:0] ADDR_WIN_DELAY = 8'h02;
    localparam logic [7:0] ADDR_WIN_LENGTH = 8'h03;
    localparam logic [7:0] ADDR_GEOM = 8'h04;
    localparam logic [7:0] ADDR_BANKS = 8'h05;
    localparam logic [7:0] ADDR_STATUS = 8'h06;
    localparam logic [7:0] ADDR_IRQ_MASK = 8'h07;
    localparam logic [7:0] ADDR_BIST = 8'h08;

    localparam logic [1:0] TARGET_DEM = 2'd0;
    localparam logic [1:0] TARGET_ANGLE = 2'd1;
    localparam logic [1:0] TARGET_WEIGHTS = 2'd2;

    localparam logic [15:0] MACRO_MASK = 16'((32'd1 << (6 + NUM_SLOTS)) - 32'd1);

    logic       dem_bank;
    logic       ang_bank;
    logic       dem_ready;
    logic       ang_ready;
    logic       tile_seen;
    logic [5:0] sticky;
    logic [5:0] irq_mask;
    logic       table_read_pending;

    // Address decode
    logic reg_space;
    logic dem_space;
    logic ang_space;
    logic wgt_space;

    assign reg_space = req_addr[14:8] == 7'd0;
    assign dem_space = req_addr[14:12] == 3'b001;
    assign ang_space = req_addr[14:9] == 6'b010000;
    assign wgt_space = req_addr[14:13] == 2'b10 && req_addr[12:10] < 3'(NUM_SLOTS);

    // Table access rules
    logic bank_space;
    logic table_bank;
    logic bank_inactive;
    logic bank_ok;
    logic weight_ok;
    logic table_request;
    logic table_go;
    logic table_err;
    logic weight_err;

    assign bank_space = dem_space | ang_space;
    assign table_bank = dem_space ? req_addr[11] : req_addr[8];
    assign bank_inactive = table_bank != (dem_space ? dem_bank : ang_bank);
    assign bank_ok = bank_inactive & ~(req_write & (dem_space ? dem_ready : ang_ready));
    assign weight_ok = ~comb_en & weights_idle;

    assign table_request = req_valid & ~bist_mode;
    assign table_go = table_request & ((bank_space & bank_ok) | (wgt_space & weight_ok));
    assign table_err = table_request & bank_space & ~bank_ok;
    assign weight_err = table_request & wgt_space & ~weight_ok;

    // Register writes
    logic reg_write;
    logic write_ctrl;
    logic write_win_delay;
    logic write_win_length;
    logic write_geom;
    logic write_banks;
    logic write_status;
    logic write_irq_mask;

    assign reg_write = req_valid & req_write & reg_space;
    assign write_ctrl = reg_write & (req_addr[7:0] == ADDR_CTRL);
    assign write_win_delay = reg_write & (req_addr[7:0] == ADDR_WIN_DELAY);
    assign write_win_length = reg_write & (req_addr[7:0] == ADDR_WIN_LENGTH);
    assign write_geom = reg_write & (req_addr[7:0] == ADDR_GEOM);
    assign write_banks = reg_write & (req_addr[7:0] == ADDR_BANKS);
    assign write_status = reg_write & (req_addr[7:0] == ADDR_STATUS);
    assign write_irq_mask = reg_write & (req_addr[7:0] == ADDR_IRQ_MASK);

    logic ctrl_clk;
    logic win_delay_clk;
    logic win_length_clk;
    logic geom_clk;
    logic irq_mask_clk;

    clock_gate u_gate_ctrl (
        .clk         (clk),
        .enable      (write_ctrl),
        .test_enable (scan_en),
        .gclk        (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_en <= 1'b0;
            core_reset <= 1'b0;
            rx_reset <= 1'b0;
        end else begin
            comb_en <= req_wdata[0];
            core_reset <= req_wdata[1];
            rx_reset <= req_wdata[2];
        end
    end

    clock_gate u_gate_win_delay (
        .clk         (clk),
        .enable      (write_win_delay),
        .test_enable (scan_en),
        .gclk        (win_delay_clk)
    );

    always_ff @(posedge win_delay_clk or negedge rst_n) begin
        if (!rst_n) begin
            win_delay <= '0;
        end else begin
            win_delay <= req_wdata[15:0];
        end
    end

    clock_gate u_gate_win_length (
        .clk         (clk),
        .enable      (write_win_length),
        .test_enable (scan_en),
        .gclk        (win_length_clk)
    );

    always_ff @(posedge win_length_clk or negedge rst_n) begin
        if (!rst_n) begin
            win_length <= '0;
        end else begin
            win_length <= req_wdata[15:0];
        end
    end

    clock_gate u_gate_geom (
        .clk         (clk),
        .enable      (write_geom),
        .test_enable (scan_en),
        .gclk        (geom_clk)
    );

    always_ff @(posedge geom_clk or negedge rst_n) begin
        if (!rst_n) begin
            dem_shift <= '0;
            post_shift <= '0;
            out_shift <= '0;
        end else begin
            dem_shift <= req_wdata[2:0];
            post_shift <= req_wdata[7:4];
            out_shift <= req_wdata[12:8];
        end
    end

    clock_gate u_gate_irq_mask (
        .clk         (clk),
        .enable      (write_irq_mask),
        .test_enable (scan_en),
        .gclk        (irq_mask_clk)
    );

    always_ff @(posedge irq_mask_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_mask <= '0;
        end else begin
            irq_mask <= req_wdata[5:0];
        end
    end

    // Bank state and swaps
    // A READY write in the cycle of its own table's swap is dropped: the bank was already ready,
    // and the bank that the swap makes inactive has not been loaded.
    logic dem_pending;
    logic ang_pending;
    logic dem_swap;
    logic ang_swap;

    assign dem_pending = tile_seen & dem_ready;
    assign ang_pending = ang_ready;
    assign dem_swap = pulse_accept & dem_pending;
    assign ang_swap = pulse_accept & ang_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dem_bank <= 1'b0;
            ang_bank <= 1'b0;
            dem_ready <= 1'b0;
            ang_ready <= 1'b0;
            tile_seen <= 1'b0;
            dem_active <= 1'b0;
            ang_active <= 1'b0;
        end else begin
            dem_bank <= dem_bank ^ dem_swap;
            ang_bank <= ang_bank ^ ang_swap;
            dem_ready <= ~dem_swap & (dem_ready | (write_banks & req_wdata[0]));
            ang_ready <= ~ang_swap & (ang_ready | (write_banks & req_wdata[1]));
            tile_seen <= tile_edge | (tile_seen & ~dem_swap);
            dem_active <= dem_bank;
            ang_active <= ang_bank;
        end
    end

    // Deferred read errors
    // The SPI slave fetches each read word one word ahead, so the host may never shift it out. A
    // refused read therefore flags its error only when the next read of the same transfer shows
    // that the host has started on the word.
    logic       read_request;
    logic [1:0] read_err_held;
    logic [1:0] access_err;

    assign read_request = req_valid & ~req_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_err_held <= '0;
        end else if (read_request) begin
            read_err_held <= {weight_err, table_err};
        end
    end

    assign access_err = read_request ? read_err_held & {2{req_wdata[0]}} : {weight_err, table_err};

    // Sticky status and interrupt
    logic [5:0] events;
    logic [5:0] clear;

    assign events = {ev_saturated, ev_recentered, access_err, ev_strobe_early, ev_overflow};
    assign clear = write_status ? req_wdata[5:0] : 6'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= '0;
            irq <= 1'b0;
        end else begin
            sticky <= events | (sticky & ~clear);
            irq <= |(sticky & irq_mask);
        end
    end

    // Table requests
    logic table_clk;

    clock_gate u_gate_table (
        .clk         (clk),
        .enable      (table_go),
        .test_enable (scan_en),
        .gclk        (table_clk)
    );

    always_ff @(posedge table_clk or negedge rst_n) begin
        if (!rst_n) begin
            tbl_write <= 1'b0;
            tbl_target <= TARGET_DEM;
            tbl_bank <= 1'b0;
            tbl_addr <= '0;
            tbl_wdata <= '0;
        end else begin
            tbl_write <= req_write;
            tbl_bank <= table_bank;
            tbl_wdata <= req_wdata;
            if (dem_space) begin
                tbl_target <= TARGET_DEM;
                tbl_addr <= {2'd0, req_addr[10:0]};
            end else if (ang_space) begin
                tbl_target <= TARGET_ANGLE;
                tbl_addr <= {5'd0, req_addr[7:0]};
            end else begin
                tbl_target <= TARGET_WEIGHTS;
                tbl_addr <= req_addr[12:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tbl_valid <= 1'b0;
            table_read_pending <= 1'b0;
        end else begin
            tbl_valid <= table_go;
            if (table_go && !req_write) begin
                table_read_pending <= 1'b1;
            end else if (tbl_rvalid) begin
                table_read_pending <= 1'b0;
            end
        end
    end

    // Register reads
    logic [31:0] reg_rdata;

    always_comb begin
        case (req_addr[7:0])
            ADDR_ID:         reg_rdata = {16'h0DBF, 8'd1, 8'(NUM_SLOTS)};
            ADDR_CTRL:       reg_rdata = {29'd0, rx_reset, core_reset, comb_en};
            ADDR_WIN_DELAY:  reg_rdata = {16'd0, win_delay};
            ADDR_WIN_LENGTH: reg_rdata = {16'd0, win_length};
            ADDR_GEOM:       reg_rdata = {19'd0, out_shift, post_shift, 1'b0, dem_shift};
            ADDR_BANKS:      reg_rdata = {22'd0, ang_bank, dem_bank, 3'd0, ang_pending, dem_pending,
                                          tile_seen, ang_ready, dem_ready};
            ADDR_STATUS:     reg_rdata = {23'd0, window_open, 2'd0, sticky};
            ADDR_IRQ_MASK:   reg_rdata = {26'd0, irq_mask};
            ADDR_BIST:       reg_rdata = {bist_fail_vec & MACRO_MASK, 14'd0, bist_fail, bist_done};
            default:         reg_rdata = '0;
        endcase
    end

    // Answer to the SPI slave
    // Register, refused and unmapped reads answer in the request cycle; table reads when the
    // store answers.
    assign resp_valid = (read_request & ~table_go) | (table_read_pending & tbl_rvalid);
    assign resp_rdata = table_read_pending ? tbl_rdata : reg_space ? reg_rdata : '0;

endmodule
