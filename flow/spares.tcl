# Spare cells for metal-only fixes, placed in free sites of the legal placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [um $site_width]
set row_step [um $row_height]

proc subtract_stretches {stretches cuts} {
    set result {}
    set cuts [lsort -integer -index 0 $cuts]
    foreach stretch $stretches {
        lassign $stretch low high
        foreach cut $cuts {
            lassign $cut a b
            if {$b <= $low || $a >= $high} continue
            if {$a > $low} {
                lappend result [list $low $a]
            }
            set low [expr {max($low, $b)}]
            if {$low >= $high} break
        }
        if {$low < $high} {
            lappend result [list $low $high]
        }
    }
    return $result
}

# Nearest point on a stretch of a row in the map {y {stretches}}, as {x y distance}
proc nearest_on_rows {rows x y} {
    global row_step
    set best {}
    dict for {row_y stretches} $rows {
        set dy [expr {abs($row_y + $row_step / 2 - $y)}]
        if {$best ne {} && $dy >= [lindex $best 2]} continue
        foreach stretch $stretches {
            lassign $stretch low high
            set px [expr {min(max($x, $low), $high)}]
            set distance [expr {abs($px - $x) + $dy}]
            if {$best eq {} || $distance < [lindex $best 2]} {
                set best [list $px [expr {$row_y + $row_step / 2}] $distance]
            }
        }
    }
    return $best
}

proc nearest_point {points x y} {
    set best {}
    foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Open rows: row stretches less macros, gaps and halos
set open_rows [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend open_rows [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set blocked [dict create]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach y [dict keys $open_rows] {
        if {$y < [$box yMax] && $y + $row_step > [$box yMin]} {
            dict lappend blocked $y [list [$box xMin] [$box xMax]]
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach y [dict keys $open_rows] {
        if {$y < [$box yMax] && $y + $row_step > [$box yMin]} {
            dict lappend blocked $y [list [$box xMin] [$box xMax]]
        }
    }
}
dict for {y cuts} $blocked {
    dict set open_rows $y [subtract_stretches [dict get $open_rows $y] $cuts]
}

# Grid plan
# A square grid of pitch P has every point within P of its nearest node, so the tiles are at most
# spare_reach less spare_margin on a side and each group's point is its tile's centre.
set pitch [expr {$spare_reach - $spare_margin}]
set columns [expr {int(ceil([dbu [$core dx]] / $pitch))}]
set grid_rows [expr {int(ceil([dbu [$core dy]] / $pitch))}]
set tile_x [expr {double([$core dx]) / $columns}]
set tile_y [expr {double([$core dy]) / $grid_rows}]
set points {}
set moved {}
for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {round([$core xMin] + ($i + 0.5) * $tile_x)}]
        set y [expr {round([$core yMin] + ($j + 0.5) * $tile_y)}]
        lassign [nearest_on_rows $open_rows $x $y] open_x open_y distance
        if {$distance <= $row_step} {
            lappend points [list $x $y]
        } else {
            lappend moved [list $open_x $open_y]
        }
    }
}

# Points moved off macros and halos, unless another point is near
set moved_count 0
foreach point $moved {
    lassign $point x y
    set near [nearest_point $points $x $y]
    if {$near ne {} && $near < [um [expr {$pitch / 2}]]} continue
    lappend points $point
    incr moved_count
}

# Added points
# Samples every fourth row and every 15 um of the open rows
set samples {}
set sample_y 0
foreach y [lsort -integer [dict keys $open_rows]] {
    if {[incr sample_y] % 4} continue
    foreach stretch [dict get $open_rows $y] {
        lassign $stretch low high
        for {set x $low} {$x < $high} {incr x [um 15]} {
            lappend samples [list $x [expr {$y + $row_step / 2}]]
        }
        lappend samples [list $high [expr {$y + $row_step / 2}]]
    }
}
set reach [um $pitch]
set nearest [lmap sample $samples {nearest_point $points {*}$sample}]
set added 0
while 1 {
    set worst {}
    set uncovered {}
    foreach sample $samples distance $nearest {
        if {$distance <= $reach} continue
        lappend uncovered $sample
        if {$worst eq {} || $distance > [lindex $worst 2]} {
            set worst [list {*}$sample $distance]
        }
    }
    if {$worst eq {}} break
    if {$added == 50} {
        fail "spares: [llength $uncovered] open row samples beyond $pitch um of a group after 50 added groups"
    }
    # Middle of the uncovered samples near the worst one
    lassign $worst worst_x worst_y
    set sum_x 0
    set sum_y 0
    set count 0
    foreach sample $uncovered {
        lassign $sample x y
        if {abs($x - $worst_x) + abs($y - $worst_y) <= $reach} {
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    lassign [nearest_on_rows $open_rows [expr {$sum_x / $count}] [expr {$sum_y / $count}]] new_x new_y
    lappend points [list $new_x $new_y]
    incr added
    set nearest [lmap sample $samples distance $nearest {
        expr {min($distance, abs([lindex $sample 0] - $new_x) + abs([lindex $sample 1] - $new_y))}
    }]
}
puts [format "spares: grid of %d x %d tiles of %.2f x %.2f um, %d points, %d moved off macros and halos, %d added" \
    $columns $grid_rows [dbu [expr {round($tile_x)}]] [dbu [expr {round($tile_y)}]] [llength $points] $moved_count $added]

# Free sites
# Open rows less every placed cell, and less the room after each address diode that the back end
# keeps for a repeater (seat_address_hold_cells)
set hold_room [[[ord::get_db] findMaster $address_hold_cell] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $open_rows [$box yMin]]} continue
    set high [$box xMax]
    if {[string match address_diode_* [$inst getName]]} {
        set high [expr {$high + $hold_room}]
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
        dict lappend taken $y [list [$box xMin] $high]
    }
}
set free [dict create]
dict for {y stretches} $open_rows {
    set cuts [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    dict set free $y [subtract_stretches $stretches $cuts]
}

# Free site for a cell nearest a point, within a window, as {y x cost}
proc nearest_free_site {x y width window} {
    global free row_step site core
    set best {}
    set origin [$core xMin]
    dict for {row_y stretches} $free {
        set dy [expr {abs($row_y + $row_step / 2 - $y)}]
        if {$dy > $window} continue
        foreach stretch $stretches {
            lassign $stretch low high
            if {$high < $x - $window || $low > $x + $window} continue
            set low [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
            set high [expr {$origin + (($high - $origin) / $site) * $site}]
            if {$high - $low < $width} continue
            set cell_x [expr {$x - $width / 2}]
            set cell_x [expr {$origin + round(double($cell_x - $origin) / $site) * $site}]
            set cell_x [expr {min(max($cell_x, $low), $high - $width)}]
            set cost [expr {abs($cell_x + $width / 2 - $x) + $dy}]
            if {$best eq {} || $cost < [lindex $best 2]} {
                set best [list $row_y $cell_x $cost]
            }
        }
    }
    return $best
}

proc take_site {y x width} {
    global free
    dict set free $y [subtract_stretches [dict get $free $y] [list [list $x [expr {$x + $width}]]]]
}

# Clock, reset and ties
# With their clock pins tied low the flops showed in check_setup as unclocked registers, which
# stops check_constrained, so they hang on the clk tree like any register, with D tied low. Each
# group's first flop is reset by the chip reset and its second by the core reset, as the
# registers around them are: the reset trees' buffers drive eight pins each, the kit's fanout
# limit, so a fix could not join a reset net by metal alone. The gates' inputs are tied high, so
# that a fix finds both constants in its group.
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
    fail "spares: no core net of the $spare_clock_port pad"
}
set reset_nets {}
foreach name $spare_reset_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "spares: no reset net $name"
    }
    lappend reset_nets $net
}

proc new_cell {name master_name} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        fail "spares: cannot create $name"
    }
    return $inst
}

# Ties of one level, spare_tie_fanout pins a tie
proc tie_inputs {group kind master_name pin net_name iterms} {
    global block spare_tie_fanout
    set ties {}
    for {set start 0} {$start < [llength $iterms]} {incr start $spare_tie_fanout} {
        set index [llength $ties]
        set tie [new_cell spare_${group}_${kind}_$index $master_name]
        set net [odb::dbNet_create $block spare_${group}_${net_name}_$index]
        [$tie findITerm $pin] connect $net
        foreach iterm [lrange $iterms $start [expr {$start + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
    }
    return $ties
}

# Groups
set spares {}
set group_lines {}
set worst_spread 0
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
    set group [llength $group_lines]
    lassign $point point_x point_y
    set cells {}
    set low_pins {}
    set high_pins {}
    foreach {kind master_name count} $spare_group {
        for {set n 0} {$n < $count} {incr n} {
            set inst [new_cell spare_${group}_${kind}_$n $master_name]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "RESET_B"} {
                    $iterm connect [lindex $reset_nets [expr {$n % [llength $reset_nets]}]]
                } elseif {[[$inst getMaster] isSequential]} {
                    lappend low_pins $iterm
                } else {
                    lappend high_pins $iterm
                }
            }
        }
    }
    lappend cells {*}[tie_inputs $group tielo sg13g2_tielo L_LO low $low_pins]
    lappend cells {*}[tie_inputs $group tiehi sg13g2_tiehi L_HI high $high_pins]

    # Placement, widest first
    set by_width [lsort -integer -decreasing -index 0 [lmap inst $cells {list [[$inst getMaster] getWidth] $inst}]]
    set sum_x 0
    set sum_y 0
    foreach item $by_width {
        lassign $item width inst
        set found {}
        for {set window [um 40]} {$window <= [um 160] && $found eq {}} {set window [expr {$window * 2}]} {
            set found [nearest_free_site $point_x $point_y $width $window]
        }
        if {$found eq {}} {
            fail "spares: no free site for [$inst getName] within 160 um of [dbu $point_x] [dbu $point_y]"
        }
        lassign $found y x
        take_site $y $x $width
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend spares $inst
        incr sum_x [expr {$x + $width / 2}]
        incr sum_y [expr {$y + $row_step / 2}]
    }
    set center_x [expr {$sum_x / [llength $cells]}]
    set center_y [expr {$sum_y / [llength $cells]}]
    set spread [expr {abs($center_x - $point_x) + abs($center_y - $point_y)}]
    set worst_spread [expr {max($worst_spread, $spread)}]
    lappend group_lines [format "group %d point %.1f %.1f centre %.1f %.1f cells %d" $group \
        [dbu $point_x] [dbu $point_y] [dbu $center_x] [dbu $center_y] [llength $cells]]
}

# Supplies and dont_touch
# global_connect skips dont_touch cells, so it runs first. The flops are left free, since the tree
# builder reconnects their clock pins and stops on a held cell (ODB-0370).
connect_supplies
foreach inst $spares {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
odb::dbIntProperty_create $block spare_cells [llength $spares]
odb::dbIntProperty_create $block spare_groups [llength $group_lines]

# Legality
# The spares take free sites only, so a legalization after them must move no other cell. It puts
# every cell back in its row's orientation, which undoes optimize_mirroring, so the orientations
# are restored after it.
set before [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
}
detailed_placement
set shifted 0
set flipped 0
dict for {name place} $before {
    set inst [$block findInst $name]
    lassign $place location orient
    if {[$inst getLocation] ne $location} {
        if {$shifted < 5} {
            puts "spares: legalization moved $name from $location to [$inst getLocation]"
        }
        incr shifted
    } elseif {[$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr flipped
    }
}
if {$shifted} {
    fail "spares: legalization moved $shifted cells"
}
puts "spares: legalization moved no cell, $flipped mirrored cells set back"
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp -line {^.*(violation|Error|ERROR).*$} $log line]} {
    fail "spares: placement is not legal: $line"
}
check_constrained 1

set report [open $build_dir/reports/3_spares.txt w]
puts $report [format "pitch_um %.2f %.2f" [dbu [expr {round($tile_x)}]] [dbu [expr {round($tile_y)}]]]
puts $report "groups [llength $group_lines]"
puts $report "cells [llength $spares]"
puts $report [format "worst_spread_um %.1f" [dbu $worst_spread]]
foreach line $group_lines {
    puts $report $line
}
close $report
puts [format "spares: %d groups, %d cells, worst group centre %.1f um from its point" \
    [llength $group_lines] [llength $spares] [dbu $worst_spread]]
