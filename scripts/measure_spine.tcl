# Nets across the SRAM spine: classes, lengths, crossing places and channel tracks

proc fail {message} {
    puts stderr "\[FAIL\] $message"
    exit 1
}

foreach name {SPINE_ODB SPINE_REPORT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set macro_pattern RM_IHPSG13_1P_1024x32*
if {[info exists ::env(SPINE_MACRO)]} {
    set macro_pattern $::env(SPINE_MACRO)
}
set top_classes 25
set top_nets 10

set start [clock milliseconds]
set_thread_count 2
read_db $::env(SPINE_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $::env(SPINE_ODB)"
}
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set report [open $::env(SPINE_REPORT) w]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc out {line} {
    global report
    puts $report $line
    puts $line
}

proc table_rule {widths} {
    set parts {}
    foreach width $widths {
        lappend parts [string repeat - $width]
    }
    out [join $parts "  "]
}

proc table_row {widths alignments values} {
    set parts {}
    foreach width $widths alignment $alignments value $values {
        lappend parts [format "%${alignment}${width}s" $value]
    }
    out [string trimright [join $parts "  "]]
}

# Columns widen to fit, and a column with any text in it is aligned left
proc table {title widths header rows} {
    while {[llength $widths] < [llength $header]} {
        lappend widths 0
    }
    set alignments [lmap width $widths {string cat ""}]
    foreach row [concat [list $header] $rows] {
        set column 0
        foreach value $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $value])}]
            if {$row ne $header && ![regexp {^([-+]?[0-9.]+%?|-)$} $value]} {
                lset alignments $column -
            }
            incr column
        }
    }
    out ""
    out $title
    out ""
    table_rule $widths
    table_row $widths $alignments $header
    table_rule $widths
    foreach row $rows {
        table_row $widths $alignments $row
    }
    table_rule $widths
}

proc display_name {name} {
    return [string map {\\ ""} $name]
}

# Spine rows
# Macros whose boxes overlap in y form one row, so a row split by a crossing channel stays one row.
set macros {}
foreach inst [$block getInsts] {
    if {[string match $macro_pattern [[$inst getMaster] getName]] && [$inst isPlaced]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    fail "no placed $macro_pattern macro"
}
set rows {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros] {
    set box [$inst getBBox]
    set last [expr {[llength $rows] - 1}]
    if {$last >= 0 && [$box yMin] < [lindex $rows $last 1]} {
        lassign [lindex $rows $last] y_low y_high members
        lappend members $inst
        lset rows $last [list $y_low [expr {max($y_high, [$box yMax])}] $members]
    } else {
        lappend rows [list [$box yMin] [$box yMax] [list $inst]]
    }
}
set spine_bottom [lindex $rows 0 0]
set spine_top [lindex $rows end 1]

# Zones of each row: end channels, gaps, macros
set zones {}
set row_index 0
foreach row $rows {
    incr row_index
    lassign $row y_low y_high members
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
    set left [$core xMin]
    set gap_index 0
    foreach inst $members {
        set box [$inst getBBox]
        if {$inst eq [lindex $members 0]} {
            lappend zones [list $row_index "west of core" west-of-core [$die xMin] $left $y_low $y_high 1 0]
            lappend zones [list $row_index "west end" west $left [$box xMin] $y_low $y_high 1 0]
        } elseif {[$box xMin] > $left} {
            incr gap_index
            lappend zones [list $row_index "gap $gap_index" gap $left [$box xMin] $y_low $y_high 0 0]
        }
        lappend zones [list $row_index [display_name [$inst getName]] macro [$box xMin] [$box xMax] $y_low $y_high 0 0]
        set left [$box xMax]
    }
    lappend zones [list $row_index "east end" east $left [$core xMax] $y_low $y_high 0 1]
    lappend zones [list $row_index "east of core" east-of-core [$core xMax] [$die xMax] $y_low $y_high 0 1]
}

proc zone_of {row_index x} {
    global zones
    foreach zone $zones {
        lassign $zone row name kind left right
        if {$row == $row_index && $x >= $left && $x <= $right} {
            return $zone
        }
    }
    return {}
}

out "Spine of $macro_pattern macros in [file tail $::env(SPINE_ODB)]"
out ""
out [format "core %.2f x %.2f um, spine from y %.2f to %.2f um, %d macros in %d rows" \
    [um [expr {[$core xMax] - [$core xMin]}]] [um [expr {[$core yMax] - [$core yMin]}]] \
    [um $spine_bottom] [um $spine_top] [llength $macros] [llength $rows]]
set row_lines {}
set row_index 0
foreach row $rows {
    incr row_index
    lassign $row y_low y_high members
    set orients [lsort -unique [lmap inst $members {$inst getOrient}]]
    lappend row_lines [list $row_index [format %.2f [um $y_low]] [format %.2f [um $y_high]] [llength $members] [join $orients ,]]
}
table "Rows" {4 10 10 7 7} {row y_low y_high macros orient} $row_lines

# Blocking shapes per layer: supply wires and routing obstructions
array set blockages {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            lappend blockages([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL"} continue
    lappend blockages([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Tracks of a layer inside [low, high] across its direction, clear of the blocking shapes that
# overlap [span_low, span_high] along it. A side that is a macro edge keeps the layer's spacing.
proc count_tracks {layer_name low high keep_low keep_high span_low span_high} {
    global block tech blockages
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "no track grid on $layer_name"
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set half [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing]
    set first [expr {$low + $keep_low * ($half + $spacing)}]
    set last [expr {$high - $keep_high * ($half + $spacing)}]
    set positions {}
    if {$vertical} {
        set patterns [$grid getNumGridPatternsX]
    } else {
        set patterns [$grid getNumGridPatternsY]
    }
    for {set index 0} {$index < $patterns} {incr index} {
        if {$vertical} {
            lassign [$grid getGridPatternX $index] origin count step
        } else {
            lassign [$grid getGridPatternY $index] origin count step
        }
        set start [expr {max(0, int(ceil(double($first - $origin) / $step)))}]
        for {set track $start} {$track < $count} {incr track} {
            set position [expr {$origin + $track * $step}]
            if {$position > $last} break
            lappend positions $position
        }
    }
    set positions [lsort -integer -unique $positions]
    set total [llength $positions]
    array set blocked {}
    if {[info exists blockages($layer_name)]} {
        foreach box $blockages($layer_name) {
            lassign $box x_low y_low x_high y_high
            if {$vertical} {
                lassign [list $x_low $x_high $y_low $y_high] across_low across_high along_low along_high
            } else {
                lassign [list $y_low $y_high $x_low $x_high] across_low across_high along_low along_high
            }
            if {$along_high <= $span_low || $along_low >= $span_high} continue
            if {$across_high + $half + $spacing <= $first || $across_low - $half - $spacing >= $last} continue
            foreach position $positions {
                if {$position + $half + $spacing > $across_low && $position - $half - $spacing < $across_high} {
                    set blocked($position) 1
                }
            }
        }
    }
    return [list $total [array size blocked]]
}

# Wire geometry of a net: routed length and vertical segments {x y_low y_high layer}
set decoder [odb::dbWireDecoder]
proc wire_segments {net} {
    global decoder
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {0 {}}
    }
    $decoder begin $wire
    set length 0
    set vertical {}
    set previous {}
    while {1} {
        set operation [$decoder next]
        if {$operation == $odb::dbWireDecoder_END_DECODE} break
        switch -- $operation \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set previous {}
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous] == 2} {
                    lassign $previous x0 y0
                    lassign $point x1 y1
                    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
                    if {$x0 == $x1 && $y0 != $y1} {
                        lappend vertical [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}] [[$decoder getLayer] getName]]
                    }
                }
                set previous $point
            }
    }
    return [list $length $vertical]
}

# Guide length of a net: collinear guides on one layer are merged, and each run counts from the
# centre of its first global-routing cell to the centre of its last. Vertical guides are returned too.
proc guide_segments {net} {
    array set runs {}
    set vertical {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [$guide getLayer]
        if {[$layer getDirection] eq "VERTICAL"} {
            set key [list [$layer getName] [$box xMin] [$box xMax]]
            lappend runs($key) [list [$box yMin] [$box yMax]]
            lappend vertical [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$layer getName]]
        } else {
            set key [list [$layer getName] [$box yMin] [$box yMax]]
            lappend runs($key) [list [$box xMin] [$box xMax]]
        }
    }
    set length 0
    foreach key [array names runs] {
        set width [expr {[lindex $key 2] - [lindex $key 1]}]
        set low {}
        foreach interval [lsort -integer -index 0 $runs($key)] {
            lassign $interval from to
            if {$low eq ""} {
                lassign $interval low high
            } elseif {$from <= $high} {
                set high [expr {max($high, $to)}]
            } else {
                set length [expr {$length + max(0, $high - $low - $width)}]
                lassign $interval low high
            }
        }
        set length [expr {$length + max(0, $high - $low - $width)}]
    }
    return [list $length $vertical]
}

# Vertical wires of every net across the middle of each row
# Routed wires are used where the database has them, otherwise global-route guides, which count
# once per net, layer and routing cell.
set has_wires 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set has_wires 1
        break
    }
}
array set used {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {$has_wires} {
        set segments [lindex [wire_segments $net] 1]
    } else {
        set segments [lsort -unique [lindex [guide_segments $net] 1]]
    }
    set row_index 0
    foreach row $rows {
        incr row_index
        lassign $row y_low y_high
        set middle [expr {($y_low + $y_high) / 2}]
        foreach segment $segments {
            lassign $segment x from to layer_name
            if {$from >= $middle || $to <= $middle} continue
            set zone [zone_of $row_index $x]
            if {$zone ne ""} {
                incr used([lindex $zone 1],$row_index,$layer_name)
            }
        }
    }
}

# Vertical tracks in end channels and gaps
set vertical_layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
    if {[[$tech findLayer $name] getDirection] eq "VERTICAL"} {
        lappend vertical_layers $name
    }
}
set track_lines {}
foreach zone $zones {
    lassign $zone row name kind left right y_low y_high at_west at_east
    if {$kind ni {west gap east}} continue
    set line [list $row $name [format %.2f [um $left]] [format %.2f [um [expr {$right - $left}]]]]
    set sum 0
    set sum_used 0
    foreach layer_name $vertical_layers {
        lassign [count_tracks $layer_name $left $right [expr {!$at_west}] [expr {!$at_east}] $y_low $y_high] total blocked
        set count [expr {[info exists used($name,$row,$layer_name)] ? $used($name,$row,$layer_name) : 0}]
        lappend line [expr {$total - $blocked}] $count
        incr sum [expr {$total - $blocked}]
        incr sum_used $count
    }
    lappend line $sum $sum_used [format %.0f%% [expr {100.0 * $sum_used / max($sum, 1)}]]
    lappend track_lines $line
}
set header {row zone x_um width_um}
foreach layer_name $vertical_layers {
    lappend header $layer_name used
}
lappend header total used share
table "Vertical tracks through the spine and [expr {$has_wires ? {routed wires} : {guides}}] across each row's middle, all nets" \
    {4 8 8 8} $header $track_lines
out "Tracks are free of supply wires, and a macro side keeps the layer's spacing."

# Metal5 over the macros
set lines {}
set sums {0 0}
foreach zone $zones {
    lassign $zone row name kind left right y_low y_high
    if {$kind ne "macro"} continue
    lassign [count_tracks Metal5 $y_low $y_high 0 0 $left $right] total blocked
    set free [expr {$total - $blocked}]
    lappend lines [list $row $name $total $blocked $free [format %.0f%% [expr {100.0 * $free / max($total, 1)}]]]
    set sums [list [expr {[lindex $sums 0] + $total}] [expr {[lindex $sums 1] + $free}]]
}
lassign $sums total free
lappend lines [list "" "all macros" $total [expr {$total - $free}] $free [format %.0f%% [expr {100.0 * $free / max($total, 1)}]]]
table "Metal5 tracks over each macro (Metal5 is horizontal, so it carries no north-south crossing)" \
    {4 48 7 8 6 6} {row macro tracks straps free share} $lines

# Classes
# Synthesis left the glue logic without hierarchical names, and the flow's buffers have none
# either, so such cells are looked through (up to six levels) to the registers, macros and pads
# behind them. The bus name is taken through buffers only.
set look_through_levels 6

proc hierarchy_of {inst} {
    if {[[$inst getMaster] isPad]} {
        return (pads)
    }
    set parts [lrange [split [display_name [$inst getName]] .] 0 end-1]
    if {[llength $parts] == 0} {
        return ""
    }
    regsub -all {\[[0-9]+\]} [join [lrange $parts 0 1] .] {[*]} path
    return $path
}

proc signal_iterms {inst io_type} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[$mterm getIoType] eq $io_type} {
            lappend found $iterm
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    return NULL
}

array set buffer_master {}
proc is_buffer {inst} {
    global buffer_master
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists buffer_master($name)]} {
        set buffer_master($name) [expr {![$master isBlock] && ![$master isPad] &&
            [llength [signal_iterms $inst INPUT]] == 1 && [llength [signal_iterms $inst OUTPUT]] == 1 &&
            [llength [$inst getITerms]] <= 4}]
    }
    return $buffer_master($name)
}

proc source_blocks {net} {
    global look_through_levels
    set pending [list $net 0]
    set seen [dict create]
    set found [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net level]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]]} {
                dict set found (ports) 1
            }
            continue
        }
        set inst [$driver getInst]
        set name [hierarchy_of $inst]
        if {$name ne ""} {
            dict set found $name 1
        } elseif {$level < $look_through_levels} {
            foreach input [signal_iterms $inst INPUT] {
                if {[$input getNet] ne "NULL"} {
                    lappend pending [$input getNet] [expr {$level + 1}]
                }
            }
        }
    }
    return [lsort [dict keys $found]]
}

proc sink_blocks {net} {
    global look_through_levels
    set pending [list $net 0]
    set seen [dict create]
    set found [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net level]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {OUTPUT INOUT}} {
                dict set found (ports) 1
            }
        }
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set outputs [signal_iterms $inst OUTPUT]
            set name [hierarchy_of $inst]
            if {$name ne ""} {
                dict set found $name 1
            } elseif {[llength $outputs] && $level < $look_through_levels} {
                foreach output $outputs {
                    if {[$output getNet] ne "NULL"} {
                        lappend pending [$output getNet] [expr {$level + 1}]
                    }
                }
            }
        }
    }
    return [lsort [dict keys $found]]
}

proc block_list {names} {
    if {[llength $names] == 0} {
        return (glue)
    }
    if {[llength $names] > 3} {
        return "[llength $names] blocks"
    }
    return [join $names ", "]
}

proc bus_name {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set input [lindex [signal_iterms [$driver getInst] INPUT] 0]
        if {[$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    set name [display_name [$net getName]]
    if {[regexp {^(_[0-9]+_|[a-z_]+[0-9]+)$} $name]} {
        return (unnamed)
    }
    regsub -all {\[[0-9]+\]} $name {} name
    return $name
}

proc is_reset {net} {
    if {[regexp -nocase {(^|[^a-z])(rst|reset)} [display_name [$net getName]]]} {
        return 1
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} {
            return 0
        }
        incr sinks
    }
    return [expr {$sinks > 0}]
}

proc is_clock {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

# Crossing nets
# A pin is north when its box reaches the spine's top edge and south when it reaches the bottom
# edge, so macro pins on those edges count by their own place.
# A net from a band to a core pin between the spine's edges (a buffer in an end channel, say) is
# counted apart, because a buffer there splits one crossing into two such nets.
set spine_macros [dict create]
foreach inst $macros {
    dict set spine_macros $inst 1
}
set signal_nets 0
set crossing {}
set channel_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net isSpecial]} continue
    incr signal_nets
    set north 0
    set south 0
    set inside 0
    set points {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] $y]
        if {[$box yMax] >= $spine_top} {
            set north 1
        } elseif {[$box yMin] <= $spine_bottom} {
            set south 1
        } elseif {![dict exists $spine_macros [$iterm getInst]] && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]} {
            set inside 1
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        if {[$box xMax] <= [$box xMin]} continue
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$box yMax] >= $spine_top} {set north 1}
        if {[$box yMin] <= $spine_bottom} {set south 1}
    }
    if {!($north && $south) && !($inside && ($north || $south))} continue
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$north && $south} {
        lappend crossing [list $net $hpwl]
    } else {
        lappend channel_nets [list $net $hpwl [expr {$north ? "north" : "south"}]]
    }
}
if {[llength $crossing] == 0} {
    fail "no net crosses the spine"
}

# Lengths, classes and crossing places
proc add_figures {array_name key hpwl routed guided} {
    upvar #0 $array_name figures
    if {![info exists figures($key)]} {
        set figures($key) {0 0 0 0}
    }
    lassign $figures($key) count hpwl_sum routed_sum guided_sum
    set figures($key) [list [incr count] [expr {$hpwl_sum + $hpwl}] [expr {$routed_sum + $routed}] [expr {$guided_sum + $guided}]]
}

set routed_nets 0
set guided_nets 0
array set class_figures {}
array set bus_figures {}
array set zone_nets {}
array set place_nets {}
set net_lines {}
foreach item $crossing {
    lassign $item net hpwl
    lassign [wire_segments $net] routed wire_vertical
    lassign [guide_segments $net] guided guide_vertical
    if {$routed > 0} {incr routed_nets}
    if {$guided > 0} {incr guided_nets}

    set bus [bus_name $net]
    if {[is_clock $net]} {
        set class clock
    } elseif {[is_reset $net] || [regexp -nocase {(^|[^a-z])(rst|reset)} $bus]} {
        set class reset
    } else {
        set class "[block_list [source_blocks $net]] -> [block_list [sink_blocks $net]]"
    }
    add_figures class_figures $class $hpwl $routed $guided
    add_figures bus_figures $bus $hpwl $routed $guided

    if {[llength $wire_vertical]} {
        set segments $wire_vertical
    } else {
        set segments $guide_vertical
    }
    set kinds {}
    set row_index 0
    foreach row $rows {
        incr row_index
        lassign $row y_low y_high
        array unset overlap
        foreach segment $segments {
            lassign $segment x from to
            if {$to <= $y_low || $from >= $y_high} continue
            set zone [zone_of $row_index $x]
            if {$zone eq ""} {
                set key [list $row_index outside outside]
            } else {
                set key [list $row_index [lindex $zone 1] [lindex $zone 2]]
            }
            set length [expr {min($to, $y_high) - max($from, $y_low)}]
            if {[info exists overlap($key)]} {
                set overlap($key) [expr {$overlap($key) + $length}]
            } else {
                set overlap($key) $length
            }
        }
        foreach key [array names overlap] {
            if {$overlap($key) < ($y_high - $y_low) / 2} continue
            set zone_nets([lrange $key 0 1],[$net getName]) 1
            if {[lindex $key 2] ni $kinds} {
                lappend kinds [lindex $key 2]
            }
        }
    }
    set place {}
    foreach kind {west east gap macro west-of-core east-of-core outside} {
        if {$kind in $kinds} {
            lappend place $kind
        }
    }
    set place [join $place +]
    if {$place eq ""} {
        set place none
    }
    incr place_nets($place)
    lappend net_lines [list [display_name [$net getName]] $class $hpwl $routed $guided $place]
}

# Class tables
proc figure_rows {array_name limit} {
    upvar 1 $array_name figures
    set keys [lsort -command [list apply {{figures a b} {
        set difference [expr {[lindex [dict get $figures $b] 0] - [lindex [dict get $figures $a] 0]}]
        if {$difference == 0} {
            return [string compare $a $b]
        }
        return $difference
    }} [array get figures]] [array names figures]]
    set lines {}
    set rest {0 0 0 0 0}
    set index 0
    foreach key $keys {
        lassign $figures($key) count hpwl routed guided
        if {$index < $limit} {
            lappend lines [figure_line $key $count $hpwl $routed $guided]
        } else {
            lassign $rest classes rest_count rest_hpwl rest_routed rest_guided
            set rest [list [incr classes] [expr {$rest_count + $count}] [expr {$rest_hpwl + $hpwl}] \
                [expr {$rest_routed + $routed}] [expr {$rest_guided + $guided}]]
        }
        incr index
    }
    lassign $rest classes count hpwl routed guided
    if {$classes} {
        lappend lines [figure_line "($classes other classes)" $count $hpwl $routed $guided]
    }
    return $lines
}

proc figure_line {name count hpwl routed guided} {
    set line [list $name $count [format %.0f [um $hpwl]] [format %.0f [um [expr {$hpwl / $count}]]]]
    foreach length [list $routed $guided] {
        if {$length > 0} {
            lappend line [format %.0f [um $length]] [format %.0f [um [expr {$length / $count}]]] \
                [format %.2f [expr {double($length) / max($hpwl, 1)}]]
        } else {
            lappend line - - -
        }
    }
    return $line
}

set total {0 0 0 0}
foreach key [array names class_figures] {
    set total [lmap sum $total value $class_figures($key) {expr {$sum + $value}}]
}
lassign $total total_count total_hpwl total_routed total_guided
set widths {58 6 9 7 9 7 6 9 7 6}
set header {class nets hpwl_um mean route_um mean ratio guide_um mean ratio}
set lines [figure_rows class_figures $top_classes]
lappend lines [figure_line "all crossing nets" $total_count $total_hpwl $total_routed $total_guided]
table "Crossing nets by class (driver -> sinks, through buffers; top $top_classes by count)" $widths $header $lines
set lines [figure_rows bus_figures $top_classes]
lappend lines [figure_line "all crossing nets" $total_count $total_hpwl $total_routed $total_guided]
table "Crossing nets by bus name at the driver (top $top_classes by count)" $widths $header $lines

# Longest crossing nets
set lines {}
set sort_column [expr {$routed_nets ? 3 : 4}]
foreach line [lrange [lsort -integer -decreasing -index $sort_column $net_lines] 0 [expr {$top_nets - 1}]] {
    lassign $line name class net_hpwl net_routed net_guided place
    set line [list $name [format %.0f [um $net_hpwl]]]
    foreach length [list $net_routed $net_guided] {
        lappend line [expr {$length > 0 ? [format %.0f [um $length]] : "-"}]
    }
    lappend lines [concat $line [list $place]]
}
table "Longest crossing nets by [expr {$routed_nets ? {routed} : {guide}}] length" {56 8 9 9 10} {net hpwl_um route_um guide_um crosses} $lines

# Crossing places
if {$routed_nets} {
    set source "routed vertical segments"
} elseif {$guided_nets} {
    set source "vertical global-route guides"
} else {
    set source "nothing (no wires and no guides)"
}
array set zone_count {}
foreach key [array names zone_nets] {
    incr zone_count([lindex [split $key ,] 0])
}
set lines {}
foreach zone $zones {
    lassign $zone row name kind left right
    set key [list $row $name]
    if {[info exists zone_count($key)]} {
        lappend lines [list $row $name $kind [format %.2f [um $left]] [format %.2f [um [expr {$right - $left}]]] $zone_count($key)]
    }
}
foreach key [array names zone_count] {
    if {[lindex $key 1] eq "outside"} {
        lappend lines [list [lindex $key 0] outside outside - - $zone_count($key)]
    }
}
table "Crossing nets with vertical runs over half a row's height in each zone (from $source)" \
    {4 48 7 9 9 6} {row zone kind x_um width_um nets} $lines
set lines {}
foreach place [lsort [array names place_nets]] {
    lappend lines [list $place $place_nets($place) [format %.1f%% [expr {100.0 * $place_nets($place) / [llength $crossing]}]]]
}
table "Where each crossing net passes the spine (all rows together)" {24 6 7} {place nets share} $lines

# Summary
out ""
out "Summary"
out ""
set clock_count [expr {[info exists class_figures(clock)] ? [lindex $class_figures(clock) 0] : 0}]
set reset_count [expr {[info exists class_figures(reset)] ? [lindex $class_figures(reset) 0] : 0}]
out [format "signal and clock nets            %6d" $signal_nets]
out [format "crossing nets                    %6d  (clock %d, reset %d, other %d)" [llength $crossing] \
    $clock_count $reset_count [expr {[llength $crossing] - $clock_count - $reset_count}]]
out [format "crossing nets routed, guided     %6d  %d" $routed_nets $guided_nets]
out [format "hpwl total, mean                 %9.0f um  %6.0f um" [um $total_hpwl] [um [expr {$total_hpwl / $total_count}]]]
if {$total_routed} {
    out [format "routed total, mean, ratio        %9.0f um  %6.0f um  %.2f" [um $total_routed] \
        [um [expr {$total_routed / $total_count}]] [expr {double($total_routed) / $total_hpwl}]]
} else {
    out "routed total                     no routed wires"
}
if {$total_guided} {
    out [format "guide total, mean, ratio         %9.0f um  %6.0f um  %.2f" [um $total_guided] \
        [um [expr {$total_guided / $total_count}]] [expr {double($total_guided) / $total_hpwl}]]
} else {
    out "guide total                      no global-route guides"
}
foreach band {north south} {
    set count 0
    set sums {0 0 0}
    foreach item $channel_nets {
        lassign $item net net_hpwl net_band
        if {$net_band ne $band} continue
        incr count
        set sums [lmap sum $sums value [list $net_hpwl [lindex [wire_segments $net] 0] [lindex [guide_segments $net] 0]] {expr {$sum + $value}}]
    }
    lassign $sums band_hpwl band_routed band_guided
    out [format "%-33s%6d  hpwl %.0f um, route %.0f um, guides %.0f um" "$band band to a pin in the spine" \
        $count [um $band_hpwl] [um $band_routed] [um $band_guided]]
}
out [format "run time                         %6.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $report
