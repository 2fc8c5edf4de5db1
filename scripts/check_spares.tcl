# Spare cell groups of a placed or final database: reach, contents, input levels and open outputs

source flow/lib.tcl
source flow/settings/place.tcl
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/3_detail.odb"}]
read_libraries
read_db $odb
puts "checking $odb"

set passed 0
set failed 0
proc check {name ok {detail ""}} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

set block [ord::get_db_block]
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc area {inst} {
    set master [$inst getMaster]
    return [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
}

# Spares and logic cells
# Logic cells are the standard cells less fill, taps, ties, antenna diodes and the spares.
set groups [dict create]
set spare_count 0
set spare_area 0.0
set spare_masters [dict create]
set logic {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^spare_(\d+)_[a-z]+_\d+$} [$inst getName] -> group]} {
        dict set groups $group [$inst getName] $inst
        incr spare_count
        set spare_area [expr {$spare_area + [area $inst]}]
        dict incr spare_masters [$master getName]
        continue
    }
    if {[$master isBlock] || [$master isPad] || ![$master isCore] || [$master isFiller]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER CORE_TIEHIGH CORE_TIELOW}} continue
    if {[regexp {^sg13g2_(tie|antenna|fill|decap)} [$master getName]]} continue
    lappend logic [list {*}[center $inst] $inst]
    set logic_area [expr {$logic_area + [area $inst]}]
}
check "spare groups found" [expr {[dict size $groups] > 0}] "no cell named spare_<group>_<kind>_<n>"
foreach {property found} [list spare_cells $spare_count spare_groups [dict size $groups]] {
    set recorded [odb::dbIntProperty_find $block $property]
    check "$property as recorded at placement" [expr {$recorded ne "NULL" && [$recorded getValue] == $found}] \
        "$found found, [expr {$recorded eq "NULL" ? "none" : [$recorded getValue]}] recorded"
}

# Planned cells of a group
set planned [dict create]
foreach {kind master_name count} $spare_group {
    for {set n 0} {$n < $count} {incr n} {
        dict set planned ${kind}_$n $master_name
    }
}
set tie_masters {tielo sg13g2_tielo tiehi sg13g2_tiehi}

# Clock and reset sources
set clock_net NULL
set port [$block findBTerm $spare_clock_port]
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [[[$iterm getInst] getMaster] isPad]} {
            set clock_net [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
}
if {$clock_net eq "NULL"} {
    fail "no core net of the $spare_clock_port pad"
}
set reset_nets {}
foreach name $spare_reset_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no reset net $name"
    }
    lappend reset_nets $net
}

# Once the tree is built the pad's net drives a buffer, and a spare flop left on that net is
# off the tree.
set clock_tree 0
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
        set clock_tree 1
    }
}
puts "$spare_clock_port pad net [$clock_net getName], [expr {$clock_tree ? "clock tree built" : "no clock tree"}]"

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Walk from a net up through buffers of the given cells to the goal net, as {buffers stop}, where
# stop is empty once the goal is reached and otherwise says where the walk ended
proc trace_back {net cells goal} {
    set buffers 0
    while {$net ne $goal} {
        set output [driver $net]
        if {$output eq "NULL"} {
            return [list $buffers "undriven [$net getName]"]
        }
        set inst [$output getInst]
        set master [[$inst getMaster] getName]
        if {![regexp $cells $master] || [regexp {^spare_} [$inst getName]] || [incr buffers] > 64} {
            return [list $buffers "[$inst getName] ($master)"]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list $buffers "[$inst getName] with its input open"]
        }
    }
    return [list $buffers {}]
}

# The repairs after the tree stage may put a delay cell on a reset branch, which keeps its level.
set clock_buffers {^sg13g2_buf_\d+$}
set reset_buffers {^sg13g2_(buf_\d+|dlygate4sd\d_1)$}

# Groups
set centers {}
foreach group [lsort -integer [dict keys $groups]] {
    set cells [dict get $groups $group]
    set misses {}
    dict for {key master_name} $planned {
        if {![dict exists $cells spare_${group}_$key]} {
            lappend misses "spare_${group}_$key missing"
        }
    }
    set ties {tielo 0 tiehi 0}
    set sum_x 0
    set sum_y 0
    dict for {name inst} $cells {
        regexp {^spare_\d+_([a-z]+)_(\d+)$} $name -> kind index
        set master [[$inst getMaster] getName]
        lassign [center $inst] x y
        incr sum_x $x
        incr sum_y $y
        if {[dict exists $tie_masters $kind]} {
            set expected [dict get $tie_masters $kind]
            dict incr ties $kind
        } elseif {[dict exists $planned ${kind}_$index]} {
            set expected [dict get $planned ${kind}_$index]
        } else {
            lappend misses "$name is not in spare_group"
            continue
        }
        if {$master ne $expected} {
            lappend misses "$name is a $master, not $expected"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend misses "$name [$inst getPlacementStatus]"
        }
        set flop [[$inst getMaster] isSequential]
        if {$flop == [$inst isDoNotTouch]} {
            lappend misses "$name dont_touch [$inst isDoNotTouch]"
        }

        # Tie loads
        if {[dict exists $tie_masters $kind]} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                set loads {}
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {$other ne $iterm} {
                            lappend loads $other
                        }
                    }
                    if {[llength [$net getBTerms]]} {
                        lappend misses "$name drives a port"
                    }
                }
                if {![llength $loads] || [llength $loads] > $spare_tie_fanout} {
                    lappend misses "$name drives [llength $loads] pins, not 1 to $spare_tie_fanout"
                }
                foreach load $loads {
                    set load_name [[$load getInst] getName]
                    if {![regexp "^spare_${group}_\[a-z\]+_\\d+\$" $load_name] || [regexp {_tie(lo|hi)_\d+$} $load_name]} {
                        lappend misses "$name drives $load_name/[[$load getMTerm] getName], outside group $group"
                    }
                }
            }
            continue
        }

        # Input levels and open outputs
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    lappend misses "$name/$pin drives [$net getName]"
                }
                continue
            }
            if {![$iterm isInputSignal]} continue
            if {$net eq "NULL"} {
                lappend misses "$name/$pin open"
                continue
            }
            if {$flop && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lassign [trace_back $net $clock_buffers $clock_net] buffers stop
                if {$stop ne ""} {
                    lappend misses "$name/$pin on [$net getName], not reached from the $spare_clock_port pad through buffers (stops at $stop)"
                } elseif {$clock_tree && !$buffers} {
                    lappend misses "$name/$pin on the $spare_clock_port pad's net, off the clock tree"
                }
                continue
            }
            if {$flop && $pin eq "RESET_B"} {
                set reset [lindex $reset_nets [expr {$index % [llength $reset_nets]}]]
                lassign [trace_back $net $reset_buffers $reset] buffers stop
                if {$stop ne ""} {
                    lappend misses "$name/$pin on [$net getName], not reached from [$reset getName] through buffers (stops at $stop)"
                }
                continue
            }
            set tie [expr {$flop ? "tielo" : "tiehi"}]
            set output [driver $net]
            if {$output eq "NULL" || ![regexp "^spare_${group}_${tie}_\\d+\$" [[$output getInst] getName]]
                || [[[$output getInst] getMaster] getName] ne [dict get $tie_masters $tie]} {
                lappend misses "$name/$pin on [$net getName], not on a $tie of group $group"
            }
        }
    }
    dict for {kind count} $ties {
        if {!$count} {
            lappend misses "no $kind"
        }
    }
    set n [dict size $cells]
    lappend centers [list [expr {$sum_x / $n}] [expr {$sum_y / $n}] $group]
    set detail [join [lrange $misses 0 4] "; "]
    if {[llength $misses] > 5} {
        append detail " and [expr {[llength $misses] - 5}] more"
    }
    check "group $group at [format "%.1f %.1f" [dbu [expr {$sum_x / $n}]] [dbu [expr {$sum_y / $n}]]] um, $n cells" \
        [expr {![llength $misses]}] $detail
}

# Reach
set worst 0
set worst_cell {}
set beyond 0
if {[llength $centers]} {
    foreach item $logic {
        lassign $item x y inst
        set best {}
        foreach point $centers {
            lassign $point px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq {} || $distance < $best} {
                set best $distance
            }
        }
        if {$best > [um $spare_reach]} {
            incr beyond
        }
        if {$best > $worst} {
            set worst $best
            set worst_cell "[$inst getName] ([[$inst getMaster] getName]) at [format "%.1f %.1f" [dbu $x] [dbu $y]] um"
        }
    }
}
check "every logic cell within $spare_reach um of a group" [expr {[llength $centers] && !$beyond}] \
    [expr {[llength $centers] ? "$beyond of [llength $logic] beyond" : "no group to measure from"}]

# Figures
puts [format "%d groups, %d spare cells, %.0f um2" [dict size $groups] $spare_count $spare_area]
foreach master [lsort [dict keys $spare_masters]] {
    puts [format "  %-18s %5d" $master [dict get $spare_masters $master]]
}
if {[llength $logic]} {
    puts [format "spares against %d logic cells of %.0f um2: %.2f%% of the count, %.2f%% of the area" \
        [llength $logic] $logic_area [expr {100.0 * $spare_count / [llength $logic]}] [expr {100.0 * $spare_area / $logic_area}]]
}
if {[llength $centers]} {
    puts [format "worst distance %.1f um, %s" [dbu $worst] $worst_cell]
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
