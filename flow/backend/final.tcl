# Final database, DEF and netlist, then extracted timing and the closing figures

source flow/backend/lib.tcl
source /opt/signoff/sdc.tcl
load_stage 5_4_fill.odb
read_built_constraints
set block [ord::get_db_block]

# Hand-off files
# They are written before extraction, which drops the router's patches from the database.
write_stage 6_final
write_def $build_dir/6_final.def
set physical_only {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_Corner bondpad_70x70
    sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# Extracted timing
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}

# Figures
set cell_area 0.0
set cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
set report [open $build_dir/reports/6_final.txt w]
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_area_um2 %.0f" $core_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach line [timing_summary] {
    puts $report $line
}

# Port registers against their clock's mean arrival
# Signoff holds the registers on port paths to 2% of the period (3% with macros) or 300 ps
# (500 ps) of the mean at every corner. These are the functional ones; the scan inputs and
# outputs are left out.
set port_cells [functional_port_registers]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner {slow fast} {
        set all {}
        set ports {}
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            set time [dict get $corners $corner]
            lappend all $time
            if {[get_full_name [$pin instance]] in $port_cells} {
                lappend ports $time
            }
        }
        if {![llength $all] || ![llength $ports]} continue
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        set spread 0.0
        foreach time $ports {
            set spread [expr {max($spread, abs($time - $mean))}]
        }
        puts $report [format "port_registers %s %s count %d mean_ns %.3f max_off_mean_ns %.3f" \
            $clock $corner [llength $ports] [expr {$mean * 1e9}] [expr {$spread * 1e9}]]
    }
}
close $report
puts [exec cat $build_dir/reports/6_final.txt]

report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_checks -path_delay min
