# Floorplan and pad ring settings

# Floorplan: core size
# The outline was fixed at RTL freeze for 56% utilization of release 1.1's logic, grown by
# placed_area_growth for scan flops, repair buffers and the clock tree, and boards are built for
# its die. Release 1.3's weight cache adds about 67,000 um2 of logic in the same outline, so the
# band allows for it.
set core_size {2222.40 1595.16}
set utilization_target 0.56
set utilization_band {0.53 0.63}
set placed_area_growth 1.22
set site_width 0.48
set row_height 3.78

# Floorplan: die and pad ring
set bond_pad_size 70.0
set seal_ring_offset 70.0
set io_offset [expr {$bond_pad_size + $seal_ring_offset}]
set pad_depth 180.0
# The die edge to core distance is a multiple of 3.36 um, so that 0.48 and 0.42 um tracks line up with the rows.
set core_margin 362.88

# Floorplan: macro spine
set macro_gap 2.0
set macro_halo 20.0
# The core width allows 65 um at each end of an unbroken weight row (the outline fixed at RTL freeze);
# the crossing channels are taken out of those end channels.
set end_channel 65.0
set spine_center 0.58
set crossing_channel 30.0
set weight_groups {2 1 2}
set dem_groups {2 1 1}
set weight_name u_wgt
set spine_dem_order {u_dem_a0 u_dem_a1 u_dem_b0 u_dem_b1}
set angle_order {u_ang_a u_ang_b}

# Pad map
# Each side is a list of groups {from to names}: the names are spread evenly over that fraction of the
# side, north and south from west to east, east and west from south to north.
set pad_map(north) {
    {0.0 1.0 {test_mode scan_en bist_mode pulse_strobe tile_strobe u_pad_vdd_0 clk u_pad_vss_0 rst_n
              spi_sclk spi_cs_n spi_mosi u_pad_iovdd_0 spi_miso irq u_pad_iovss_0}}
}
set pad_map(west) {
    {0.0 1.0 {rx_clk rx_frame rx_data[11] rx_data[10] rx_data[9] rx_data[8] rx_data[7] rx_data[6]
              rx_data[5] rx_data[4] rx_data[3] rx_data[2] rx_data[1] rx_data[0]
              u_pad_vdd_1 u_pad_vss_1 u_pad_iovdd_1 u_pad_iovss_1}}
}
set pad_map(south) {
    {0.0 1.0 {rx_data[23] rx_data[22] rx_data[21] rx_data[20] rx_data[19] rx_data[18] rx_data[17]
              rx_data[16] rx_data[15] rx_data[14] rx_data[13] rx_data[12]
              u_pad_vdd_2 u_pad_vss_2 u_pad_iovdd_2 u_pad_iovss_2 u_pad_vdd_3 u_pad_vss_3}}
}
set pad_map(east) {
    {0.0 0.5 {u_pad_iovss_3 tx_data[0] tx_data[1] u_pad_iovdd_3 tx_data[2] tx_data[3] u_pad_iovss_4
              tx_frame tx_clk u_pad_iovdd_4}}
    {0.5 1.0 {u_pad_vdd_4 u_pad_vss_4 u_pad_vdd_5 u_pad_vss_5}}
}
