// Bobwhite-DBF chip: signal and supply pads around the core, and the test-mode sharing of the
// output pins. Under test_mode the outputs carry the scan chains, whose ends are tied low here and
// reconnected when the chains are stitched. spi_miso is driven only while spi_cs_n is low or
// test_mode is high, and scan_en reaches the core only under test_mode.
module dbf_chip (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pulse_strobe,
    input  wire         tile_strobe,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         bist_mode,
    output wire         irq,
    input  wire         spi_sclk,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,
    input  wire         rx_clk,
    input  wire         rx_frame,
    input  wire  [23:0] rx_data,
    output wire         tx_clk,
    output wire         tx_frame,
    output wire  [3:0]  tx_data
);

    logic        clk_core;
    logic        rst_n_core;
    logic        pulse_strobe_core;
    logic        tile_strobe_core;
    logic        test_mode_core;
    logic        scan_en_core;
    logic        bist_mode_core;
    logic        spi_sclk_core;
    logic        spi_cs_n_core;
    logic        spi_mosi_core;
    logic        rx_clk_core;
    logic        rx_frame_core;
    logic [23:0] rx_data_core;

    logic        irq_core;
    logic        spi_miso_core;
    logic        tx_clk_core;
    logic        tx_frame_core;
    logic [3:0]  tx_data_core;

    logic        scan_enable;
    logic        spi_miso_oe;

    logic        irq_pin;
    logic        spi_miso_pin;
    logic        tx_frame_pin;
    logic [3:0]  tx_data_pin;

    // Input pads
    // Each input port reaches its pad through a net, because an input port on the pad's inout pin
    // is an error in Verilator.
    wire clk_pad = clk;
    wire rst_n_pad = rst_n;
    wire pulse_strobe_pad = pulse_strobe;
    wire tile_strobe_pad = tile_strobe;
    wire test_mode_pad = test_mode;
    wire scan_en_pad = scan_en;
    wire bist_mode_pad = bist_mode;
    wire spi_sclk_pad = spi_sclk;
    wire spi_cs_n_pad = spi_cs_n;
    wire spi_mosi_pad = spi_mosi;
    wire rx_clk_pad = rx_clk;
    wire rx_frame_pad = rx_frame;
    wire [23:0] rx_data_pad = rx_data;

    sg13g2_IOPadIn u_pad_clk          (.pad(clk_pad),          .p2c(clk_core));
    sg13g2_IOPadIn u_pad_rst_n        (.pad(rst_n_pad),        .p2c(rst_n_core));
    sg13g2_IOPadIn u_pad_pulse_strobe (.pad(pulse_strobe_pad), .p2c(pulse_strobe_core));
    sg13g2_IOPadIn u_pad_tile_strobe  (.pad(tile_strobe_pad),  .p2c(tile_strobe_core));
    sg13g2_IOPadIn u_pad_test_mode    (.pad(test_mode_pad),    .p2c(test_mode_core));
    sg13g2_IOPadIn u_pad_scan_en      (.pad(scan_en_pad),      .p2c(scan_en_core));
    sg13g2_IOPadIn u_pad_bist_mode    (.pad(bist_mode_pad),    .p2c(bist_mode_core));
    sg13g2_IOPadIn u_pad_spi_sclk     (.pad(spi_sclk_pad),     .p2c(spi_sclk_core));
    sg13g2_IOPadIn u_pad_spi_cs_n     (.pad(spi_cs_n_pad),     .p2c(spi_cs_n_core));
    sg13g2_IOPadIn u_pad_spi_mosi     (.pad(spi_mosi_pad),     .p2c(spi_mosi_core));
    sg13g2_IOPadIn u_pad_rx_clk       (.pad(rx_clk_pad),       .p2c(rx_clk_core));
    sg13g2_IOPadIn u_pad_rx_frame     (.pad(rx_frame_pad),     .p2c(rx_frame_core));

    for (genvar i = 0; i < 24; i++) begin : g_pad_rx_data
        sg13g2_IOPadIn u_pad (.pad(rx_data_pad[i]), .p2c(rx_data_core[i]));
    end

    // Output pads
    sg13g2_IOPadOut30mA u_pad_irq      (.pad(irq),      .c2p(irq_pin));
    sg13g2_IOPadTriOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_pin), .c2p_en(spi_miso_oe));
    sg13g2_IOPadOut30mA u_pad_tx_clk   (.pad(tx_clk),   .c2p(tx_clk_core));
    sg13g2_IOPadOut30mA u_pad_tx_frame (.pad(tx_frame), .c2p(tx_frame_pin));

    for (genvar i = 0; i < 4; i++) begin : g_pad_tx_data
        sg13g2_IOPadOut30mA u_pad (.pad(tx_data[i]), .c2p(tx_data_pin[i]));
    end

    // Supply pads
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();

    (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();

    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();

    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();

    // Core
    dbf_core u_core (
        .clk          (clk_core),
        .rst_n        (rst_n_core),
        .rx_clk       (rx_clk_core),
        .rx_frame     (rx_frame_core),
        .rx_data      (rx_data_core),
        .pulse_strobe (pulse_strobe_core),
        .tile_strobe  (tile_strobe_core),
        .spi_sclk     (spi_sclk_core),
        .spi_cs_n     (spi_cs_n_core),
        .spi_mosi     (spi_mosi_core),
        .spi_miso     (spi_miso_core),
        .test_mode    (test_mode_core),
        .scan_en      (scan_enable),
        .bist_mode    (bist_mode_core),
        .tx_clk       (tx_clk_core),
        .tx_frame     (tx_frame_core),
        .tx_data      (tx_data_core),
        .irq          (irq_core)
    );

    // Scan enable
    // A high on scan_en outside test mode would switch every scan flop to its scan input and open
    // every clock gate, so the core sees scan_en only while test_mode is high.
    assign scan_enable = scan_en_core & test_mode_core;

    // SPI output enable
    // spi_miso is driven while the chip is selected, and under test_mode, where it carries a scan
    // chain; otherwise the pad is released so that another slave can share the line.
    assign spi_miso_oe = test_mode_core | ~spi_cs_n_core;

    // Test-mode sharing of the outputs
    logic [5:0] scan_out;

    assign scan_out = '0;

    always_comb begin
        if (test_mode_core) begin
            tx_data_pin = scan_out[3:0];
        end else begin
            tx_data_pin = tx_data_core;
        end
    end

    assign tx_frame_pin = tx_frame_core;
    assign spi_miso_pin = test_mode_core ? scan_out[4] : spi_miso_core;
    assign irq_pin = test_mode_core ? scan_out[5] : irq_core;

endmodule
