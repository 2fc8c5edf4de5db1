// SPI slave, mode 0. A transfer is a write bit, a 15-bit word address and a turnaround byte, then
// 32-bit data words with the address incrementing after each. Every complete write word and every
// read word goes to the clk domain as one request: holding registers plus a toggle through a
// synchronizer. Read requests go out at the end of the header and at the first bit of each word,
// so the answer waits in the read-return register before the shift register takes it. A read
// request carries in req_wdata[0] whether it follows an earlier read of the same transfer.
module spi_slave (
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        rst_n,
    input  logic        clk,
    input  logic        clk_rst_n,
    input  logic        test_mode,
    output logic        req_valid,
    output logic        req_write,
    output logic [14:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        resp_valid,
    input  logic [31:0] resp_rdata,
    input  logic        scan_en
);

    localparam logic [5:0] HEADER_LAST = 6'd15;
    localparam logic [5:0] TURN_LAST = 6'd23;
    localparam logic [5:0] WORD_FIRST = 6'd24;
    localparam logic [5:0] WORD_LAST = 6'd55;

    logic        armed;
    logic        transfer_rst_n;
    logic [5:0]  bit_count;
    logic [31:0] shift;
    logic        write_cmd;
    logic [14:0] word_addr;
    logic        request_toggle;
    logic        miso_q;
    logic        miso_rst_n;
    logic        cs_high;
    logic [31:0] read_return;

    logic        header_done;
    logic        word_done;
    logic [14:0] header_addr;
    logic        read_issue;
    logic        write_issue;
    logic        issue;
    logic [14:0] issue_addr;
    logic        load_read;
    logic        addr_clk;
    logic        hold_clk;

    // Transfer reset
    // The bit counter and shift register stay in reset while spi_cs_n is high, and after rst_n
    // until the clk side has seen spi_cs_n high, so the tail of a transfer cut by rst_n is ignored.
    assign transfer_rst_n = test_mode ? rst_n : rst_n & armed & ~spi_cs_n;

    // Header and word decode
    assign header_done = bit_count == HEADER_LAST;
    assign word_done = bit_count == WORD_LAST;
    assign header_addr = {shift[13:0], spi_mosi};
    assign read_issue = (header_done & ~shift[14]) | ((bit_count == WORD_FIRST) & ~write_cmd);
    assign write_issue = word_done & write_cmd;
    assign issue = read_issue | write_issue;
    assign issue_addr = header_done ? header_addr : word_addr;
    assign load_read = ~write_cmd & ((bit_count == TURN_LAST) | word_done);

    // Bit counter and shift register
    always_ff @(posedge spi_sclk or negedge transfer_rst_n) begin
        if (!transfer_rst_n) begin
            bit_count <= '0;
            shift <= '0;
            write_cmd <= 1'b0;
        end else begin
            bit_count <= word_done ? WORD_FIRST : bit_count + 6'd1;
            shift <= load_read ? read_return : {shift[30:0], spi_mosi};
            if (header_done) begin
                write_cmd <= shift[14];
            end
        end
    end

    // Word address
    clock_gate u_gate_addr (
        .clk         (spi_sclk),
        .enable      (header_done | issue),
        .test_enable (scan_en),
        .gclk        (addr_clk)
    );

    always_ff @(posedge addr_clk or negedge transfer_rst_n) begin
        if (!transfer_rst_n) begin
            word_addr <= '0;
        end else begin
            word_addr <= issue ? issue_addr + 15'd1 : header_addr;
        end
    end

    // Holding registers and request toggle
    clock_gate u_gate_hold (
        .clk         (spi_sclk),
        .enable      (issue),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            req_write <= 1'b0;
            req_addr <= '0;
            req_wdata <= '0;
        end else begin
            req_write <= write_issue;
            req_addr <= issue_addr;
            req_wdata <= write_issue ? {shift[30:0], spi_mosi} : {31'd0, ~header_done};
        end
    end

    always_ff @(posedge spi_sclk or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
        end else if (issue) begin
            request_toggle <= ~request_toggle;
        end
    end

    // Read data out
    // The output register clears only once the clk side has seen spi_cs_n high, at least a clk
    // period after spi_cs_n rose, so spi_miso holds still while its pad is being released.
    assign miso_rst_n = test_mode ? rst_n : rst_n & ~cs_high;

    always_ff @(negedge spi_sclk or negedge miso_rst_n) begin
        if (!miso_rst_n) begin
            miso_q <= 1'b0;
        end else begin
            miso_q <= ~write_cmd & (bit_count >= WORD_FIRST) & shift[31];
        end
    end

    assign spi_miso = miso_q;

    // Arming after rst_n
    logic [1:0] cs_high_history;

    sync_2ff u_sync_cs (
        .clk   (clk),
        .rst_n (clk_rst_n),
        .d     (spi_cs_n),
        .q     (cs_high)
    );

    always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            cs_high_history <= '0;
            armed <= 1'b0;
        end else begin
            cs_high_history <= {cs_high_history[0], cs_high};
            if (cs_high && cs_high_history == 2'b11) begin
                armed <= 1'b1;
            end
        end
    end

    // Request into clk
    logic request_sync;
    logic request_seen;

    sync_2ff u_sync_request (
        .clk   (clk),
        .rst_n (clk_rst_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_sync;
        end
    end

    assign req_valid = request_sync ^ request_seen;

    // Read-return register
    logic read_clk;

    clock_gate u_gate_read (
        .clk         (clk),
        .enable      (resp_valid),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    always_ff @(posedge read_clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            read_return <= '0;
        end else begin
            read_return <= resp_rdata;
        end
    end

endmodule
