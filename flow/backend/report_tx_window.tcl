# Output bus against tx_clk with one corner loaded, since two corners mix the generated clock's latency

source flow/settings/common.tcl
source /opt/signoff/sdc.tcl
set corner $::env(CORNER)
set build_dir $::env(BUILD_DIR)/dbf_chip
set_thread_count $thread_count
foreach lef $lef_files {
    read_lef $lef
}
define_corners $corner
foreach lib $lib_files($corner) {
    read_liberty -corner $corner $lib
}
read_db $build_dir/$::env(STAGE)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
if {[file exists $build_dir/6_final.spef] && $::env(STAGE) eq "6_final.odb"} {
    read_spef $build_dir/6_final.spef
} else {
    estimate_parasitics -placement
}

set outputs [get_ports {tx_frame tx_data[*]}]
report_checks -to $outputs -path_delay max -format full_clock -digits 3
report_checks -to $outputs -path_delay min -format full_clock -digits 3
set setup 1e9
set hold 1e9
foreach port $outputs {
    set setup [expr {min($setup, [get_property $port slack_max])}]
    set hold [expr {min($hold, [get_property $port slack_min])}]
}
puts [format "tx window %s: setup %.3f ns, hold %.3f ns" $corner $setup $hold]
