# Power grid: TopMetal ring and mesh fed from the core supply pads, Metal5 straps over the macros

source flow/lib.tcl
source flow/settings/pdn.tcl
load_stage 2_2_scan.odb
read_constraints $flow_sdc
check_constrained 1

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -spacing $stripe_spacing \
    -pitch $stripe_pitch -offset $stripe_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $stripe_width -spacing $stripe_spacing \
    -pitch $stripe_pitch -offset $stripe_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro straps
# The SRAM supply pins are upright Metal4 bars, which the mesh above cannot reach without Metal5.
define_pdn_grid -name sram -macro -cells [list $sram_1024 $sram_256] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -spacing $macro_strap_spacing \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Pad entries
# pdngen reaches few of these pads, because inside a pad the vdd bus lies outside the vss bus on TopMetal1.
# So each pad gets straps of its own: vdd from its TopMetal2 bus, vss from its TopMetal1 bus, with
# TopVia2 arrays where a strap changes layer. Along a side, positions count from the lower or left
# die edge, and depths count inward from the die edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set core_margin [dbu [[$block getCoreArea] xMin]]
set vdd_ring [list [expr {$core_margin - $ring_offset - 2 * $ring_width - $ring_spacing}] \
                   [expr {$core_margin - $ring_offset - $ring_width - $ring_spacing}]]
set vss_ring [list [expr {$core_margin - $ring_offset - $ring_width}] [expr {$core_margin - $ring_offset}]]

# Along and depth ranges of a pad pin's innermost shape on a layer; the cell's x runs along the side
# and its y inward from its outer edge
proc pin_band {inst pin layer start outer} {
    set best {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
            if {$best eq "" || [$box yMin] > [lindex $best 1]} {
                set best [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lassign $best x1 y1 x2 y2
    return [list [list [expr {[dbu $x1] + $start}] [expr {[dbu $x2] + $start}]] \
                 [list [expr {[dbu $y1] + $outer}] [expr {[dbu $y2] + $outer}]]]
}

# Die box of a band along a side, given as along-side and depth ranges
proc side_box {side along depth} {
    global die
    lassign $along a1 a2
    lassign $depth d1 d2
    set width [dbu [$die xMax]]
    set height [dbu [$die yMax]]
    switch $side {
        south {return [list $a1 $d1 $a2 $d2]}
        north {return [list $a1 [expr {$height - $d2}] $a2 [expr {$height - $d1}]]}
        west {return [list $d1 $a1 $d2 $a2]}
        east {return [list [expr {$width - $d2}] $a1 [expr {$width - $d1}] $a2]}
    }
}

# Supply shapes that pdngen drew on the top layers, as net, layer and die box
set grid_shapes {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            set box [list [dbu [$wire xMin]] [dbu [$wire yMin]] [dbu [$wire xMax]] [dbu [$wire yMax]]]
            if {![$wire isVia]} {
                set layer [[$wire getTechLayer] getName]
                if {$layer in {TopMetal1 TopMetal2}} {
                    lappend grid_shapes [list $net $layer $box]
                }
                continue
            }
            set via [$wire getTechVia]
            if {$via eq "NULL"} {
                set via [$wire getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
                foreach layer {TopMetal1 TopVia2 TopMetal2} {
                    lappend grid_shapes [list $net $layer $box]
                }
            }
        }
    }
}

# Along ranges of the grid shapes of a net on a layer that reach into a band
proc grid_spans {side net layer along depth} {
    global grid_shapes
    set band [side_box $side $along $depth]
    set spans {}
    foreach shape $grid_shapes {
        lassign $shape shape_net shape_layer box
        if {$shape_net ne $net || $shape_layer ne $layer} continue
        if {[lindex $box 0] >= [lindex $band 2] || [lindex $box 2] <= [lindex $band 0] ||
            [lindex $box 1] >= [lindex $band 3] || [lindex $box 3] <= [lindex $band 1]} continue
        if {$side in {south north}} {
            lappend spans [list [lindex $box 0] [lindex $box 2]]
        } else {
            lappend spans [list [lindex $box 1] [lindex $box 3]]
        }
    }
    return $spans
}

# Parts of a range that stay a gap away from every span, and are at least a minimum long
proc free_ranges {range spans gap minimum} {
    set free [list $range]
    foreach span $spans {
        set s1 [expr {[lindex $span 0] - $gap}]
        set s2 [expr {[lindex $span 1] + $gap}]
        set left {}
        foreach part $free {
            lassign $part p1 p2
            if {$s2 <= $p1 || $s1 >= $p2} {
                lappend left $part
                continue
            }
            if {$s1 > $p1} {
                lappend left [list $p1 $s1]
            }
            if {$s2 < $p2} {
                lappend left [list $s2 $p2]
            }
        }
        set free $left
    }
    set long {}
    foreach part $free {
        if {[lindex $part 1] - [lindex $part 0] >= $minimum} {
            lappend long $part
        }
    }
    return $long
}

# A strap that would end closer than the layer's spacing to a shape of its own net is drawn on to it
proc join_spans {range spans space} {
    lassign $range r1 r2
    foreach span $spans {
        lassign $span s1 s2
        if {$s2 < $r1 && $r1 - $s2 < $space} {
            set r1 $s2
        }
        if {$s1 > $r2 && $s1 - $r2 < $space} {
            set r2 $s1
        }
    }
    return [list $r1 $r2]
}

# Strips of at most a maximum width with a gap between them, across a strap's range. Gaps are kept
# off the own net's stripes, so the strip before a stripe takes it in or ends one gap short of it.
proc split_strips {range spans maximum gap} {
    lassign $range start stop
    set strips {}
    while {$stop - $start > $maximum} {
        set count [expr {int(ceil(double($stop - $start + $gap) / ($maximum + $gap) - 1e-9))}]
        set end [expr {floor(($start + double($stop - $start - ($count - 1) * $gap) / $count) * 100 + 1e-6) / 100.0}]
        foreach span $spans {
            lassign $span s1 s2
            if {$s1 <= $start && $s2 >= $stop} continue
            if {$s1 < $end + $gap && $s2 > $end} {
                set end [expr {$s2 - $start <= $maximum && $stop - $s2 >= 2 * $gap ? $s2 : $s1 - $gap}]
            }
        }
        if {$end - $start < $gap} {
            fail "no room for a strip at [list $start $stop] beside the stripes at $spans"
        }
        lappend strips [list $start $end]
        set start [expr {$end + $gap}]
    }
    if {$stop - $start < $gap} {
        fail "no room for a last strip at [list $start $stop]"
    }
    lappend strips [list $start $stop]
    return $strips
}

set entry_shapes {}
proc add_strap {swire net layer box} {
    global entry_shapes
    lassign $box x1 y1 x2 y2
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] [um $x1] [um $y1] [um $x2] [um $y2] STRIPE
    lappend entry_shapes [list $net $layer $box]
}

proc add_topvia2 {swire net box} {
    global via_count entry_shapes
    lassign $box x1 y1 x2 y2
    set cut 0.9
    set space 1.06
    set enclosure 0.5
    set cols [expr {int(($x2 - $x1 - 2 * $enclosure + $space) / ($cut + $space))}]
    set rows [expr {int(($y2 - $y1 - 2 * $enclosure + $space) / ($cut + $space))}]
    set tech [ord::get_db_tech]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize [um $cut]
    $params setYCutSize [um $cut]
    $params setXCutSpacing [um $space]
    $params setYCutSpacing [um $space]
    foreach side {XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} {
        $params set$side [um $enclosure]
    }
    $params setNumCutCols $cols
    $params setNumCutRows $rows
    set via [odb::dbVia_create [ord::get_db_block] pad_entry_via_[incr via_count]]
    $via setViaParams $params
    # The array is centred on a 10 nm point, so that its cut edges fall on the 5 nm grid.
    set x [expr {round(($x1 + $x2) * 50) / 100.0}]
    set y [expr {round(($y1 + $y2) * 50) / 100.0}]
    odb::dbSBox_create $swire $via [um $x] [um $y] STRIPE
    set half_x [expr {($cols * $cut + ($cols - 1) * $space) / 2 + $enclosure}]
    set half_y [expr {($rows * $cut + ($rows - 1) * $space) / 2 + $enclosure}]
    set via_box [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
    foreach layer {TopMetal1 TopVia2 TopMetal2} {
        lappend entry_shapes [list $net $layer $via_box]
    }
}

# TopVia2 arrays across a band, beside the arrays that pdngen put there for the stripes
proc add_topvia2_band {swire net side along depth} {
    set cut_space 1.06
    foreach part [free_ranges $along [grid_spans $side $net TopVia2 $along $depth] $cut_space 1.9] {
        add_topvia2 $swire $net [side_box $side $part $depth]
    }
}

# Straps of one pad to its ring. They cover the pad's bus less a margin at each end, and split
# around the other net's stripes, which run through the ring to its outer edge. Each strap is drawn
# as strips no wider than the slit limit (Slt.c), because a wider TopMetal shape would need slits.
proc add_pad_entry {swire net side bus layer ring_end} {
    global pad_strap_margin pad_strap_clearance pad_strap_min_width pad_strip_max_width pad_strip_gap
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    lassign [lindex $bus 0] b1 b2
    set along [list [expr {$b1 + $pad_strap_margin}] [expr {$b2 - $pad_strap_margin}]]
    set depth [list [lindex $bus 1 0] $ring_end]
    set blocked [grid_spans $side $other $layer $along $depth]
    set space [expr {$layer eq "TopMetal2" ? 2.0 : 1.64}]
    set reach [list [expr {[lindex $along 0] - $space}] [expr {[lindex $along 1] + $space}]]
    set own [grid_spans $side $net $layer $reach $depth]
    set straps {}
    foreach part [free_ranges $along $blocked $pad_strap_clearance $pad_strap_min_width] {
        set part [join_spans $part $own $space]
        foreach strip [split_strips $part $own $pad_strip_max_width $pad_strip_gap($layer)] {
            add_strap $swire $net $layer [side_box $side $strip $depth]
            lappend straps $strip
        }
    }
    if {![llength $straps]} {
        fail "no room for a $net strap from its pad on the $side side"
    }
    return $straps
}

set via_count 0
set pads 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box yMax] <= [$core yMin]} {
        set side south
    } elseif {[$box yMin] >= [$core yMax]} {
        set side north
    } elseif {[$box xMax] <= [$core xMin]} {
        set side west
    } else {
        set side east
    }
    switch $side {
        south {set outer [dbu [$box yMin]]}
        north {set outer [dbu [expr {[$die yMax] - [$box yMax]}]]}
        west {set outer [dbu [$box xMin]]}
        east {set outer [dbu [expr {[$die xMax] - [$box xMax]}]]}
    }
    if {$side in {south north}} {
        set start [dbu [$box xMin]]
    } else {
        set start [dbu [$box yMin]]
    }
    if {$master eq "sg13g2_IOPadVdd"} {
        set net VDD
        set bus [pin_band $inst vdd TopMetal2 $start $outer]
        set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
        set straps [add_pad_entry $swire $net $side $bus TopMetal2 [lindex $vdd_ring 1]]
        if {$side in {east west}} {
            foreach strap $straps {
                add_topvia2_band $swire $net $side $strap $vdd_ring
            }
        }
    } else {
        set net VSS
        set bus [pin_band $inst vss TopMetal1 $start $outer]
        set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
        if {$side in {south north}} {
            set straps [add_pad_entry $swire $net $side $bus TopMetal1 [lindex $vss_ring 1]]
        } else {
            set straps [add_pad_entry $swire $net $side $bus TopMetal2 [lindex $vss_ring 1]]
            foreach strap $straps {
                add_topvia2_band $swire $net $side $strap [lindex $bus 1]
            }
        }
        foreach strap $straps {
            add_topvia2_band $swire $net $side $strap $vss_ring
        }
    }
    incr pads
}
puts "$pads pads entered with $via_count TopVia2 arrays"

# Pad entry shorts and stacked vias
# check_power_grid sees neither a strap on a stripe of the other net nor two TopVia2 arrays on top
# of each other, so every pad entry shape is held against the grid here.
set faults 0
foreach entry $entry_shapes {
    lassign $entry net layer box
    lassign $box x1 y1 x2 y2
    foreach shape $grid_shapes {
        lassign $shape shape_net shape_layer shape_box
        if {$shape_layer ne $layer || ($shape_net eq $net && $layer ne "TopVia2")} continue
        lassign $shape_box sx1 sy1 sx2 sy2
        if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
            incr faults
            puts "$net $layer at $box overlaps $shape_net at $shape_box"
        }
    }
}
if {$faults} {
    fail "$faults pad entry shapes overlap the grid"
}

# Grid connectivity
# PSM does not follow a pad from its bond pad to its bus, so the grid is checked for islands here
# and each core supply pad is checked for a strap of its own net.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $build_dir/reports/2_3_pdn_$net.rpt} message]} {
        fail "$net grid: $message"
    }
}
check_supply_pins
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set net [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
    set pad_box [$inst getBBox]
    set touched 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire xMax] > [$pad_box xMin] && [$wire xMin] < [$pad_box xMax] &&
                [$wire yMax] > [$pad_box yMin] && [$wire yMin] < [$pad_box yMax]} {
                incr touched
            }
        }
    }
    if {!$touched} {
        fail "[$inst getName] has no strap to the $net ring"
    }
}

# TopMetal2 wide-line spacing
# A TopMetal2 line wider than 5 um needs 5 um to any line that runs beside it for over 50 um (TM2.bR).
set boxes {}
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
            lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}
set wide [um 5.0]
set run [um 50.0]
set near 0
foreach a $boxes {
    lassign $a ax1 ay1 ax2 ay2
    if {min($ax2 - $ax1, $ay2 - $ay1) <= $wide} continue
    foreach b $boxes {
        if {$a eq $b} continue
        lassign $b bx1 by1 bx2 by2
        set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
        set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
        set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
        set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
        if {($overlap_x > $run && $gap_y > 0 && $gap_y < $wide) || ($overlap_y > $run && $gap_x > 0 && $gap_x < $wide)} {
            incr near
            puts "TopMetal2 lines closer than 5 um: $a $b"
        }
    }
}
if {$near} {
    fail "$near TopMetal2 line pairs break the wide-line spacing"
}

write_stage 2_3_pdn
