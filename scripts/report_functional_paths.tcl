# Worst functional-mode paths beside sign-off's figure, at one corner on sign-off's parasitics
#
# Sign-off's functional figure includes the scan-data pins and the macros' BIST pins, which stay
# timed in the functional SDC although scan_en reaches the scan flops only under test_mode and the
# macros read their BIST pins only under bist_mode. This session reads that SDC as it is, takes the
# worst slack, then cuts the paths that end at a scan-data or scan-enable pin, at a scan lockup
# latch or at a macro's BIST pin, and takes the worst slack again: the paths that the function
# uses with test_mode and bist_mode low.

source flow/lib.tcl
source flow/backend/settings.tcl
source flow/views/corners.tcl
foreach name {CORNER SPEF OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner $::env(CORNER)
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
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
read_sdc $::constraints_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Worst path of one kind, as slack, startpoint and endpoint
proc worst_path {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        fail "no $delay path found"
    }
    set path [lindex $paths 0]
    return [list [format %.3f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set signoff_setup [worst_path max]
set signoff_hold [worst_path min]

# Scan and BIST endpoints
set scan_pins {}
set bist_pins {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set lockup [string match scan_lockup_* [get_full_name $inst]]
    set macro [string match RM_IHPSG13_* $master]
    if {![string match sg13g2_sdf* $master] && !$lockup && !$macro} continue
    foreach pin [get_pins -of_objects $inst] {
        set name [get_property $pin lib_pin_name]
        if {$macro} {
            if {[string match ?_BIST_* $name] && [get_property $pin direction] eq "input"} {
                lappend bist_pins $pin
            }
        } elseif {$name in {SCD SCE} || ($lockup && [get_property $pin direction] eq "input")} {
            lappend scan_pins $pin
        }
    }
}
if {[llength $scan_pins] == 0 || [llength $bist_pins] == 0} {
    fail "scan-data or BIST pins not found ([llength $scan_pins] and [llength $bist_pins])"
}
set_false_path -to [concat $scan_pins $bist_pins]

set functional_setup [worst_path max]
set functional_hold [worst_path min]

set report [open $::env(OUT) w]
puts $report [format "%s %s scan_pins %d bist_pins %d" $mode $corner [llength $scan_pins] [llength $bist_pins]]
foreach {kind signoff functional} [list setup $signoff_setup $functional_setup hold $signoff_hold $functional_hold] {
    puts $report [format "%s %s %-5s signoff_ns %s from %s to %s" $mode $corner $kind {*}$signoff]
    puts $report [format "%s %s %-5s functional_ns %s from %s to %s" $mode $corner $kind {*}$functional]
}
close $report
puts [exec cat $::env(OUT)]
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
