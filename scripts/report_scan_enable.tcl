# scan_en switching between shift and capture, at one corner on sign-off's parasitics
#
# scan_en is constant in every sign-off mode, so its own edges are timed here. The capture SDC is
# read with scan_en freed, and the tester changes scan_en between scan_enable_min_ns and
# scan_enable_max_ns after a falling edge of each tester clock, while all three are low; setup and
# hold from scan_en must be met against all three. Changed after the rising edge instead, it would
# reach the falling-edge flop that drives spi_miso within the same cycle.

source flow/lib.tcl
source flow/backend/settings.tcl
source flow/views/corners.tcl
foreach name {CORNER SPEF OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner $::env(CORNER)
foreach lef $lef_files {
    read_lef $lef
}
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/6_final.odb"}]
if {![file exists $odb]} {
    fail "no database $odb"
}
if {![file exists $::env(SPEF)]} {
    fail "no parasitics $::env(SPEF)"
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::constraints_dir/capture.sdc
set_propagated_clock [all_clocks]

# Tester window of scan_en
unset_case_analysis [get_ports scan_en]
set option {}
foreach clock {clk rx_clk spi_sclk} {
    set_input_delay -max $scan_enable_max_ns -clock $clock -clock_fall {*}$option [get_ports scan_en]
    set_input_delay -min $scan_enable_min_ns -clock $clock -clock_fall -add_delay [get_ports scan_en]
    set option -add_delay
}

set report [open $::env(OUT) w]
set status 0
foreach delay {max min} kind {setup hold} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        fail "no $kind path from scan_en"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set line [format "%s scan_en %-5s slack_ns %.3f arrival_ns %.3f to %s (window %.1f to %.1f ns after the falling edge)" $corner $kind \
        $slack [expr {[$path data_arrival_time] * 1e9}] [get_full_name [get_property $path endpoint]] \
        $scan_enable_min_ns $scan_enable_max_ns]
    puts $report $line
    puts $line
    if {$slack < 0} {
        set status 1
    }
}
close $report
report_checks -from [get_ports scan_en] -path_delay max -format full -digits 3
report_checks -from [get_ports scan_en] -path_delay min -format full -digits 3
if {$status} {
    fail "scan_en misses its tester window at $corner"
}
