# Extracted timing of the final database in one mode at the slow and fast corners

source flow/backend/lib.tcl
source /opt/signoff/sdc.tcl
set mode $::env(MODE)
load_stage 6_final.odb
set ::clock_tree_built 1
read_sdc $::constraints_dir/$mode.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}

set report [open $build_dir/reports/6_final_timing_$mode.txt w]
foreach line [timing_summary] {
    puts $report $line
}
close $report
puts [exec cat $build_dir/reports/6_final_timing_$mode.txt]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -digits 3
