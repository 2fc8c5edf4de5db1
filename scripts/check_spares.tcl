# Spare cell groups of a placed or final database: reach, contents, ties and open outputs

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
        puts "FAIL $name $detail"
    }
}

# Kinds that every group holds, with the cell's name pattern and the least count
set required {
    flop {{^sg13g2_s?dfrbp_\d$} 2}
    nand {{^sg13g2_nand2_\d$} 1}
    nor {{^sg13g2_nor2_\d$} 1}
    inv {{^sg13g2_inv_\d+$} 2}
    mux {{^sg13g2_mux2_\d$} 1}
    aoi {{^sg13g2_a21oi_\d$} 1}
    oai {{^sg13g2_o21ai_\d$} 1}
    xor {{^sg13g2_xor2_\d$} 1}
    buf {{^sg13g2_buf_[2-8]$} 2}
}
set tie_masters {tielo sg13g2_tielo tiehi sg13g2_tiehi}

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
    if {[regexp {^spare_(\d+)_([a-z]+)_(\d+)$} [$inst getName] -> group kind]} {
        dict lappend groups $group [list $kind $inst]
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
set recorded [odb::dbIntProperty_find $block spare_cells]
check "spare count as recorded at placement" [expr {$recorded ne "NULL" && [$recorded getValue] == $spare_count}] \
    "$spare_count found, [expr {$recorded eq "NULL" ? "none" : [$recorded getValue]}] recorded"

# Clock source of a spare flop: the clock port, through buffers and inverters
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            set outside [[$driver findITerm pad] getNet]
            if {$outside eq "NULL"} {
                return {}
            }
            foreach port [$outside getBTerms] {
                return [$port getName]
            }
            return {}
        }
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# Groups
set centers {}
foreach group [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $group]
    set counts [dict create]
    set misses {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
        lassign $member kind inst
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        lassign [center $inst] x y
        incr sum_x $x
        incr sum_y $y
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend misses "$name [$inst getPlacementStatus]"
        }
        if {[dict exists $tie_masters $kind]} {
            if {$master ne [dict get $tie_masters $kind]} {
                lappend misses "$name is a $master"
            }
            if {![$inst isDoNotTouch]} {
                lappend misses "$name not dont_touch"
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
                if {$loads < 1 || $loads > $spare_tie_fanout} {
                    lappend misses "$name drives $loads pins"
                }
            }
            continue
        }
        if {[dict exists $required $kind] && [regexp [lindex [dict get $required $kind] 0] $master]} {
            dict incr counts $kind
        }
        set flop [regexp {^sg13g2_s?dfrbp_\d$} $master]
        if {$flop == [$inst isDoNotTouch]} {
            lappend misses "$name dont_touch [$inst isDoNotTouch]"
        }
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
                if {[clock_port $net] ne $spare_clock_port} {
                    lappend misses "$name/$pin not on the $spare_clock_port tree"
                }
                continue
            }
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [regexp "^spare_${group}_tie(lo|hi)_\\d+\$" [[$other getInst] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                lappend misses "$name/$pin on [$net getName], not on a tie of its group"
            }
        }
    }
    dict for {kind rule} $required {
        set least [lindex $rule 1]
        set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$count < $least} {
            lappend misses "$count $kind of $least"
        }
    }
    set n [llength $members]
    lappend centers [list [expr {$sum_x / $n}] [expr {$sum_y / $n}] $group]
    check "group $group at [format "%.1f %.1f" [dbu [expr {$sum_x / $n}]] [dbu [expr {$sum_y / $n}]]] um, $n cells" \
        [expr {![llength $misses]}] "[llength $misses] misses: [lrange $misses 0 4]"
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
