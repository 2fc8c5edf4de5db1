// Two-flop synchronizer
// With RESET clear the stages have no reset and follow d while the logic behind them is in
// reset, so that an edge detector after them knows the level of its pin when the reset ends.
module sync_2ff #(
    parameter int WIDTH = 1,
    parameter bit RESET = 1'b1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] stage2;

    if (RESET) begin : g_reset
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stage1 <= '0;
                stage2 <= '0;
            end else begin
                stage1 <= d;
                stage2 <= stage1;
            end
        end
    end else begin : g_free
        always_ff @(posedge clk) begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
