// March C- sequencer for every macro at once. In BIST mode a run starts two cycles after reset
// release and issues one operation a cycle over addresses 0 to 1023: up (w0), up (r0, w1),
// up (r1, w0), down (r0, w1), down (r1, w0), up (r0). The collars register the pattern at their
// macros and compare the registered read data, so pat_check follows each read by three cycles, and
// done rises once the last compare has reached the fail register. The result flops have no reset
// and are cleared as the run starts, so they survive the rst_n pulse that leaves BIST mode.
module mbist_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bist_mode,
    output logic        bist_en,
    output logic        pat_men,
    output logic        pat_wen,
    output logic        pat_ren,
    output logic [9:0]  pat_addr,
    output logic        pat_data,
    output logic        pat_check,
    output logic        done,
    output logic        fail,
    output logic [15:0] fail_vec,
    input  logic [15:0] collar_fail
);

    logic       starting;
    logic       running;
    logic       finished;
    logic [2:0] element;
    logic       step;
    logic [9:0] addr;
    logic [1:0] drain;
    logic [1:0] read_delay;
    logic       check_done;

    logic two_step;
    logic down;
    logic read;
    logic last_addr;

    assign bist_en = bist_mode;

    // Operation decode
    assign two_step = element != 3'd0 && element != 3'd5;
    assign down = element == 3'd3 || element == 3'd4;
    assign read = element != 3'd0 && !step;
    assign last_addr = down ? addr == 10'd0 : addr == 10'd1023;

    assign pat_men = running;
    assign pat_wen = running & ~read;
    assign pat_ren = running & read;
    assign pat_addr = addr;
    assign pat_data = two_step & (step ^ ~element[0]);

    // Sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            starting <= 1'b0;
            running <= 1'b0;
            finished <= 1'b0;
            element <= '0;
            step <= 1'b0;
            addr <= '0;
            drain <= '0;
        end else begin
            starting <= bist_mode & ~starting & ~running & ~finished;
            if (starting) begin
                running <= 1'b1;
            end else if (running) begin
                if (two_step && !step) begin
                    step <= 1'b1;
                end else begin
                    step <= 1'b0;
                    if (!last_addr) begin
                        addr <= down ? addr - 10'd1 : addr + 10'd1;
                    end else if (element == 3'd5) begin
                        running <= 1'b0;
                        finished <= 1'b1;
                    end else begin
                        element <= element + 3'd1;
                        addr <= element == 3'd2 || element == 3'd3 ? 10'd1023 : 10'd0;
                    end
                end
            end else if (finished && drain != 2'd3) begin
                drain <= drain + 2'd1;
            end
        end
    end

    // Compare strobe
    // Kept apart from the collars' equal read flags, so that the strobe starts at the sequencer
    // and not at whichever macro synthesis would pick.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay <= '0;
            pat_check <= 1'b0;
            check_done <= 1'b0;
        end else begin
            read_delay <= {read_delay[0], pat_ren};
            pat_check <= read_delay[1];
            check_done <= pat_check;
        end
    end

    // Results
    always_ff @(posedge clk) begin
        if (starting) begin
            done <= 1'b0;
            fail <= 1'b0;
        end else begin
            if (check_done) begin
                fail <= |collar_fail;
            end
            if (finished && drain == 2'd3) begin
                done <= 1'b1;
            end
        end
    end

    assign fail_vec = collar_fail;

endmodule
