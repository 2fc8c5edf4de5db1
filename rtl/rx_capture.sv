// Receive capture. Every pin goes straight into a register, and each data pin then feeds an
// eight-bit shift register that runs on every rx_clk edge. A high rx_frame restarts the bit-time
// count, so a partial word is discarded, and bits after bit-time 7 are ignored until the next frame.
// word_valid is high in the cycle that ends at the ninth rx_clk edge after the edge that captured
// bit-time 0, which is the edge at which the FIFO takes the word.
module rx_capture (
    input  logic         rx_clk,
    input  logic         rst_n,
    input  logic         rx_frame,
    input  logic [23:0]  rx_data,
    output logic         word_valid,
    output logic [191:0] word
);

    logic        frame_q;
    logic [23:0] data_q;
    logic        collecting;
    logic [2:0]  bit_time;
    logic [191:0] shift;

    // Pin registers
    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_q <= 1'b0;
            data_q <= '0;
        end else begin
            frame_q <= rx_frame;
            data_q <= rx_data;
        end
    end

    // Deserializers, most significant bit first
    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            shift <= '0;
        end else begin
            for (int pin = 0; pin < 24; pin++) begin
                shift[8*pin +: 8] <= {shift[8*pin +: 7], data_q[pin]};
            end
        end
    end

    // Bit-time count
    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            collecting <= 1'b0;
            bit_time <= '0;
            word_valid <= 1'b0;
        end else begin
            word_valid <= 1'b0;
            if (frame_q) begin
                collecting <= 1'b1;
                bit_time <= 3'd1;
            end else if (collecting) begin
                bit_time <= bit_time + 3'd1;
                if (bit_time == 3'd7) begin
                    collecting <= 1'b0;
                    word_valid <= 1'b1;
                end
            end
        end
    end

    // Pin 3e+2 holds bits 23:16 of element e, so pin p fills word bits 8p+7:8p.
    assign word = shift;

endmodule
