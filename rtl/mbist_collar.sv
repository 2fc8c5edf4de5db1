// BIST collar at one macro. It registers the sequencer's pattern at the macro pins, leaves out
// addresses beyond the macro, and compares the registered read data with the expected background
// when pat_check is high. The fail flop has no reset and is cleared by the first operation of a
// run, so it keeps its result through rst_n. bist_en is not needed here, because the sequencer
// issues no operation outside BIST mode.
module mbist_collar #(
    parameter int ADDR_BITS = 10
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 bist_en,
    input  logic                 pat_men,
    input  logic                 pat_wen,
    input  logic                 pat_ren,
    input  logic [9:0]           pat_addr,
    input  logic                 pat_data,
    input  logic                 pat_check,
    output logic                 bist_men,
    output logic                 bist_wen,
    output logic                 bist_ren,
    output logic [ADDR_BITS-1:0] bist_addr,
    output logic [31:0]          bist_din,
    input  logic [31:0]          macro_dout,
    output logic                 fail
);

    logic       in_range;
    logic       data_q;
    logic [1:0] read_delay;
    logic [1:0] expect_delay;
    logic       started;

    if (ADDR_BITS < 10) begin : g_range
        assign in_range = pat_addr[9:ADDR_BITS] == '0;
    end else begin : g_full
        assign in_range = 1'b1;
    end

    // Pattern at the macro
    // Every collar keeps its own pattern and delay registers, so that they can be placed at its
    // macro. Flat synthesis would otherwise merge the equal copies into one set for all macros.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_addr <= '0;
            data_q <= 1'b0;
        end else begin
            bist_men <= pat_men & in_range;
            bist_wen <= pat_wen;
            bist_ren <= pat_ren;
            bist_addr <= pat_addr[ADDR_BITS-1:0];
            data_q <= pat_data;
        end
    end

    assign bist_din = {32{data_q}};

    // Expected data, aligned with the registered read data
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay <= '0;
            expect_delay <= '0;
            started <= 1'b0;
        end else begin
            read_delay <= {read_delay[0], bist_men & bist_ren};
            expect_delay <= {expect_delay[0], data_q};
            started <= started | pat_men;
        end
    end

    // Compare
    always_ff @(posedge clk) begin
        if (pat_men && !started) begin
            fail <= 1'b0;
        end else if (pat_check && read_delay[1] && macro_dout != {32{expect_delay[1]}}) begin
            fail <= 1'b1;
        end
    end

endmodule
