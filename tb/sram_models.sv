// Kit single-port SRAM macros on the kit's behavioural core, with stuck bits for BIST tests
`timescale 1ns/1ps

module sram_1p_faulty #(
    parameter int ADDR_BITS = 10
) (
    input  wire                 A_CLK,
    input  wire                 A_MEN,
    input  wire                 A_WEN,
    input  wire                 A_REN,
    input  wire [ADDR_BITS-1:0] A_ADDR,
    input  wire [31:0]          A_DIN,
    input  wire                 A_DLY,
    output wire [31:0]          A_DOUT,
    input  wire [31:0]          A_BM,
    input  wire                 A_BIST_CLK,
    input  wire                 A_BIST_EN,
    input  wire                 A_BIST_MEN,
    input  wire                 A_BIST_WEN,
    input  wire                 A_BIST_REN,
    input  wire [ADDR_BITS-1:0] A_BIST_ADDR,
    input  wire [31:0]          A_BIST_DIN,
    input  wire [31:0]          A_BIST_BM
);

    localparam int MAX_FAULTS = 8;

    wire [31:0] array_dout;

    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH (32),
        .P_ADDR_WIDTH (ADDR_BITS)
    ) u_core (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DLY       (A_DLY),
        .A_DIN       (A_DIN),
        .A_DOUT      (array_dout),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

    // Port selection, as in the core
    wire                 clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire                 enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire                 write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire                 read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [ADDR_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

    // Cell behind the output register
    // A write with read enable passes the written word through, which no stuck cell changes.
    logic [ADDR_BITS-1:0] read_address;
    logic                 from_array = 1'b0;

    always @(posedge clock) begin
        if (enable && write && read) begin
            from_array <= 1'b0;
        end else if (enable && read) begin
            from_array <= 1'b1;
            read_address <= address;
        end
    end

    // Faults from the plusargs
    // +sram_faultN=INSTANCE:ADDRESS:BIT:VALUE[:UNTIL_NS] sticks one bit in every macro whose path holds
    // INSTANCE as a whole part (u_dem_b1, g_slot[2].u_wgt). With UNTIL_NS the fault is removed at that
    // time, so that one run can hold a faulty and a fault-free BIST run.
    int          fault_count = 0;
    int          fault_address [MAX_FAULTS];
    logic [31:0] fault_mask [MAX_FAULTS];
    logic [31:0] fault_value [MAX_FAULTS];
    logic        fault_active [MAX_FAULTS];
    real         fault_until [MAX_FAULTS];

    function automatic bit names_this(input string path, input string part);
        int last;
        last = part.len() - 1;
        for (int i = 0; i + last < path.len(); i++) begin
            if (path.substr(i, i + last) == part
                && (i == 0 || path[i-1] == "." || path[i-1] == "\\")
                && (i + last + 1 == path.len() || path[i+last+1] == "." || path[i+last+1] == " ")) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    initial begin : read_faults
        string path;
        string spec;
        string fields [$];
        int    start;
        int    bit_index;
        path = $sformatf("%m");
        for (int n = 0; n < MAX_FAULTS; n++) begin
            if (!$value$plusargs($sformatf("sram_fault%0d=%%s", n), spec)) begin
                continue;
            end
            fields.delete();
            start = 0;
            for (int i = 0; i <= spec.len(); i++) begin
                if (i == spec.len() || spec[i] == ":") begin
                    fields.push_back(spec.substr(start, i - 1));
                    start = i + 1;
                end
            end
            if (fields.size() < 4 || fields.size() > 5) begin
                $fatal(1, "+sram_fault%0d=%s is not INSTANCE:ADDRESS:BIT:VALUE[:UNTIL_NS]", n, spec);
            end
            if (!names_this(path, fields[0])) begin
                continue;
            end
            if (fault_count == MAX_FAULTS) begin
                $fatal(1, "more than %0d faults in %m", MAX_FAULTS);
            end
            bit_index = fields[2].atoi();
            if (fields[1].atoi() >= 2 ** ADDR_BITS || bit_index > 31) begin
                $fatal(1, "+sram_fault%0d=%s lies outside %m", n, spec);
            end
            fault_address[fault_count] = fields[1].atoi();
            fault_mask[fault_count] = 32'd1 << bit_index;
            fault_value[fault_count] = fields[3].atoi() != 0 ? 32'd1 << bit_index : 32'd0;
            fault_until[fault_count] = fields.size() == 5 ? fields[4].atoreal() : 0.0;
            fault_active[fault_count] = 1'b1;
            $display("SRAM fault in %m: address %0d bit %0d stuck at %0d%s", fault_address[fault_count], bit_index,
                     fields[3].atoi() != 0, fields.size() == 5 ? {" until ", fields[4], " ns"} : "");
            fault_count++;
        end

        // A fault with UNTIL_NS is removed at that time, earliest first
        forever begin
            int next;
            next = -1;
            for (int k = 0; k < fault_count; k++) begin
                if (fault_active[k] && fault_until[k] > 0.0 && (next < 0 || fault_until[k] < fault_until[next])) begin
                    next = k;
                end
            end
            if (next < 0) begin
                break;
            end
            if (fault_until[next] > $realtime) begin
                #(fault_until[next] - $realtime);
            end
            fault_active[next] = 1'b0;
        end
    end

    // Read data
    // The stuck bit acts on the read data, so it reads wrong on either port, and the array takes
    // every write as the kit's model does.
    logic [31:0] read_data;

    always_comb begin
        read_data = array_dout;
        for (int k = 0; k < MAX_FAULTS; k++) begin
            if (k < fault_count && fault_active[k] && from_array && int'(read_address) == fault_address[k]) begin
                read_data = (read_data & ~fault_mask[k]) | fault_value[k];
            end
        end
    end

    assign A_DOUT = read_data;

endmodule

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [9:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [9:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM
);

    sram_1p_faulty #(.ADDR_BITS(10)) u_array (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM
);

    sram_1p_faulty #(.ADDR_BITS(8)) u_array (.*);

endmodule
