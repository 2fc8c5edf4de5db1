// Receive FIFO from rx_clk to clk: four 192-bit words held in gated flops on the write side, with
// Gray-coded pointers crossing through two-flop synchronizers. A word that finds the FIFO full is
// dropped and flips overflow_toggle. rd_valid is registered, so it rises at the third rd_clk edge
// after the write edge, or the fourth when the first one misses the pointer change. The read
// pointer never moves in two cycles in a row.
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

    // The top bit of a Gray count equals that of its binary count, so each side registers it
    // once. Flat synthesis would merge the two copies anyway.
    logic [2:0] wr_ptr;
    logic [1:0] wr_gray;
    logic [2:0] wr_code;
    logic [2:0] rd_gray_sync;
    logic       full;
    logic       write;

    logic [1:0] rd_ptr;
    logic [2:0] rd_count;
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

    assign rd_count = {rd_gray[2], rd_ptr};

    // A follow or flush drops the words that the read side has seen, up to the write pointer
    // that it sees in that cycle. The read pointer steps there one Gray step at a time, with a
    // cycle between steps, so that the write side's synchronizer, whose bits may arrive up to a
    // cycle apart, only ever holds one pointer value or the next. No word is valid until the
    // cycle after the last step, so a pop never follows a step at once.
    logic       drop;
    logic [2:0] drop_to;
    logic       dropping;
    logic [2:0] drop_end;
    logic       step;
    logic       stepped;
    logic       drop_left;

    assign drop = rd_follow || rd_flush || dropping;
    assign drop_to = (rd_follow || rd_flush) ? wr_ptr_sync : drop_end;

    always_comb begin
        if (drop) begin
            rd_ptr_next = (rd_count != drop_to && !stepped) ? rd_count + 3'd1 : rd_count;
        end else if (rd_pop) begin
            rd_ptr_next = rd_count + 3'd1;
        end else begin
            rd_ptr_next = rd_count;
        end
    end

    assign step = rd_ptr_next != rd_count;
    assign drop_left = drop && (step || rd_ptr_next != drop_to);

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_ptr <= '0;
            rd_gray <= '0;
            rd_valid <= 1'b0;
            dropping <= 1'b0;
            drop_end <= '0;
            stepped <= 1'b0;
        end else begin
            rd_ptr <= rd_ptr_next[1:0];
            rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
            rd_valid <= !drop_left && rd_ptr_next != wr_ptr_sync;
            dropping <= drop_left;
            drop_end <= drop_to;
            stepped <= step;
        end
    end

    assign rd_data = words[rd_ptr];

endmodule
