# Placement: global placement, repair of slew, capacitance and fanout, then legalization

source flow/lib.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
load_stage 2_3_pdn.odb
read_constraints $flow_sdc
check_constrained 1
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Weight address registers
# Each weight macro's copy of the address register and its clock gates are placed in the row under the
# macro's halo, below its address pins, and the macro's BIST address register in the row below that,
# below its BIST address pins. Left to the placer, three of the five copies went north of the spine,
# next to the bin and table address that feed them, and 30 address nets crossed it; the BIST address
# registers went up to 180 um off their pins, some behind a buffer.
#
# Each register gets the antenna diode of the macro pin that it drives right beside it, and the row
# keeps room for the wider register with an inverted output that the scan stitch gives it. The rows
# stay FIRM to the end of the flow. In the twelfth clean run the diodes went in at global route,
# beside the driver, and legalization in the crowded rows put them up to 26 um off (12 of 100
# address nets over 1.5 times their distance); in a trial that placed them in the row here but let
# later legalizations move the row, the wider register pushed them off at the stitch and the tree
# and global route stages took them 38 um away.
set block [ord::get_db_block]
set held_cells {}
set firm_rows {}
set rows_by_y {}
foreach row [$block getRows] {
    dict lappend rows_by_y [lindex [$row getOrigin] 1] $row
}
set diode_master [[ord::get_db] findMaster $address_diode_cell]
set register_master [[ord::get_db] findMaster $address_register_cell]
if {$diode_master eq "NULL" || $register_master eq "NULL"} {
    fail "no cell $address_diode_cell or $address_register_cell"
}
set address_diodes 0

# Registers that drive one pin each of a macro, matched by pin_pattern, in the order of their pins, so
# that no two nets cross on their way up; each with a diode on its output
proc pin_ordered_registers {macro members pin_pattern} {
    set flops {}
    set others {}
    foreach inst $members {
        set q [$inst findITerm Q]
        if {$q eq "NULL"} {
            lappend others $inst
            continue
        }
        set driven {}
        if {[$q getNet] ne "NULL"} {
            foreach iterm [[$q getNet] getITerms] {
                if {[$iterm getInst] eq $macro && [regexp $pin_pattern [[$iterm getMTerm] getName]]} {
                    set box [$iterm getBBox]
                    lappend driven [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
        if {[llength $driven] != 1} {
            fail "[$inst getName] drives [llength $driven] pins matching $pin_pattern of [$macro getName], expected 1"
        }
        lappend flops [list [lindex $driven 0] $inst]
    }
    return [list [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}] $others]
}

# Cells placed side by side in a row, centred on x_centre; each register's slot is as wide as the
# wider of its cell and address_register_cell, a diode on its output follows it, and then room for
# the hold cell that the repairs may put on its output (address_hold_cell wide), which the back
# end's repairs seat there
proc place_firm_row {row row_y x_centre cells} {
    global block diode_master register_master address_diodes site_width held_cells address_hold_cell
    set hold_room [[[ord::get_db] findMaster $address_hold_cell] getWidth]
    set slots {}
    set width 0
    foreach inst $cells {
        set w [[$inst getMaster] getWidth]
        set diode 0
        set room 0
        if {[$inst findITerm Q] ne "NULL"} {
            set w [expr {max($w, [$register_master getWidth])}]
            set diode [$diode_master getWidth]
            set room $hold_room
        }
        lappend slots [list $inst $w $diode $room]
        incr width [expr {$w + $diode + $room}]
    }
    set site [um $site_width]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$x_centre - $width / 2}]
    set x [expr {$origin + (($x - $origin) / $site) * $site}]
    set x_start $x
    foreach slot $slots {
        lassign $slot inst w diode_width room
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend held_cells $inst
        incr x $w
        if {$diode_width > 0} {
            set net [[$inst findITerm Q] getNet]
            set diode [odb::dbInst_create $block $diode_master address_diode_$address_diodes]
            if {$diode eq "NULL"} {
                fail "cannot create a diode for [$inst getName]"
            }
            [$diode findITerm A] connect $net
            $diode setOrient [$row getOrient]
            $diode setLocation $x $row_y
            $diode setPlacementStatus FIRM
            lappend held_cells $diode
            incr address_diodes
            incr x [expr {$diode_width + $room}]
        }
    }
    return [list $x_start $x]
}

foreach macro [$block getInsts] {
    if {![regexp {^u_core\.u_weight_store\.g_slot\\\[(\d+)\\\]\.u_wgt\.u_macro$} [$macro getName] -> slot]} continue
    set prefix "u_core.u_weight_store.g_slot\[$slot\]"
    set pin_x {}
    set bist_pin_x {}
    foreach iterm [$macro getITerms] {
        set box [$iterm getBBox]
        if {[regexp {^A_ADDR\[\d+\]$} [[$iterm getMTerm] getName]]} {
            lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {[regexp {^A_BIST_ADDR\[\d+\]$} [[$iterm getMTerm] getName]]} {
            lappend bist_pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set members {}
    set bist_members {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "$prefix.addr\[" $name] == 0 || $name in [list "$prefix.u_gate_addr.u_cell" "$prefix.u_gate_bin.u_cell"]} {
            lappend members $inst
        } elseif {[string first "$prefix.u_collar.bist_addr\[" $name] == 0} {
            lappend bist_members $inst
        }
    }
    if {[llength $pin_x] != 10 || [llength $members] != 12 || [llength $bist_pin_x] != 10 || [llength $bist_members] != 10} {
        fail "slot $slot: [llength $pin_x] address pins, [llength $members] address register cells, [llength $bist_pin_x] BIST address pins and [llength $bist_members] BIST address registers, expected 10, 12, 10 and 10"
    }
    lassign [pin_ordered_registers $macro $members {^A_ADDR\[\d+\]$}] flops gates
    if {[llength $gates] != 2} {
        fail "slot $slot: [llength $gates] clock gates among the address register cells, expected 2"
    }
    lassign [pin_ordered_registers $macro $bist_members {^A_BIST_ADDR\[\d+\]$}] bist_flops others
    if {[llength $others] != 0} {
        fail "slot $slot: [llength $others] cells without an output Q among the BIST address registers"
    }
    set row_y {}
    foreach y [dict keys $rows_by_y] {
        if {$y + [um $row_height] <= [[$macro getBBox] yMin] - [um $macro_halo] && ($row_y eq {} || $y > $row_y)} {
            set row_y $y
        }
    }
    set bist_row_y [expr {$row_y - [um $row_height]}]
    if {$row_y eq {} || ![dict exists $rows_by_y $bist_row_y]} {
        fail "slot $slot: no two rows under the macro"
    }
    lassign [place_firm_row [lindex [dict get $rows_by_y $row_y] 0] $row_y \
        [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}] [concat [lindex $gates 0] $flops [lindex $gates 1]]] x_low x_high
    puts [format "slot %d: address register at x %.1f to %.1f um, y %.1f um" $slot [dbu $x_low] [dbu $x_high] [dbu $row_y]]
    lassign [place_firm_row [lindex [dict get $rows_by_y $bist_row_y] 0] $bist_row_y \
        [expr {[tcl::mathop::+ {*}$bist_pin_x] / [llength $bist_pin_x]}] $bist_flops] x_low x_high
    puts [format "slot %d: BIST address register at x %.1f to %.1f um, y %.1f um" $slot [dbu $x_low] [dbu $x_high] [dbu $bist_row_y]]
}
set firm_rows $held_cells
puts "$address_diodes address diodes beside their registers"

# Output datapath
# The lane sum and the tx serializer lead to the tx pads at the east edge, level with the spine's
# south face. Left to the placer, they went north of the last weight macro, where the DEM row
# leaves a stretch free, and about 100 of their nets to the lanes ran round the spine's east end
# and overflowed global routing there. Their registers are held in the south band's east end,
# under that macro, through global placement.
foreach {pattern box} $anchored_registers {
    lassign $box x_low y_low x_high y_high
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        fail "no register matches $pattern"
    }
    set rows {}
    foreach y [lsort -integer [dict keys $rows_by_y]] {
        if {$y >= [um $y_low] && $y + [um $row_height] <= [um $y_high]} {
            lappend rows [lindex [dict get $rows_by_y $y] 0]
        }
    }
    set index 0
    foreach row $rows {
        set x [expr {[lindex [$row getOrigin] 0] + (([um $x_low] - [lindex [$row getOrigin] 0]) / [um $site_width]) * [um $site_width]}]
        while {$index < [llength $cells]} {
            set inst [lindex $cells $index]
            if {$x + [[$inst getMaster] getWidth] > [um $x_high]} break
            $inst setOrient [$row getOrient]
            $inst setLocation $x [lindex [$row getOrigin] 1]
            $inst setPlacementStatus FIRM
            lappend held_cells $inst
            set x [expr {$x + [[$inst getMaster] getWidth]}]
            incr index
        }
    }
    if {$index < [llength $cells]} {
        fail "[llength $cells] registers of $pattern do not fit in {$box}"
    }
    puts "[llength $cells] registers of $pattern held in {$box}"
}

global_placement -density $place_density -timing_driven -routability_driven
foreach inst $held_cells {
    if {$inst ni $firm_rows} {
        $inst setPlacementStatus PLACED
    }
}
estimate_parasitics -placement
repair_design
check_constrained 1
write_stage 3_place

detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp -line {^.*(violation|Error|ERROR).*$} $log line]} {
    fail "placement is not legal: $line"
}
connect_supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $build_dir/reports/3_detail_$net.rpt} message]} {
        fail "$net grid: $message"
    }
}
check_macros $macro_gap
source flow/spares.tcl

# Utilization and timing at the slow corner
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
estimate_parasitics -placement
set report [open $build_dir/reports/3_detail.txt w]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_area_um2 %.0f" $core_area]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $report [format "cells %d" [llength [get_cells *]]]
close $report
write_stage 3_detail
