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
# macro's halo, below its address pins, and held there through global placement. Left to the placer,
# three of the five copies went north of the spine, next to the bin and table address that feed them,
# and 30 address nets crossed it. Legalization may then shift them, as the clock tree's macro leaf
# buffers land beside them.
set block [ord::get_db_block]
set held_cells {}
set rows_by_y {}
foreach row [$block getRows] {
    dict lappend rows_by_y [lindex [$row getOrigin] 1] $row
}
foreach macro [$block getInsts] {
    if {![regexp {^u_core\.u_weight_store\.g_slot\\\[(\d+)\\\]\.u_wgt\.u_macro$} [$macro getName] -> slot]} continue
    set prefix "u_core.u_weight_store.g_slot\[$slot\]"
    set pin_x {}
    foreach iterm [$macro getITerms] {
        if {[regexp {^A_ADDR\[\d+\]$} [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set members {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "$prefix.addr\[" $name] == 0 || $name in [list "$prefix.u_gate_addr.u_cell" "$prefix.u_gate_bin.u_cell"]} {
            lappend members $inst
        }
    }
    if {[llength $pin_x] != 10 || [llength $members] != 12} {
        fail "slot $slot: [llength $pin_x] address pins and [llength $members] address register cells, expected 10 and 12"
    }
    # Flops in the order of the pins they drive, the two clock gates at the ends, so that no two
    # address nets cross on their way up to the pins
    set flops {}
    set gates {}
    foreach inst $members {
        set q [$inst findITerm Q]
        if {$q eq "NULL"} {
            lappend gates $inst
            continue
        }
        set driven {}
        if {[$q getNet] ne "NULL"} {
            foreach iterm [[$q getNet] getITerms] {
                if {[$iterm getInst] eq $macro && [regexp {^A_ADDR\[\d+\]$} [[$iterm getMTerm] getName]]} {
                    set box [$iterm getBBox]
                    lappend driven [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
        if {[llength $driven] != 1} {
            fail "slot $slot: [$inst getName] drives [llength $driven] A_ADDR pins, expected 1"
        }
        lappend flops [list [lindex $driven 0] $inst]
    }
    if {[llength $gates] != 2} {
        fail "slot $slot: [llength $gates] clock gates among the address register cells, expected 2"
    }
    set members [concat [lindex $gates 0] [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}] [lindex $gates 1]]
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set row_y {}
    foreach y [dict keys $rows_by_y] {
        if {$y + [um $row_height] <= [[$macro getBBox] yMin] - [um $macro_halo] && ($row_y eq {} || $y > $row_y)} {
            set row_y $y
        }
    }
    if {$row_y eq {}} {
        fail "slot $slot: no row under the macro"
    }
    set row [lindex [dict get $rows_by_y $row_y] 0]
    set site [um $site_width]
    set x [expr {([tcl::mathop::+ {*}$pin_x] / [llength $pin_x]) - $width / 2}]
    set x [expr {[lindex [$row getOrigin] 0] + (($x - [lindex [$row getOrigin] 0]) / $site) * $site}]
    foreach inst $members {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        lappend held_cells $inst
    }
    puts [format "slot %d: address register at x %.1f to %.1f um, y %.1f um" $slot \
        [dbu [expr {$x - $width}]] [dbu $x] [dbu $row_y]]
}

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
    $inst setPlacementStatus PLACED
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
