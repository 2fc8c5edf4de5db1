# Clock arrival by group of clk sinks on the final layout, at one corner on sign-off's parasitics
# (ODB names another database, such as a routed one with its own SPEF, for trials)

source flow/lib.tcl
source flow/backend/settings.tcl
source flow/views/corners.tcl
source scripts/clock_sinks.tcl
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
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::constraints_dir/func.sdc
set_propagated_clock [all_clocks]

# Groups
set block [ord::get_db_block]
set middle [spine_middle $block]
sta::worst_slack_cmd max
set groups {}
foreach inst [$block getInsts] {
    set sink [sink_group $inst $middle]
    if {![llength $sink]} continue
    lassign $sink group pin
    set time [clk_arrival $pin]
    if {$time eq {}} continue
    dict lappend groups $group $time
}
set out [open $::env(OUT) w]
set means {}
set spreads {}
foreach group {band_north band_south macros_spine macros_angle tx_registers irq spares} {
    if {![dict exists $groups $group]} {
        fail "no clk sink in $group"
    }
    set times [dict get $groups $group]
    set sum 0.0
    foreach time $times {
        set sum [expr {$sum + $time}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set means $group [expr {$sum / [llength $times]}]
    dict set spreads $group [expr {$high - $low}]
    set line [format "%s %-13s sinks %5d mean_ns %.3f min_ns %.3f max_ns %.3f skew_ns %.3f" $corner $group \
        [llength $times] [dict get $means $group] $low $high [expr {$high - $low}]]
    puts $out $line
    puts $line
}

# Band means at slow, within band_limit of each other
set band_offset [expr {[dict get $means band_south] - [dict get $means band_north]}]
set line [format "%s band_offset_ns %.3f (south mean less north mean)" $corner $band_offset]
puts $out $line
puts $line
close $out
if {[string match slow* $corner] && abs($band_offset) > $band_limit} {
    fail [format "the bands' mean clk arrivals differ by %.3f ns at %s, over %.2f ns" $band_offset $corner $band_limit]
}

# Registers of each band within band_spread_limit of each other at slow
foreach group {band_north band_south} {
    if {[string match slow* $corner] && [dict get $spreads $group] > $band_spread_limit} {
        fail [format "%s registers arrive over %.3f ns at %s, more than %.2f ns" $group [dict get $spreads $group] \
            $corner $band_spread_limit]
    }
}
