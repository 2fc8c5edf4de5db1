# Slack at the SPI pins in one mode at one corner, on sign-off's parasitics of that corner

source flow/lib.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(VIEW_THREADS)

source flow/views/corners.tcl
foreach lef $lef_files {
    read_lef $lef
}
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $build_dir/6_final.odb
read_spef $views_dir/dbf_chip_$corner.spef

set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Worst slack of each check
# A pin with no timed path in the mode fails, since its figure would be missing. The slack is
# taken at once, because the next search frees the paths of this one.
proc worst_slack_at {side direction port} {
    set paths [find_timing_paths -path_delay $side -$direction [get_ports $port]]
    if {![llength $paths]} {
        fail "no $side path $direction $port in the $::mode mode at $::corner"
    }
    return [get_property [lindex $paths 0] slack]
}

set table [open $views_dir/logs/port_timing_${mode}_$corner.txt w]
foreach {port direction} {spi_mosi from spi_miso to} {
    set setup [worst_slack_at max $direction $port]
    set hold [worst_slack_at min $direction $port]
    set line [format "%s %s %s setup_slack_ns %.3f hold_slack_ns %.3f" $mode $corner $port $setup $hold]
    puts $table $line
    puts $line
    report_checks -path_delay max -$direction [get_ports $port] -format full_clock_expanded -digits 3
    report_checks -path_delay min -$direction [get_ports $port] -format full_clock_expanded -digits 3
}
close $table
