# Placement settings

set place_density 0.60
# Registers held in place through global placement, name pattern and box {x y x y} in um: the
# output datapath in the south band's east end, beside the tx pads
set anchored_registers {
    u_core.u_lane_sum.* {2150 800 2560 920}
    u_core.u_tx_serializer.* {2350 720 2560 800}
}
