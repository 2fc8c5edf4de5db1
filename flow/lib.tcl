# Procedures shared by the flow stages

source flow/settings/common.tcl
set build_dir $::env(BUILD_DIR)/dbf_chip
file mkdir $build_dir/reports
set_thread_count $thread_count

proc fail {message} {
    puts stderr "\[FAIL\] $message"
    exit 1
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc dbu {value} {
    return [ord::dbu_to_microns $value]
}

proc read_libraries {} {
    global lef_files lib_files
    foreach lef $lef_files {
        read_lef $lef
    }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $lib_files($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_stage {odb} {
    global build_dir
    read_libraries
    read_db $build_dir/$odb
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    puts "wrote $build_dir/$name.odb"
}

# SDC reader that fails on any warning, because a warning there is a name that matches nothing,
# except the expected ones of the settings
proc read_constraints {sdc} {
    utl::teeStringBegin
    set code [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$code} {
        fail "$sdc: $message"
    }
    foreach line [regexp -all -inline -nocase -line {^.*(?:warning|error).*$} $log] {
        set expected 0
        foreach pattern $::expected_sdc_warnings {
            if {[regexp $pattern $line]} {
                set expected 1
            }
        }
        if {!$expected} {
            fail "$sdc: $line"
        }
    }
}

# Every endpoint constrained, no unclocked register, no combinational loop.
# The port of a forwarded clock shows as an unconstrained endpoint; it is a clock source, not a data endpoint.
# Until the chains are stitched, the scan data and enable pins of the scan flops are open and show there too.
# An endpoint that no path reaches in a mode is not timed there, which is noted but passes.
proc check_constrained {{open_scan_pins 0}} {
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
    set log [utl::teeStringEnd]
    set problems 0
    set open_scan 0
    set dead {}
    set section ""
    foreach line [split $log "\n"] {
        if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
            set section unconstrained
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section eq "unconstrained"} {
            if {$name in $clock_sources} continue
            if {$open_scan_pins && [is_open_scan_pin $name]} {
                incr open_scan
                continue
            }
            if {[is_dead_endpoint $name]} {
                lappend dead $name
                continue
            }
            incr problems
        } elseif {[string trim $line] ne ""} {
            set section other
            incr problems
        }
    }
    if {$open_scan} {
        puts "$open_scan scan pins open until the chains are stitched"
    }
    if {[llength $dead]} {
        puts "[llength $dead] endpoints reached by no path in this mode, among them [lrange $dead 0 2]"
    }
    if {$problems} {
        fail "check_setup is not clean"
    }
}

# An endpoint that no path reaches, because case analysis stops every clock or input in its fan-in
proc is_dead_endpoint {name} {
    utl::redirectStringBegin
    report_checks -unconstrained -to [get_pins [string map {[ \\[ ] \\]} $name]]
    set log [utl::redirectStringEnd]
    return [regexp {No paths found} $log]
}

proc is_open_scan_pin {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1 || [get_nets -quiet -of_objects $pin] ni {"" NULL}} {
        return 0
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    return [expr {[string match sg13g2_sdf* $master] && [get_property $pin lib_pin_name] in {SCD SCE}}]
}

# Every supply pin of every instance on a supply net of its own kind
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        fail "$open supply pins are not on a supply net"
    }
}

# The pads' own supply pins join the nets of the pad ring before the pads are abutted.
proc connect_pad_supplies {} {
    add_global_connection -net VDD -pin_pattern {^vdd$} -power
    add_global_connection -net VSS -pin_pattern {^vss$} -ground
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
    global_connect
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    global_connect
    check_supply_pins
}

# Macros by master, in the order given by their wrapper names
proc find_macros {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp -- $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Slot of a weight macro, named u_wgt_K or u_wgt under a generate block g_slot[K]
proc weight_slot {inst} {
    set name [$inst getName]
    if {[regexp {u_wgt_(\d+)} $name -> slot] || [regexp {(\d+)\\?\]\.u_wgt\M} $name -> slot]} {
        return $slot
    }
    fail "no slot number in $name"
}

# Macros inside the core, on the manufacturing grid, apart from each other by at least the gap
proc check_macros {min_gap} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} {
            fail "$name is not placed and fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            fail "$name is off the manufacturing grid"
        }
    }
    set gap [um $min_gap]
    foreach a $macros {
        set box_a [$a getBBox]
        foreach b $macros {
            if {[$a getName] >= [$b getName]} continue
            set box_b [$b getBBox]
            set dx [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
            set dy [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
            if {$dx < $gap && $dy < $gap} {
                fail "[$a getName] and [$b getName] are closer than $min_gap um"
            }
        }
    }
    puts "[llength $macros] macros placed, fixed, inside the core and apart"
}
