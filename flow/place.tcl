# Placement: global placement, repair of slew, capacitance and fanout, then legalization

source flow/lib.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
load_stage 2_3_pdn.odb
read_constraints $flow_sdc
check_constrained 1
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

global_placement -density $place_density -timing_driven -routability_driven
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
