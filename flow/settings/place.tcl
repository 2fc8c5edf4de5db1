# Placement settings

set place_density 0.60
# Registers held in place through global placement, name pattern and box {x y x y} in um: the
# output datapath in the south band's east end, beside the tx pads
set anchored_registers {
    u_core.u_lane_sum.* {2150 800 2560 920}
    u_core.u_tx_serializer.* {2350 720 2560 800}
}
# Weight address and BIST address registers: the diode beside each (the macro pin's antenna diode),
# and the cell whose width their row keeps, the scan stitch's register with an inverted output
# (scan_separate_output_cell in the back end's settings)
set address_diode_cell sg13g2_antennanp
set address_register_cell sg13g2_sdfrbp_1
# Room after each diode for the hold cell that the repairs put on a BIST address net: 21 of 50 took
# a dlygate4sd3_1 in a trial, placed up to 38 um off the straight line to the pin
set address_hold_cell sg13g2_dlygate4sd3_1

# Spare cells
# Groups for metal-only fixes, every logic cell within spare_reach (um, Manhattan) of a group's
# centre. The grid pitch is the reach less spare_margin, which allows for a group's spread about
# its point.
set spare_reach 250.0
set spare_margin 20.0
# Kind, cell and count of each group. The flop is dfrbp_1, not the scan flop sdfrbp_1, because
# the rows of the end channels beside the spine are 17.28 um long and sdfrbp_1 is 18.24 um wide.
set spare_group {
    flop sg13g2_dfrbp_1 2
    nand sg13g2_nand2_1 2
    nor sg13g2_nor2_1 2
    inv sg13g2_inv_2 2
    mux sg13g2_mux2_1 1
    aoi sg13g2_a21oi_1 1
    oai sg13g2_o21ai_1 1
    xor sg13g2_xor2_1 1
    buf sg13g2_buf_4 2
}
set spare_clock_port clk
# Reset nets of each group's first and second flop
set spare_reset_nets {u_core.chip_rst_n u_core.core_rst_n}
# The kit's Liberty limits every net to a fanout of 8, tie nets too
set spare_tie_fanout 8
