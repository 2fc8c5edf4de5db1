# Power grid settings

# TopMetal2 lines wider than 5 um need 5 um to any neighbour that runs beside them for over 50 um,
# so the 10 um ring keeps 5 um spacing and the 4 um stripes keep 5 um from the ring.
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0
set stripe_width 4.0
set stripe_spacing 5.0
set stripe_pitch 75.6
set stripe_offset 18.9
set rail_width 0.44
# Metal5 straps over the macros; a pitch under 38.8 um puts a VDD strap over the short VDD! pins at the pin edge.
set macro_strap_width 2.0
set macro_strap_spacing 2.0
set macro_strap_pitch 25.0
set macro_strap_offset 5.0
# Pad entries cover the pad's bus less a margin at each end, and keep the clearance from the other net's stripes
set pad_strap_margin 2.5
set pad_strap_clearance 3.0
set pad_strap_min_width 10.0
# Pad entry strips stay within the kit's 30 um slit limit (Slt.c). Their gap is 5 um on TopMetal2
# for the wide-line spacing, and 2 um on TopMetal1 (its minimum space is 1.64 um).
set pad_strip_max_width 30.0
set pad_strip_gap(TopMetal1) 2.0
set pad_strip_gap(TopMetal2) 5.0
