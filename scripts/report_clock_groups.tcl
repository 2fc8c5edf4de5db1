# clk arrival of the band registers by group and by part of their clock path

source flow/lib.tcl
source flow/backend/settings.tcl
source flow/views/corners.tcl
source scripts/clock_sinks.tcl
foreach name {CORNER OUT} {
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
set block [ord::get_db_block]

# Parasitics
# Without an extraction, a database that carries global route guides is estimated on them and any
# other on its placement.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} {
        fail "no extraction $spef"
    }
    set file [open $spef]
    set divider {}
    for {set count 0} {$count < 100 && [gets $file line] >= 0} {incr count} {
        if {[string match {\*DIVIDER*} $line]} {
            if {![regexp {^\*DIVIDER\s+(\S)\s*$} $line -> divider]} {
                fail "$spef: cannot parse '$line'"
            }
            break
        }
    }
    close $file
    if {$divider eq {}} {
        fail "$spef: no *DIVIDER line in its header"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    set parasitics $spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set guided 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            set guided 1
            break
        }
    }
    if {$guided} {
        estimate_parasitics -global_routing
        set parasitics "the global route estimate"
    } else {
        estimate_parasitics -placement
        set parasitics "the placement estimate"
    }
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::constraints_dir/func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Arrival at a clock path pin, read once
proc pin_arrival {pin_name} {
    global pin_times
    if {![info exists pin_times($pin_name)]} {
        set time [clk_arrival $pin_name]
        if {$time eq {}} {
            fail "clk does not reach $pin_name"
        }
        set pin_times($pin_name) $time
    }
    return $pin_times($pin_name)
}

# Cells from a register's clock pin up to its band root, leaf driver first, as {instance input output}
proc clock_path {register} {
    set path {}
    set iterm [$register findITerm CLK]
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "[[$iterm getInst] getName] has no clock net on the clock path of [$register getName]"
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            fail "nothing drives [$net getName] on the clock path of [$register getName]"
        }
        set inst [$driver getInst]
        if {[regexp {^clk_(north|south)_root$} [$inst getName]]} {
            return [list $inst $path]
        }
        set master [[$inst getMaster] getName]
        if {[string match $::clock_gate_pattern $master]} {
            set input CLK
        } elseif {[$inst findITerm A] ne "NULL"} {
            set input A
        } else {
            fail "the clock of [$register getName] reaches [$inst getName] ($master) without passing a band root"
        }
        lappend path [list $inst $input [[$driver getMTerm] getName]]
        if {[llength $path] > 40} {
            fail "the clock path of [$register getName] has over 40 cells below [$inst getName]"
        }
        set iterm [$inst findITerm $input]
    }
}

proc short_name {name} {
    return [string map {\\ {} u_core. {} .u_cell {}} $name]
}

proc inst_center_um {inst} {
    set box [$inst getBBox]
    return [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Registers and the parts of their arrivals
set middle [spine_middle $block]
set cache_gate_pattern {u_weight_store\.g_slot\[\d+\]\.g_tap\[\d+\]\.u_gate_cache}
set records {north {} south {}}
foreach inst [$block getInsts] {
    set sink [sink_group $inst $middle]
    if {![regexp {^band_(north|south)$} [lindex $sink 0] -> band]} continue
    set arrival [clk_arrival [lindex $sink 1]]
    if {$arrival eq {}} continue
    lassign [clock_path $inst] root path
    set root_name [$root getName]
    set trunk [pin_arrival $root_name/X]
    set gate {}
    set above 0
    set below 0
    foreach cell [lreverse $path] {
        lassign $cell cell_inst
        if {[string match $clock_gate_pattern [[$cell_inst getMaster] getName]]} {
            if {$gate eq {}} {
                set gate $cell
            }
        } elseif {$gate eq {}} {
            incr above
        } else {
            incr below
        }
    }
    set parts {upper 0.0 gate 0.0 subtree 0.0 leaf 0.0 wire 0.0}
    if {[llength $path]} {
        lassign [lindex $path 0] leaf_inst leaf_input leaf_output
        set leaf_in [pin_arrival [$leaf_inst getName]/$leaf_input]
        set leaf_out [pin_arrival [$leaf_inst getName]/$leaf_output]
        set leaf_master [[$leaf_inst getMaster] getName]
        dict set parts wire [expr {$arrival - $leaf_out}]
        if {$gate eq {}} {
            dict set parts upper [expr {$leaf_in - $trunk}]
            dict set parts leaf [expr {$leaf_out - $leaf_in}]
        } else {
            lassign $gate gate_inst
            set gate_in [pin_arrival [$gate_inst getName]/CLK]
            set gate_out [pin_arrival [$gate_inst getName]/GCLK]
            dict set parts upper [expr {$gate_in - $trunk}]
            dict set parts gate [expr {$gate_out - $gate_in}]
            if {$gate_inst ne $leaf_inst} {
                dict set parts subtree [expr {$leaf_in - $gate_out}]
                dict set parts leaf [expr {$leaf_out - $leaf_in}]
            }
        }
    } else {
        set leaf_master "band root"
        dict set parts wire [expr {$arrival - $trunk}]
    }

    # Groups of the register
    if {$gate eq {}} {
        set gating ungated
        set family ungated
        set gate_name ungated
        set depth [format "%d buffers" $above]
    } else {
        set gate_name [short_name [[lindex $gate 0] getName]]
        set clone [regexp {_clone_\d+$} $gate_name]
        set family [regsub -all {\[\d+\]} [regsub {_clone_\d+$} $gate_name {}] {[*]}]
        set gating [expr {[regexp $cache_gate_pattern $gate_name] ? "weight cache gate" : "gate"}]
        if {$clone} {
            append gating " clone"
        }
        set depth [format "%d + gate + %d" $above $below]
    }
    lassign [inst_center_um $inst] x y
    lassign [inst_center_um $root] root_x root_y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set bin [expr {int($distance / 250) * 250}]
    set slew [expr {[get_property [get_pins [lindex $sink 1]] slew_max] * 1.0}]
    dict lappend records $band [dict create name [short_name [$inst getName]] arrival $arrival root $root_name \
        trunk $trunk {*}$parts slew $slew gating $gating family $family gate_name $gate_name depth $depth \
        driver $leaf_master distance [format "%4d to %4d um" $bin [expr {$bin + 250}]]]
}

# Report
set out [open $::env(OUT) w]
proc say {line} {
    puts $::out $line
    puts $line
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# One line a group with the mean of each part, sorted by mean arrival or by name
proc group_table {title items key {order mean}} {
    set groups {}
    foreach item $items {
        dict lappend groups [dict get $item $key] $item
    }
    set rows {}
    dict for {name members} $groups {
        set times [lmap item $members {dict get $item arrival}]
        set row [list $name [llength $members] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
        foreach part {upper gate subtree leaf wire slew} {
            lappend row [mean [lmap item $members {dict get $item $part}]]
        }
        lappend rows $row
    }
    say ""
    say $title
    say [format "%-46s %9s %6s %6s %6s %6s %6s %7s %6s %6s %6s" group registers min mean max upper gate subtree leaf wire slew]
    set sorted [expr {$order eq "mean" ? [lsort -real -index 3 $rows] : [lsort -index 0 $rows]}]
    foreach row $sorted {
        say [format "%-46s %9d %6.3f %6.3f %6.3f %6.3f %6.3f %7.3f %6.3f %6.3f %6.3f" {*}$row]
    }
}

proc register_line {item} {
    return [format "  %6.3f %-58s %-38s %-14s %s" [dict get $item arrival] [dict get $item name] [dict get $item gate_name] \
        [dict get $item depth] [dict get $item driver]]
}

say "clk arrival by group in $odb at $corner on $parasitics, written by scripts/report_clock_groups.tcl"
say "Times are in ns. Each arrival is split into the trunk from the clk pad to the band root's output, the upper"
say "tree from there to the first clock gate (to the leaf driver where there is none), the gate, the subtree from"
say "the gate to the leaf driver, the leaf driver and the leaf wire. Slew is taken at the register's clock pin,"
say "and each group row gives the mean of every part."
foreach band {north south} {
    set items [dict get $records $band]
    if {![llength $items]} {
        fail "no clk register in band_$band"
    }
    set times [lmap item $items {dict get $item arrival}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set band_mean [mean $times]
    say ""
    say [format "%s %-13s sinks %5d mean_ns %.3f min_ns %.3f max_ns %.3f skew_ns %.3f" $corner band_$band \
        [llength $items] $band_mean $low $high [expr {$high - $low}]]
    set roots [lsort -unique [lmap item $items {dict get $item root}]]
    foreach root $roots {
        set members [lmap item $items {if {[dict get $item root] ne $root} continue; set item}]
        say [format "%s root %s: %d registers, trunk %.3f" $band $root [llength $members] [dict get [lindex $members 0] trunk]]
    }

    say ""
    say [format "%-10s %6s %6s %6s" part min mean max]
    foreach part {trunk upper gate subtree leaf wire slew} {
        set values [lmap item $items {dict get $item $part}]
        say [format "%-10s %6.3f %6.3f %6.3f" $part [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
    }

    # Insertion to the leaf drivers' inputs against the leaf stage below them
    set insertion [lmap item $items {expr {[dict get $item arrival] - [dict get $item leaf] - [dict get $item wire]}}]
    set stage [lmap item $items {expr {[dict get $item leaf] + [dict get $item wire]}}]
    set slews [lmap item $items {dict get $item slew}]
    set sorted [lsort -real -index 1 [lmap item $items {list $item [dict get $item arrival]}]]
    set first [lindex $sorted 0 0]
    set last [lindex $sorted end 0]
    set last_stage [expr {[dict get $last leaf] + [dict get $last wire]}]
    set first_stage [expr {[dict get $first leaf] + [dict get $first wire]}]
    say ""
    say [format "%s insertion to the leaf drivers' inputs %.3f to %.3f, span %.3f" $band \
        [tcl::mathfunc::min {*}$insertion] [tcl::mathfunc::max {*}$insertion] \
        [expr {[tcl::mathfunc::max {*}$insertion] - [tcl::mathfunc::min {*}$insertion]}]]
    say [format "%s leaf stage, driver and wire, %.3f to %.3f, span %.3f" $band \
        [tcl::mathfunc::min {*}$stage] [tcl::mathfunc::max {*}$stage] \
        [expr {[tcl::mathfunc::max {*}$stage] - [tcl::mathfunc::min {*}$stage]}]]
    say [format "%s leaf slew %.3f to %.3f" $band [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
    say [format "%s latest less earliest register %.3f: %.3f ahead of the leaf drivers, %.3f in the leaf stages" $band \
        [expr {$high - $low}] [expr {$high - $low - $last_stage + $first_stage}] [expr {$last_stage - $first_stage}]]

    set early [lmap item $items {if {[dict get $item arrival] >= $band_mean - 0.25} continue; set item}]
    set late [lmap item $items {if {[dict get $item arrival] <= $band_mean + 0.25} continue; set item}]
    say [format "%s beyond 0.25 of the mean %.3f: %d early, %d late" $band $band_mean [llength $early] [llength $late]]

    group_table "$band by gating" $items gating
    group_table "$band by depth below the root" $items depth
    group_table "$band by leaf driver" $items driver
    group_table "$band by distance from the root" $items distance name
    group_table "$band by gate family" $items family
    group_table "$band by gate or clone" $items gate_name
    if {[llength $early]} {
        group_table "$band early by over 0.25, by gate family" $early family
    }
    if {[llength $late]} {
        group_table "$band late by over 0.25, by gate family" $late family
    }

    say ""
    say "$band earliest registers"
    foreach entry [lrange $sorted 0 4] {
        say [register_line [lindex $entry 0]]
    }
    say "$band latest registers"
    foreach entry [lrange $sorted end-4 end] {
        say [register_line [lindex $entry 0]]
    }
}
close $out
