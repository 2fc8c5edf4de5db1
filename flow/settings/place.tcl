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
