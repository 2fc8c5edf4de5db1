// Prints every word of the BIST register that the testbench reads over SPI
`timescale 1ns/1ps

module bist_register_watch #(
    parameter int ADDRESS = 'h0008
) (
    input wire spi_sclk,
    input wire spi_cs_n,
    input wire spi_mosi,
    input wire spi_miso
);

    int          edges = 0;
    bit          write;
    int          address;
    logic [31:0] word;

    always @(negedge spi_cs_n or posedge spi_cs_n) begin
        edges = 0;
    end

    // Mode 0: a write flag, a 15-bit word address, 8 turnaround bits, then 32 bits a word
    always @(posedge spi_sclk) begin
        if (!spi_cs_n) begin
            if (edges == 0) begin
                write = spi_mosi;
                address = 0;
            end else if (edges < 16) begin
                address = (address << 1) | int'(spi_mosi);
            end else if (edges >= 24) begin
                word = {word[30:0], spi_miso};
                if ((edges - 24) % 32 == 31 && !write && address + (edges - 24) / 32 == ADDRESS) begin
                    $display("BIST register %08h read at %0.0f ns", word, $realtime);
                end
            end
            edges++;
        end
    end

endmodule
