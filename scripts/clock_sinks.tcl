# clk sinks by group, for the clock reports

# Middle of the macro spine, which parts the two bands
proc spine_middle {block} {
    set low 1e12
    set high -1e12
    foreach inst [$block getInsts] {
        if {[string match $::spine_macro_pattern [[$inst getMaster] getName]]} {
            set low [expr {min($low, [[$inst getBBox] yMin])}]
            set high [expr {max($high, [[$inst getBBox] yMax])}]
        }
    }
    if {$high < $low} {
        fail "no spine macro"
    }
    return [expr {($low + $high) / 2}]
}

# Latest rising clk arrival at a pin in ns, empty where clk does not reach it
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

# Group and clock pin of a clk sink, empty for any other instance. The irq register, the tx
# registers and the macros are clocked apart from the bands on purpose. The spare flops do no
# work and hang on leaf buffers of their own, so they are counted apart too.
proc sink_group {inst spine_middle} {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        set group [expr {[string match $::spine_macro_pattern $master] ? "macros_spine" : "macros_angle"}]
        return [list $group "[$inst getName]/A_CLK"]
    }
    if {![regexp {^sg13g2_s?dfr} $master]} {
        return {}
    }
    if {$name in $::early_clock_registers} {
        set group irq
    } elseif {[regexp $::spare_cell_names $name]} {
        set group spares
    } elseif {[string match u_core.u_tx_serializer.tx_frame* $name] || [regexp {u_tx_serializer\.shift\[(7|15|23|31)\]} $name]} {
        set group tx_registers
    } else {
        set group [expr {[[$inst getBBox] yMin] > $spine_middle ? "band_north" : "band_south"}]
    }
    return [list $group "[$inst getName]/CLK"]
}
