# Connections of the clk tree of a stage, for its picture

source flow/backend/lib.tcl
foreach name {STAGE OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file exists $build_dir/$::env(STAGE)]} {
    fail "no database $build_dir/$::env(STAGE)"
}
load_stage $::env(STAGE)
set block [ord::get_db_block]
read_built_constraints
estimate_parasitics -placement

proc clean_name {name} {
    return [string map {\\ {}} $name]
}

proc microns {point} {
    return [format "%.1f %.1f" [dbu [lindex $point 0]] [dbu [lindex $point 1]]]
}

# Pads and macros are placed by their pin, the other cells by their centre
proc place_of {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
        set box [$iterm getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return [inst_center $inst]
}

# Latest rising arrival at a load pin over both corners, in ns
proc arrival_of {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1 || [catch {get_property $pin arrival_max_rise} time] || $time eq ""} {
        return -
    }
    return [format %.3f $time]
}

# Kind of a load, and the output that carries the clock on
# The tree builder's dummy loads are inverters with an open output, so they count as other sinks.
proc pass_on {inst pin} {
    set output [$inst findITerm $pin]
    if {[$output getNet] eq "NULL"} {
        return [list other NULL]
    }
    return [list buffer $output]
}

proc classify {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        if {$pin in {A_CLK A_BIST_CLK}} {
            return [list macro NULL]
        }
    } elseif {[[$inst getMaster] isPad]} {
        if {$pin eq "c2p"} {
            return [list other NULL]
        }
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
        if {$pin eq "CLK"} {
            return [list gate [$inst findITerm GCLK]]
        }
    } elseif {[regexp {^sg13g2_(s?dfr|dll)} $master]} {
        if {$pin in {CLK GATE GATE_N}} {
            return [list register NULL]
        }
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        if {$pin eq "A"} {
            return [pass_on $inst X]
        }
    } elseif {[regexp {^sg13g2_inv} $master]} {
        if {$pin eq "A"} {
            return [pass_on $inst Y]
        }
    } elseif {[regexp {^sg13g2_antenna} $master]} {
        # Antenna diodes beside the macros' clock pins, which the final layout has
        return [list other NULL]
    }
    fail "unknown clock load [clean_name [$inst getName]]/$pin ($master)"
}

# Walk from the pad
set pad [$block findInst u_pad_clk]
if {$pad eq "NULL" || [$pad findITerm p2c] eq "NULL" || [[$pad findITerm p2c] getNet] eq "NULL"} {
    fail "no clk pad u_pad_clk with a p2c net"
}
set wires {}
set sinks [dict create buffer 0 gate 0 register 0 macro 0 other 0]
set loads [dict create buffer 0 gate 0 register 0 macro 0 other 0]
set visited {}
set front [list [list [$pad findITerm p2c] 0]]
while {[llength $front]} {
    set next {}
    foreach item $front {
        lassign $item driver depth
        set net [$driver getNet]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        set net_name [clean_name [$net getName]]
        set from [microns [place_of $driver]]
        set driver_name [clean_name [[$driver getInst] getName]]
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} continue
            lassign [classify $iterm] kind output
            dict incr loads $kind
            set load_name [clean_name [[$iterm getInst] getName]]
            lappend wires [format "wire %d %s %s %s %s %s %s %s" [expr {$depth + 1}] $kind $from \
                [microns [place_of $iterm]] $net_name $driver_name $load_name [arrival_of $iterm]]
            if {$output eq "NULL"} {
                dict incr sinks $kind
            } else {
                lappend next [list $output [expr {$depth + 1}]]
            }
        }
    }
    set front $next
}
set sink_count [tcl::mathop::+ {*}[dict values $sinks]]
if {$sink_count == 0} {
    fail "no clock sink reached from u_pad_clk"
}

# Outline, macros and named cells
set out [open $::env(OUT) w]
set core [$block getCoreArea]
puts $out "core [microns [list [$core xMin] [$core yMin]]] [microns [list [$core xMax] [$core yMax]]]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out "macro [clean_name [$inst getName]] [microns [list [$box xMin] [$box yMin]]] [microns [list [$box xMax] [$box yMax]]]"
}
set trunk_patterns {clk_pad_buffer clk_split clk_north_root clk_south_root macro_clock_trunk_* macro_clock_leaf_* tx_clock_* early_clock_leaf_*}
foreach inst [$block getInsts] {
    set name [clean_name [$inst getName]]
    foreach pattern $trunk_patterns {
        if {[string match $pattern $name]} {
            puts $out "cell $name [microns [inst_center $inst]]"
            break
        }
    }
}

# Connections
# Each wire line gives the load's depth in cells from the pad, its kind, the driver and load
# positions in um, the net, the driver and load instances and the load's rising arrival in ns.
foreach line $wires {
    puts $out $line
}
close $out

puts "[llength $wires] clock connections, [dict size $visited] nets, $sink_count sinks"
foreach kind {register gate macro buffer other} {
    puts "$kind loads [dict get $loads $kind] sinks [dict get $sinks $kind]"
}
puts "wrote $::env(OUT)"
