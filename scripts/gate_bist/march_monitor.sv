// Follows the BIST port of one macro model and checks each run against March C-
`timescale 1ns/1ps

module march_monitor #(
    parameter int ADDR_BITS = 10
) (
    input wire                 A_BIST_CLK,
    input wire                 A_BIST_EN,
    input wire                 A_BIST_MEN,
    input wire                 A_BIST_WEN,
    input wire                 A_BIST_REN,
    input wire [ADDR_BITS-1:0] A_BIST_ADDR,
    input wire [31:0]          A_BIST_DIN,
    input wire [31:0]          A_BIST_BM,
    input wire [31:0]          A_DOUT
);

    localparam int WORDS = 2 ** ADDR_BITS;
    localparam int OPERATIONS = 10 * WORDS;

    int          done_operations = 0;
    int          reads = 0;
    int          differing_reads = 0;
    int          first_address = 0;
    logic [31:0] differing_bits = '0;
    bit          broken = 1'b0;
    real         start_ns = 0.0;

    bit          read_pending = 1'b0;
    int          read_address;
    logic [31:0] read_expected;

    // Operation K of March C-
    // up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0)
    function automatic void expected(input int k, output bit write, output int address, output bit value);
        int element;
        int position;
        if (k < WORDS) begin
            write = 1'b1;
            address = k;
            value = 1'b0;
        end else if (k >= 9 * WORDS) begin
            write = 1'b0;
            address = k - 9 * WORDS;
            value = 1'b0;
        end else begin
            element = (k - WORDS) / (2 * WORDS) + 1;
            position = (k - WORDS) % (2 * WORDS);
            write = position % 2 == 1;
            address = element >= 3 ? WORDS - 1 - position / 2 : position / 2;
            value = (element % 2 == 0) ^ write;
        end
    endfunction

    function automatic string operation_text(input bit write, input int address, input bit value);
        return $sformatf("%s%0d at %0d", write ? "w" : "r", value, address);
    endfunction

    task automatic report();
        string order;
        string outcome;
        if (done_operations == 0 && !broken) begin
            return;
        end
        order = "in order";
        if (broken) begin
            order = "before a wrong operation";
        end
        outcome = differing_reads == 0 ? "no read differed"
                : $sformatf("%0d reads differed, first at address %0d, bits %08h", differing_reads, first_address,
                            differing_bits);
        $display("MARCH %m: run from %0.0f ns, %0d words, %0d of %0d operations %s, %0d reads, %s", start_ns, WORDS,
                 done_operations, OPERATIONS, order, reads, outcome);
        done_operations = 0;
        reads = 0;
        differing_reads = 0;
        differing_bits = '0;
        broken = 1'b0;
    endtask

    // Operations
    always @(posedge A_BIST_CLK) begin
        bit write;
        int address;
        bit value;
        if (A_BIST_EN && A_BIST_MEN && !broken) begin
            if (done_operations == 0) begin
                start_ns = $realtime;
            end
            if (done_operations == OPERATIONS) begin
                $display("MARCH ERROR %m: operation after the end of the run at %0.0f ns", $realtime);
                broken = 1'b1;
            end else begin
                expected(done_operations, write, address, value);
                // An rst_n pulse in BIST mode starts over at w0 of address 0, which ends the run so far
                if (done_operations > 0 && A_BIST_WEN && !A_BIST_REN && A_BIST_ADDR == '0 && !(write && address == 0)) begin
                    report();
                    start_ns = $realtime;
                    expected(0, write, address, value);
                end
                if (A_BIST_WEN != write || A_BIST_REN == write || int'(A_BIST_ADDR) != address
                    || (write && (A_BIST_DIN != {32{value}} || A_BIST_BM != '1))) begin
                    $display("MARCH ERROR %m: operation %0d is wen %b ren %b address %0d din %08h bm %08h, expected %s",
                             done_operations, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
                             operation_text(write, address, value));
                    broken = 1'b1;
                end else begin
                    done_operations++;
                    read_pending = !write;
                    read_address = address;
                    read_expected = {32{value}};
                end
            end
        end
    end

    // Read data, settled by the falling edge
    always @(negedge A_BIST_CLK) begin
        if (read_pending) begin
            reads++;
            if (A_DOUT != read_expected) begin
                if (differing_reads == 0) begin
                    first_address = read_address;
                end
                differing_reads++;
                differing_bits |= A_DOUT ^ read_expected;
            end
            read_pending = 1'b0;
        end
    end

    // One line for each run, as the BIST enable falls and at the end
    always @(negedge A_BIST_EN) begin
        report();
    end

    final begin
        report();
    end

endmodule
