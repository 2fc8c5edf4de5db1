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
# So each pad gets a strap of its own: vdd from its TopMetal2 bus, vss from its TopMetal1 bus, with
# TopVia2 arrays where the strap changes layer. Depths count inward from the die edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set core_margin [dbu [[$block getCoreArea] xMin]]
set vdd_ring [list [expr {$core_margin - $ring_offset - 2 * $ring_width - $ring_spacing}] \
                   [expr {$core_margin - $ring_offset - $ring_width - $ring_spacing}]]
set vss_ring [list [expr {$core_margin - $ring_offset - $ring_width}] [expr {$core_margin - $ring_offset}]]

# Depth band of a pad pin's innermost shape on a layer; the cell's y runs inward from its outer edge
proc pin_band {inst pin layer outer} {
    set best {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
            if {$best eq "" || [$box yMin] > [lindex $best 0]} {
                set best [list [$box yMin] [$box yMax]]
            }
        }
    }
    return [list [expr {[dbu [lindex $best 0]] + $outer}] [expr {[dbu [lindex $best 1]] + $outer}]]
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

proc add_strap {swire layer box} {
    lassign $box x1 y1 x2 y2
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] [um $x1] [um $y1] [um $x2] [um $y2] STRIPE
}

proc add_topvia2 {swire box} {
    global via_count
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
    odb::dbSBox_create $swire $via [um [expr {($x1 + $x2) / 2}]] [um [expr {($y1 + $y2) / 2}]] STRIPE
}

set via_count 0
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
        set center [dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
        set center [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set along [list [expr {$center - $pad_strap_width / 2}] [expr {$center + $pad_strap_width / 2}]]
    if {$master eq "sg13g2_IOPadVdd"} {
        set net [$block findNet VDD]
        set bus [pin_band $inst vdd TopMetal2 $outer]
        set swire [odb::dbSWire_create $net ROUTED]
        add_strap $swire TopMetal2 [side_box $side $along [list [lindex $bus 0] [lindex $vdd_ring 1]]]
        if {$side in {east west}} {
            add_topvia2 $swire [side_box $side $along $vdd_ring]
        }
    } else {
        set net [$block findNet VSS]
        set bus [pin_band $inst vss TopMetal1 $outer]
        set swire [odb::dbSWire_create $net ROUTED]
        if {$side in {south north}} {
            add_strap $swire TopMetal1 [side_box $side $along [list [lindex $bus 0] [lindex $vss_ring 1]]]
        } else {
            add_strap $swire TopMetal2 [side_box $side $along [list [lindex $bus 0] [lindex $vss_ring 1]]]
            add_topvia2 $swire [side_box $side $along $bus]
        }
        add_topvia2 $swire [side_box $side $along $vss_ring]
    }
}
puts "$via_count TopVia2 arrays at the pad entries"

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
