# Clock arrival by group of clk sinks on the final layout, at one corner on sign-off's parasitics
# (ODB names another database, such as a routed one with its own SPEF, for trials)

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
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::constraints_dir/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Spine
set spine_low 1e12
set spine_high -1e12
foreach inst [$block getInsts] {
    if {[string match $spine_macro_pattern [[$inst getMaster] getName]]} {
        set spine_low [expr {min($spine_low, [[$inst getBBox] yMin])}]
        set spine_high [expr {max($spine_high, [[$inst getBBox] yMax])}]
    }
}
if {$spine_high < $spine_low} {
    fail "no spine macro"
}
set spine_middle [expr {($spine_low + $spine_high) / 2}]

# Latest rising clk arrival at a pin
proc clk_arrival {pin_name} {
    set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
    set found {}
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        lassign $key clock key_corner
        if {$clock eq "clk"} {
            lappend found $time
        }
    }
    if {![llength $found]} {
        return {}
    }
    return [expr {[tcl::mathfunc::max {*}$found] * 1e9}]
}

# Groups
sta::worst_slack_cmd max
set groups {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        set pin "[$inst getName]/A_CLK"
        set group [expr {[string match $spine_macro_pattern $master] ? "macros_spine" : "macros_angle"}]
    } elseif {[regexp {^sg13g2_s?dfr} $master]} {
        set pin "[$inst getName]/CLK"
        if {$name in $early_clock_registers} {
            set group irq
        } elseif {[string match u_core.u_tx_serializer.tx_frame* $name] || [regexp {u_tx_serializer\.shift\[(7|15|23|31)\]} $name]} {
            set group tx_registers
        } else {
            set group [expr {[[$inst getBBox] yMin] > $spine_middle ? "band_north" : "band_south"}]
        }
    } else {
        continue
    }
    set time [clk_arrival $pin]
    if {$time eq {}} continue
    dict lappend groups $group $time
}
set out [open $::env(OUT) w]
set means {}
foreach group {band_north band_south macros_spine macros_angle tx_registers irq} {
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
