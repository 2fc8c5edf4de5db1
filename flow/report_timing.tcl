# Timing of a placed database in one mode at the slow and fast corners, with placement parasitics

source flow/lib.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
load_stage $stage.odb
read_constraints constraints/$mode.sdc
check_constrained 1
estimate_parasitics -placement

set report [open $build_dir/reports/${stage}_timing_$mode.txt w]
foreach corner {slow fast} {
    puts $report [format "%s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $report
puts [read [open $build_dir/reports/${stage}_timing_$mode.txt]]
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3
report_checks -corner fast -path_delay min -group_path_count 5 -format end
