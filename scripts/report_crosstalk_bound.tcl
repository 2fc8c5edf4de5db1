# Crosstalk bound beside sign-off's figures, at one corner and mode on sign-off's parasitics

source flow/lib.tcl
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
set sdc $::constraints_dir/$mode.sdc
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/6_final.odb"}]
foreach file [list $sdc $odb $::env(SPEF)] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

foreach lef $lef_files {
    read_lef $lef
}
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $odb
set divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]

# Parasitics with the coupling capacitance scaled
# No crosstalk analysis is installed, so coupling capacitors are grounded with a factor on their
# value. The factor takes effect only with -keep_capacitive_coupling: without it, read_spef grounds
# every coupling capacitor at its full value for any factor but 0.
proc load_parasitics {late early} {
    sta::set_path_divider $::divider
    if {$late == $early} {
        read_spef -keep_capacitive_coupling -coupling_reduction_factor $late $::env(SPEF)
    } else {
        read_spef -max -keep_capacitive_coupling -coupling_reduction_factor $late $::env(SPEF)
        read_spef -min -keep_capacitive_coupling -coupling_reduction_factor $early $::env(SPEF)
    }
    sta::set_path_divider /
}

# The late parasitics count each coupling capacitor twice, as if its aggressor switched against
# the victim, and the early ones leave it out, so a setup check gets a slow launch clock and data
# path against a fast capture clock, and a hold check the reverse. The bound is read first, so that
# its worst paths can be timed again on sign-off's parasitics.
load_parasitics 2 0
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc ns {seconds} {
    if {![string is double -strict $seconds]} {
        fail "unparsed time $seconds"
    }
    return [format %.3f [expr {$seconds * 1e9}]]
}

proc ff {farads} {
    return [format %.2f [expr {$farads * 1e15}]]
}

# Worst path of one kind, or the worst between one start and end point
# The next search or report frees the path, so it must be read before then.
proc worst_path {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        fail "no $delay path found $args"
    }
    return [lindex $paths 0]
}

# Slack, launch (clock and clock-to-output), arrival, required time, start and end
proc path_figures {path} {
    set launch [get_property [lindex [get_property $path points] 0] arrival]
    return [list [ns [$path slack]] [ns [sta::time_ui_sta $launch]] [ns [$path data_arrival_time]] \
        [ns [$path data_required_time]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# Wire capacitance of every net, late and early
proc wire_totals {} {
    set late 0.0
    set early 0.0
    foreach net [get_nets *] {
        set late [expr {$late + [$net wire_capacitance [sta::cmd_scene] max]}]
        set early [expr {$early + [$net wire_capacitance [sta::cmd_scene] min]}]
    }
    return [list $late $early]
}

proc driven_net {pin} {
    if {![$pin is_driver]} {
        return {}
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} {
        set net [get_nets -quiet [get_full_name $pin]]
    }
    if {$net eq "NULL" || $net eq ""} {
        return {}
    }
    return $net
}

# Nets of a path by side: launch clock, data and capture clock
proc path_nets {path} {
    set launch {}
    set data {}
    set side launch
    set start [get_full_name [get_property $path startpoint]]
    foreach pin [lreverse [[$path path] pins]] {
        if {[get_full_name $pin] eq $start} {
            set side data
        }
        set net [driven_net $pin]
        if {$net ne ""} {
            lappend $side $net
        }
    }
    set capture {}
    set clock_path [$path target_clk_path]
    if {$clock_path ne "NULL"} {
        foreach pin [lreverse [$clock_path pins]] {
            set net [driven_net $pin]
            if {$net ne ""} {
                lappend capture $net
            }
        }
    }
    return [list launch $launch data $data capture $capture]
}

# Bound
set bound_wire [wire_totals]
set figures(bound,setup) [path_figures [worst_path max]]
set figures(bound,hold) [path_figures [worst_path min]]
foreach {kind delay} {setup max hold min} {
    set violators($kind) 0
    set total_negative($kind) 0.0
    foreach path [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1] {
        incr violators($kind)
        set total_negative($kind) [expr {$total_negative($kind) + [$path slack]}]
    }
    report_checks -path_delay $delay -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1 -format end
}
set net_caps {}
foreach {kind delay} {setup max hold min} {
    set path_nets($kind) [path_nets [worst_path $delay]]
    foreach {side nets} $path_nets($kind) {
        foreach net $nets {
            set name [get_full_name $net]
            if {[dict exists $net_caps $name]} continue
            set scene [sta::cmd_scene]
            dict set net_caps $name [list [$net pin_capacitance $scene max] \
                [$net wire_capacitance $scene max] [$net wire_capacitance $scene min]]
        }
    }
    report_checks -path_delay $delay -format full_clock_expanded -fields {cap slew} -digits 3
}

# Sign-off's parasitics
load_parasitics 1 1
set normal_wire [wire_totals]
set figures(normal,setup) [path_figures [worst_path max]]
set figures(normal,hold) [path_figures [worst_path min]]
foreach {kind delay} {setup max hold min} {
    report_checks -path_delay $delay -format full_clock_expanded -fields {cap slew} -digits 3
    lassign $figures(bound,$kind) slack launch arrival required start end
    set figures(normal_at_bound,$kind) [path_figures [worst_path $delay -from $start -to $end]]
    report_checks -path_delay $delay -from $start -to $end -format full_clock_expanded -fields {cap slew} -digits 3
}
set normal_caps {}
dict for {name caps} $net_caps {
    dict set normal_caps $name [[get_nets $name] wire_capacitance [sta::cmd_scene] max]
}

# One factor on every path
# With the same factor on both sides, the capture clock of a setup check is slowed too, which
# takes back part of the data path's delay. This shows how much of the bound comes from clock
# branches that are not shared.
load_parasitics 2 2
set figures(uniform,setup) [path_figures [worst_path max]]
load_parasitics 0 0
set figures(uniform,hold) [path_figures [worst_path min]]

# The factor must scale the coupling capacitance linearly and the SPEF must contain some. The sums
# over all nets differ by a few hundredths of a femtofarad when there is none.
lassign $bound_wire doubled grounded
set normal [lindex $normal_wire 0]
set coupling [expr {$normal - $grounded}]
if {$coupling < 1e-3 * $normal} {
    fail "$::env(SPEF) loads with no coupling capacitance ([ff $normal] fF of wire at factor 1, [ff $grounded] at 0)"
}
if {abs($doubled - $normal - $coupling) > 1e-3 * $normal} {
    fail "factor 2 adds [ff [expr {$doubled - $normal}]] fF of wire, not the [ff $coupling] fF of coupling"
}

set report [open $::env(OUT) w]
puts $report [format "%s %s wire_fF %s coupling_fF %s coupling_share %.3f" $mode $corner [ff $normal] [ff $coupling] \
    [expr {$coupling / $normal}]]
foreach kind {setup hold} {
    puts $report [format "%s %s %-5s bound_violators %d total_negative_ns %s" $mode $corner $kind $violators($kind) \
        [ns $total_negative($kind)]]
    foreach case {normal bound normal_at_bound uniform} {
        puts $report [format "%s %s %-5s %-15s slack_ns %s launch_ns %s arrival_ns %s required_ns %s from %s to %s" \
            $mode $corner $kind $case {*}$figures($case,$kind)]
    }
}

# Nets of the worst bound paths at factor 1: pins, grounded and coupling capacitance
foreach kind {setup hold} {
    foreach {side nets} $path_nets($kind) {
        foreach net $nets {
            set name [get_full_name $net]
            lassign [dict get $net_caps $name] pins late early
            set net_coupling [expr {($late - $early) / 2.0}]
            set total [expr {$pins + $early + $net_coupling}]
            if {abs($early + $net_coupling - [dict get $normal_caps $name]) > 1e-3 * $total} {
                fail "$name has [ff [dict get $normal_caps $name]] fF of wire at factor 1 against [ff [expr {$early + $net_coupling}]] from the bound"
            }
            puts $report [format "%s %s %-5s net %-7s total_fF %s coupling_fF %s share %.3f %s" $mode $corner $kind \
                $side [ff $total] [ff $net_coupling] [expr {$net_coupling / $total}] $name]
        }
    }
}
close $report
puts [exec cat $::env(OUT)]
