// Receive FIFO from rx_clk to clk: four 192-bit words held in gated flops on the write side, with
// Gray-coded pointers crossing through two-flop synchronizers. A word that finds the FIFO full is
// dropped and flips overflow_toggle. rd_valid is registered, so it rises at the third rd_clk edge
// after the write edge, or the fourth when the first one misses the pointer change.
module rx_fifo (
    input  logic         wr_clk,
    input  logic         wr_rst_n,
    input  logic         wr_valid,
    input  logic [191:0] wr_data,
    output logic         overflow_toggle,
    input  logic         rd_clk,
    input  logic         rd_rst_n,
    input  logic         rd_follow,
    input  logic         rd_flush,
    input  logic         rd_pop,
    output logic         rd_valid,
    output logic [191:0] rd_data,
    input  logic         scan_en
);

    logic [3:0][191:0] words;

    // The top bit of a Gray count equals that of its binary count, so the write side registers it
    // once, and the read side keeps the pointer that it shows in Gray alone. Flat synthesis would
    // merge the copies anyway.
    logic [2:0] wr_ptr;
    logic [1:0] wr_gray;
    logic [2:0] wr_code;
    logic [2:0] rd_gray_sync;
    logic       full;
    logic       write;

    logic [2:0] rd_count;
    logic [2:0] rd_shown;
    logic [2:0] rd_gray;
    logic [2:0] wr_gray_sync;
    logic [2:0] wr_ptr_sync;
    logic [2:0] rd_ptr_next;

    // Write pointer
    sync_2ff #(.WIDTH(3)) u_sync_rd_ptr (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_sync)
    );

    assign wr_code = {wr_ptr[2], wr_gray};
    assign full = wr_code == {~rd_gray_sync[2:1], rd_gray_sync[0]};
    assign write = wr_valid & ~full;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_ptr <= '0;
            wr_gray <= '0;
            overflow_toggle <= 1'b0;
        end else begin
            if (write) begin
                wr_ptr <= wr_ptr + 3'd1;
                wr_gray <= 2'((wr_ptr + 3'd1) ^ ((wr_ptr + 3'd1) >> 1));
            end
            if (wr_valid && full) begin
                overflow_toggle <= ~overflow_toggle;
            end
        end
    end

    // Word storage
    for (genvar i = 0; i < 4; i++) begin : g_word
        logic         word_clk;
        logic         word_write;
        logic [191:0] stored;

        assign word_write = write && wr_ptr[1:0] == i;

        clock_gate u_gate (
            .clk         (wr_clk),
            .enable      (word_write),
            .test_enable (scan_en),
            .gclk        (word_clk)
        );

        always_ff @(posedge word_clk or negedge wr_rst_n) begin
            if (!wr_rst_n) begin
                stored <= '0;
            end else begin
                stored <= wr_data;
            end
        end

        assign words[i] = stored;
    end

    // Read pointer
    sync_2ff #(.WIDTH(3)) u_sync_wr_ptr (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_code),
        .q     (wr_gray_sync)
    );

    assign wr_ptr_sync = {wr_gray_sync[2], wr_gray_sync[2] ^ wr_gray_sync[1],
                          wr_gray_sync[2] ^ wr_gray_sync[1] ^ wr_gray_sync[0]};

    // A follow or flush moves the read pointer onto the write pointer, which empties the FIFO.
    always_comb begin
        if (rd_follow || rd_flush) begin
            rd_ptr_next = wr_ptr_sync;
        end else if (rd_pop) begin
            rd_ptr_next = rd_count + 3'd1;
        end else begin
            rd_ptr_next = rd_count;
        end
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_count <= '0;
            rd_valid <= 1'b0;
        end else begin
            rd_count <= rd_ptr_next;
            rd_valid <= rd_ptr_next != wr_ptr_sync;
        end
    end

    // Pointer shown to the write side
    // It follows the read pointer one Gray step at a time with a cycle between steps, so that the
    // write side's synchronizer, whose bits may arrive up to a cycle apart, only ever holds one
    // value or the next. It lags the read pointer only after a follow or flush, which makes the
    // write side's full test cautious and never wrong.
    logic [2:0] rd_shown_next;
    logic       step;
    logic       stepped;

    assign rd_shown = {rd_gray[2], rd_gray[2] ^ rd_gray[1], rd_gray[2] ^ rd_gray[1] ^ rd_gray[0]};
    assign rd_shown_next = rd_shown + 3'd1;
    assign step = rd_shown != rd_ptr_next && !stepped;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_gray <= '0;
            stepped <= 1'b0;
        end else begin
            if (step) begin
                rd_gray <= rd_shown_next ^ (rd_shown_next >> 1);
            end
            stepped <= step;
        end
    end

    assign rd_data = words[rd_count[1:0]];

endmodule
