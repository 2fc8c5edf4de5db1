# Paths between clocks in one mode: those bounded by an exception, and those still timed as synchronous
#
# Every path from one clock to another is found at both path delays. A path under a set_max_delay
# is bounded by it, and one cut for hold has no min path. A path that the timer still checks
# against the two clocks' edges is synchronous. Between clocks of different groups (asynchronous in
# this mode) each such path must match a written reason below, or the report fails.

source flow/lib.tcl
source flow/backend/settings.tcl
source flow/views/corners.tcl
foreach name {MODE CORNER SPEF OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
foreach lef $lef_files {
    read_lef $lef
}
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/6_final.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$::constraints_dir/$mode.sdc"}]
foreach file [list $odb $::env(SPEF) $sdc] {
    if {![file exists $file]} {
        fail "no $file"
    }
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock groups
# tx_clk is clk inverted. In shift the tester pulses all three clocks together, so one group.
switch $mode {
    shift {
        set groups {{clk tx_clk rx_clk spi_sclk}}
        set in_phase "the tester pulses every clock together in shift"
    }
    func - bist - capture {
        set groups {{clk tx_clk} rx_clk spi_sclk}
        set in_phase "tx_clk is clk inverted"
    }
    default {
        fail "no clock groups for mode $mode"
    }
}
proc clock_group {clock} {
    foreach group $::groups {
        if {$clock in $group} {
            return $group
        }
    }
    fail "clock $clock is in no group"
}

# Written reasons
# Each is {mode-pattern from to start-pattern end-pattern reason}, matched with string match.
set reasons {
    {func|bist|capture rx_clk clk {rx_data\[[0-3]\]} */SCD
        "scan-in port of a clk chain's first flop: rx_data carries scan data only in shift, where the clocks are in phase; the port's input delay is on rx_clk in this mode, and the flop takes its D pin with scan_en low"}
    {func|bist|capture rx_clk spi_sclk {rx_data\[4\]} */SCD
        "scan-in port of the spi_sclk chain's first flop: rx_data[4] carries scan data only in shift, where the clocks are in phase; the port's input delay is on rx_clk in this mode, and the flop takes its D pin with scan_en low"}
}
proc reason_for {from to start end} {
    foreach rule $::reasons {
        lassign $rule modes rule_from rule_to rule_start rule_end reason
        if {$rule_from ne $from || $rule_to ne $to} continue
        if {$::mode ni [split $modes |]} continue
        if {[string match $rule_start $start] && [string match $rule_end $end]} {
            return $reason
        }
    }
    return ""
}

proc path_kind {path} {
    foreach kind {path_delay gated_clock output_delay check data_check latch_check} {
        if {[$path is_$kind]} {
            return $kind
        }
    }
    return other
}

set report [open $::env(OUT) w]
puts $report "Paths between clocks, mode $mode, corner $corner, [file tail $sdc]"
puts $report [format "%-9s %-9s %-4s %9s %9s %11s %9s" from to side bounded worst synchronous worst]
set unexplained 0
set synchronous_total 0
set lines {}
set names {}
foreach clock [all_clocks] {
    lappend names [get_name $clock]
}
foreach from $names {
    foreach to $names {
        if {$from eq $to} continue
        set asynchronous [expr {[clock_group $from] ne [clock_group $to]}]
        foreach side {max min} {
            set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1]
            set bounded {}
            set synchronous {}
            foreach path $paths {
                if {[path_kind $path] eq "path_delay"} {
                    lappend bounded $path
                } else {
                    lappend synchronous $path
                }
            }
            if {[llength $paths] == 0} continue
            set worst_bounded [expr {[llength $bounded] ? [format %+.3f [get_property [lindex $bounded 0] slack]] : "-"}]
            set worst_synchronous [expr {[llength $synchronous] ? [format %+.3f [get_property [lindex $synchronous 0] slack]] : "-"}]
            puts $report [format "%-9s %-9s %-4s %9d %9s %11d %9s" $from $to $side \
                [llength $bounded] $worst_bounded [llength $synchronous] $worst_synchronous]
            foreach path $synchronous {
                incr synchronous_total
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
                set slack [format %+.3f [get_property $path slack]]
                if {!$asynchronous} {
                    set reason $in_phase
                } else {
                    set reason [reason_for $from $to $start $end]
                    if {$reason eq ""} {
                        incr unexplained
                        set reason "NO REASON: [path_kind $path] timed between asynchronous clocks"
                    }
                }
                lappend lines "$from -> $to $side $slack $start -> $end: $reason"
            }
        }
    }
}
puts $report ""
puts $report "Synchronous paths between clocks"
foreach line $lines {
    puts $report $line
}
if {$unexplained} {
    set verdict "FAIL: $unexplained of $synchronous_total synchronous paths between clocks in $mode have no scheme, bound or reason"
} else {
    set verdict "PASS: $synchronous_total synchronous paths between clocks in $mode, each between clocks in phase or with a written reason"
}
puts $report ""
puts $report $verdict
close $report
puts $verdict
if {$unexplained} {
    exit 1
}
