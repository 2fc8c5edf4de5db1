# Hold buffers of a layout by the kind of path they delay

source flow/settings/common.tcl
source flow/backend/settings.tcl

proc fail {message} {
    puts stderr "\[FAIL\] $message"
    exit 1
}

foreach name {ODB OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach lib $lib_files(slow) {
    read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Clocks of every mode
# The mode pins are left free, as in the flow's hold repair, so that shift and BIST paths are traced too.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::constraints_dir/func.sdc
foreach port {test_mode scan_en bist_mode} {
    unset_case_analysis [get_ports $port]
}
set_propagated_clock [all_clocks]

# Spine
set bottoms {}
set tops {}
foreach inst [$block getInsts] {
    if {[string match $spine_macro_pattern [[$inst getMaster] getName]]} {
        lappend bottoms [[$inst getBBox] yMin]
        lappend tops [[$inst getBBox] yMax]
    }
}
if {![llength $bottoms]} {
    fail "no $spine_macro_pattern macro"
}
set spine_bottom [tcl::mathfunc::min {*}$bottoms]
set spine_top [tcl::mathfunc::max {*}$tops]

# Scan ports' pads
set scan_ports {scan_en}
foreach chain $scan_chains {
    lappend scan_ports [lindex $chain 2]
}
set scan_pads {}
foreach port $scan_ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            lappend scan_pads [[$iterm getInst] getName]
        }
    }
}

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

# Buffers, delay cells and inverters of any name pass a chain through to its real source and sinks
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]]
}

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    fail "[$inst getName] has no $direction pin"
}

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                return $other
            }
        }
    }
    fail "nothing drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Source and the first hold buffer met on the way back to it
proc trace_back {inst} {
    set first ""
    while {1} {
        if {[is_hold $inst]} {
            set first $inst
        }
        set driver [driver_of [pin_of $inst input]]
        set inst [$driver getInst]
        if {![is_hold $inst] && ![is_buffer $inst]} {
            return [list $driver $first]
        }
    }
}

# Sinks and hold buffers of a chain, forward from its first buffer
proc trace_forward {inst} {
    set sinks {}
    set buffers {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        if {[is_hold $inst]} {
            lappend buffers $inst
        }
        set net [[pin_of $inst output] getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            if {[is_hold $next] || [is_buffer $next]} {
                lappend pending $next
            } elseif {[[$next getMaster] getName] ne $::antenna_cell} {
                lappend sinks $load
            }
        }
    }
    return [list $sinks $buffers]
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_names {clocks} {
    return [lsort -unique [lmap clock $clocks {get_property $clock name}]]
}

proc cell_clocks {cells} {
    set clocks {}
    foreach pin [get_pins -quiet -of_objects $cells] {
        lappend clocks {*}[clock_names [get_property $pin clocks]]
    }
    return [lsort -unique $clocks]
}

# Clocks of the cell that captures at a sink (register, clock gate or macro), or of the registers it feeds
proc capture_clocks {sink} {
    set pin [sta_pin $sink]
    set clocks [cell_clocks [get_cells -of_objects $pin]]
    if {![llength $clocks]} {
        set endpoints [get_pins -quiet [get_fanout -from $pin -endpoints_only -flat]]
        set clocks [cell_clocks [get_cells -quiet -of_objects $endpoints]]
    }
    return $clocks
}

proc band {inst} {
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y > $::spine_top} {
        return north
    }
    if {$y < $::spine_bottom} {
        return south
    }
    return spine
}

proc is_pad_pin {iterm name} {
    return [expr {[[$iterm getMTerm] getName] eq $name && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]}]
}

proc classify {source sinks} {
    set source_inst [$source getInst]
    foreach sink $sinks {
        if {[string match $::scan_flop_pattern [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] in {SCD SCE}} {
            return scan
        }
    }
    if {[is_pad_pin $source p2c] && [$source_inst getName] in $::scan_pads} {
        return scan
    }

    if {[is_pad_pin $source p2c]} {
        return ports
    }
    foreach sink $sinks {
        if {[is_pad_pin $sink c2p]} {
            return ports
        }
    }

    if {[[$source_inst getMaster] isBlock]} {
        return macros
    }
    foreach sink $sinks {
        if {[[[$sink getInst] getMaster] isBlock]} {
            return macros
        }
    }

    set launch [clock_names [get_property [sta_pin $source] clock_domains]]
    foreach sink $sinks {
        if {[string match $::synchronizer_first_stage [[$sink getInst] getName]]} {
            return crossings
        }
        set capture [capture_clocks $sink]
        if {[llength $launch] && [llength $capture] && $capture ne $launch} {
            return crossings
        }
    }

    set source_band [band $source_inst]
    foreach sink $sinks {
        set sink_band [band [$sink getInst]]
        if {"$source_band $sink_band" in {"north south" "south north"}} {
            return band_to_band
        }
    }
    return within_band
}

# Chains
set classes {scan ports macros crossings band_to_band within_band}
foreach class $classes {
    set chains($class) 0
    set buffers($class) 0
    set area($class) 0.0
}
set hold_count 0
set counted 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr hold_count
    lassign [trace_back $inst] source first
    if {$first ne $inst} continue
    lassign [trace_forward $inst] sinks members
    if {![llength $sinks]} {
        fail "hold chain from [$inst getName] drives nothing"
    }
    set class [classify $source $sinks]
    incr chains($class)
    incr buffers($class) [llength $members]
    incr counted [llength $members]
    foreach member $members {
        set master [$member getMaster]
        set area($class) [expr {$area($class) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
if {$counted != $hold_count} {
    fail "$counted buffers in chains, $hold_count hold buffers in the layout"
}

# Table
set lines [list [format "%-14s %8s %7s %10s" class buffers chains area_um2]]
set total_chains 0
set total_area 0.0
foreach class $classes {
    lappend lines [format "%-14s %8d %7d %10.1f" $class $buffers($class) $chains($class) $area($class)]
    incr total_chains $chains($class)
    set total_area [expr {$total_area + $area($class)}]
}
lappend lines [format "%-14s %8d %7d %10.1f" total $counted $total_chains $total_area]
set spine_line [format "spine y %.1f to %.1f um" [ord::dbu_to_microns $spine_bottom] [ord::dbu_to_microns $spine_top]]
set report [open $::env(OUT) w]
foreach line [concat [list $spine_line] $lines] {
    puts $report $line
    puts $line
}
close $report

# Release bound on the count
if {[info exists ::env(MAX_BUFFERS)] && $counted > $::env(MAX_BUFFERS)} {
    fail "$counted hold buffers, more than $::env(MAX_BUFFERS)"
}
