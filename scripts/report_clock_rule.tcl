# Spacing rule of the clock nets above the leaf level, with routed length and coupling share by class

source flow/lib.tcl
source flow/backend/settings.tcl
source flow/views/corners.tcl
foreach name {SPEF OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner slow_1p08V_125C
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set share_limit 0.40
if {[info exists ::env(SHARE_LIMIT)]} {
    set share_limit $::env(SHARE_LIMIT)
}
if {![string is double -strict $share_limit] || $share_limit <= 0 || $share_limit >= 1} {
    fail "SHARE_LIMIT $share_limit is not a fraction"
}
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/6_final.odb"}]
foreach file [list $odb $::env(SPEF)] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}
set start [clock milliseconds]

foreach lef $lef_files {
    read_lef $lef
}
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $odb"
}
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Clock network
# The timer's, as the clock tree stage finds it: the trunks that the stage builds itself are signal
# nets in the database there.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::constraints_dir/func.sdc
set_propagated_clock [all_clocks]
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}
if {[dict size $clock_nets] == 0} {
    fail "no clock net in the timer's clock network"
}

# Coupling capacitance
# As in the crosstalk bound, the late parasitics take each coupling capacitor twice and the early
# ones leave it out, so half their difference is the net's coupling capacitance.
if {[catch {exec grep -m1 {^\*DIVIDER} $::env(SPEF)} line]} {
    fail "no DIVIDER line in $::env(SPEF)"
}
set divider [lindex $line 1]
sta::set_path_divider $divider
read_spef -max -keep_capacitive_coupling -coupling_reduction_factor 2 $::env(SPEF)
read_spef -min -keep_capacitive_coupling -coupling_reduction_factor 0 $::env(SPEF)
sta::set_path_divider /

set scene [sta::cmd_scene]
array set capacitance {}
foreach sta_net [get_nets *] {
    set late [$sta_net wire_capacitance $scene max]
    set early [$sta_net wire_capacitance $scene min]
    set capacitance([sta::sta_to_db_net $sta_net]) [list [$sta_net pin_capacitance $scene max] \
        [expr {$early + ($late - $early) / 2.0}] [expr {($late - $early) / 2.0}]]
}

# Routing layers of the rule
set rule_layers {}
lassign $signal_layers bottom_name top_name
foreach name [list $bottom_name $top_name] {
    if {[$tech findLayer $name] eq "NULL"} {
        fail "no layer $name"
    }
}
set bottom [[$tech findLayer $bottom_name] getRoutingLevel]
set top [[$tech findLayer $top_name] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom && [$layer getRoutingLevel] <= $top} {
        lappend rule_layers $layer
    }
}

# Shortfalls of a rule against twice the minimum spacing and the default width
proc rule_shortfalls {rule} {
    global rule_layers
    set shortfalls {}
    foreach layer $rule_layers {
        set name [$layer getName]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            lappend shortfalls "$name no layer rule"
            continue
        }
        if {[$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
            lappend shortfalls [format "%s spacing %.3f < %.3f" $name [microns [$layer_rule getSpacing]] [microns [expr {2 * [$layer getSpacing]}]]]
        }
        if {[$layer_rule getWidth] < [$layer getWidth]} {
            lappend shortfalls [format "%s width %.3f < %.3f" $name [microns [$layer_rule getWidth]] [microns [$layer getWidth]]]
        }
    }
    return $shortfalls
}

# Total lengths run past the range of ord::dbu_to_microns
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc display_name {name} {
    return [string map {\\ ""} $name]
}

# Routed centre-line length of a net by layer, and the box of its wire and pins
set decoder [odb::dbWireDecoder]
proc wire_figures {net} {
    global decoder
    set lengths [dict create]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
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
                    lassign $point x1 y1
                    lappend xs $x1
                    lappend ys $y1
                    if {[llength $previous] == 2} {
                        lassign $previous x0 y0
                        dict incr lengths [[$decoder getLayer] getName] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                    }
                    set previous $point
                }
        }
    }
    if {[llength $xs] == 0} {
        set box -
    } else {
        set box [format "(%.1f %.1f) (%.1f %.1f)" [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::min {*}$ys]] \
            [microns [tcl::mathfunc::max {*}$xs]] [microns [tcl::mathfunc::max {*}$ys]]]
    }
    return [list $lengths $box]
}

proc driver_cell {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "port [$bterm getName]"
        }
    }
    return -
}

# Crossing places of the macro spine
# Every x range of the core that no 1024x32 macro covers is a crossing place (an end channel or a
# crossing channel), and a vertical run of a net crosses there when it spans the spine's middle.
set spine_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_1P_1024x32* [[$inst getMaster] getName]]} {
        lappend spine_macros [$inst getBBox]
    }
}
if {[llength $spine_macros] == 0} {
    fail "no 1024x32 macro in $odb"
}
set spine_low [tcl::mathfunc::min {*}[lmap box $spine_macros {$box yMin}]]
set spine_high [tcl::mathfunc::max {*}[lmap box $spine_macros {$box yMax}]]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set core [$block getCoreArea]
set covered [lsort -integer -index 0 [lmap box $spine_macros {list [$box xMin] [$box xMax]}]]
set crossing_zones {}
set x [$core xMin]
foreach range $covered {
    lassign $range low high
    if {$low - $x >= [expr {10 * $dbu}]} {
        lappend crossing_zones [list $x $low]
    }
    set x [expr {max($x, $high)}]
}
if {[$core xMax] - $x >= [expr {10 * $dbu}]} {
    lappend crossing_zones [list $x [$core xMax]]
}
foreach zone $crossing_zones {
    set zone_nets($zone) {}
}

set all_macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]

# Length of a horizontal run that lies over a macro
proc over_macros {x0 x1 y} {
    global all_macros
    set length 0
    foreach box $all_macros {
        if {$y < [$box yMin] || $y > [$box yMax]} continue
        set low [expr {max(min($x0, $x1), [$box xMin])}]
        set high [expr {min(max($x0, $x1), [$box xMax])}]
        if {$high > $low} {
            incr length [expr {$high - $low}]
        }
    }
    return $length
}

proc crossing_places {net} {
    global decoder crossing_zones spine_middle over_macro_length
    set over_macro_length 0
    set places {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $places
    }
    $decoder begin $wire
    set previous {}
    while {1} {
        set operation [$decoder next]
        if {$operation == $odb::dbWireDecoder_END_DECODE} break
        if {$operation ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set previous {}
            continue
        }
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous] == 2} {
            lassign $previous x0 y0
            lassign $point x1 y1
            if {$y0 == $y1 && [[$decoder getLayer] getName] eq "Metal5"} {
                incr over_macro_length [over_macros $x0 $x1 $y0]
            }
            if {$x0 == $x1 && min($y0, $y1) <= $spine_middle && max($y0, $y1) >= $spine_middle} {
                foreach zone $crossing_zones {
                    lassign $zone low high
                    if {$x0 >= $low && $x0 <= $high && $zone ni $places} {
                        lappend places $zone
                    }
                }
            }
        }
        set previous $point
    }
    return $places
}

# Classes
# A clock net is above the leaf level when one of its loads drives another clock net, exactly as
# the clock tree stage assigns the rule.
set classes {upper leaf signal all}
array set class_title {
    upper "clock above leaf"
    leaf "clock leaf"
    signal "signal"
    all "all nets"
}
foreach class $classes {
    set class_nets($class) 0
    set class_lengths($class) [dict create]
    set class_capacitance($class) {0.0 0.0 0.0}
}
set upper_lines {}
set macro_lengths [dict create]
set rule_nets [dict create]
set rule_gaps [dict create]
set leaf_rules 0
set unextracted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set type [expr {[dict exists $clock_nets [$net getName]] ? "CLOCK" : "SIGNAL"}]
    set net_classes all
    if {$type eq "CLOCK"} {
        set upper 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"
                        && [dict exists $clock_nets [[$output getNet] getName]]} {
                    set upper 1
                }
            }
        }
        lappend net_classes [expr {$upper ? "upper" : "leaf"}]
    } else {
        set upper 0
        lappend net_classes signal
    }

    lassign [wire_figures $net] lengths box
    set length 0
    foreach value [dict values $lengths] {
        incr length $value
    }
    if {[info exists capacitance($net)]} {
        set caps $capacitance($net)
    } else {
        set caps {0.0 0.0 0.0}
    }
    if {$type eq "CLOCK" && $length > 0 && [lindex $caps 1] <= 0} {
        lappend unextracted [display_name [$net getName]]
    }
    foreach class $net_classes {
        incr class_nets($class)
        dict for {layer value} $lengths {
            dict incr class_lengths($class) $layer $value
        }
        set class_capacitance($class) [lmap sum $class_capacitance($class) value $caps {expr {$sum + $value}}]
    }

    set rule [$net getNonDefaultRule]
    if {$type eq "CLOCK" && !$upper && $rule ne "NULL"} {
        incr leaf_rules
    }
    if {!$upper} continue
    set rule_name [expr {$rule eq "NULL" ? "(none)" : [$rule getName]}]
    if {![dict exists $rule_nets $rule_name]} {
        dict set rule_gaps $rule_name [expr {$rule eq "NULL" ? {} : [rule_shortfalls $rule]}]
    }
    dict incr rule_nets $rule_name
    foreach zone [crossing_places $net] {
        lappend zone_nets($zone) [list [display_name [$net getName]] $rule_name]
    }
    dict incr macro_lengths $rule_name $over_macro_length
    lassign $caps pins wire coupling
    set total [expr {$pins + $wire}]
    set share [expr {$total > 0 ? $coupling / $total : 0.0}]
    lappend upper_lines [list [display_name [$net getName]] [driver_cell $net] $length $total $coupling $share $rule_name $box]
}

# Report
set report [open $::env(OUT) w]
proc out {line} {
    global report
    puts $report $line
}

proc ff {farads} {
    return [format %.2f [expr {$farads * 1e15}]]
}

proc table_row {widths alignments values} {
    return [string trimright [join [lmap width $widths alignment $alignments value $values {format "%${alignment}${width}s" $value}] "  "]]
}

# Columns widen to fit, and text columns are aligned left
proc table {header rows} {
    set widths [lmap value $header {string length $value}]
    set alignments [lmap value $header {string cat ""}]
    foreach row $rows {
        set column 0
        foreach value $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $value])}]
            if {![regexp {^([-+]?[0-9.]+|-)$} $value]} {
                lset alignments $column -
            }
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat - $width}] "  "]
    out $rule
    out [table_row $widths $alignments $header]
    out $rule
    foreach row $rows {
        out [table_row $widths $alignments $row]
    }
    out $rule
}

out "Clock spacing rule of [file tail $odb] on [file tail $::env(SPEF)] ($corner)"
out ""
out "clock nets above the leaf level  $class_nets(upper)"
out "leaf clock nets                  $class_nets(leaf) ($leaf_rules with a non-default rule)"
out "rule of the flow                 $clock_ndr"
out "signal nets                      every net that is neither clock nor supply"
out "required on [join [lmap layer $rule_layers {$layer getName}] {, }]: spacing at least twice the minimum, width at least the default"

out ""
out "Rules of the clock nets above the leaf level"
out ""
set lines {}
set failed_nets 0
dict for {rule_name count} $rule_nets {
    set shortfalls [dict get $rule_gaps $rule_name]
    if {$rule_name eq "(none)"} {
        set verdict "no rule"
        incr failed_nets $count
    } elseif {[llength $shortfalls]} {
        set verdict "weaker: [join $shortfalls {; }]"
        incr failed_nets $count
    } else {
        set verdict met
    }
    lappend lines [list $rule_name $count $verdict]
}
table {rule nets verdict} $lines
foreach rule_name [dict keys $rule_nets] {
    if {$rule_name eq "(none)"} continue
    set rule [$block findNonDefaultRule $rule_name]
    set parts {}
    foreach layer $rule_layers {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            lappend parts [format "%s %.3f/%.3f" [$layer getName] [microns [$layer_rule getSpacing]] [microns [$layer_rule getWidth]]]
        }
    }
    out "$rule_name spacing/width um: [join $parts {, }]"
}

out ""
out "Routed length by layer (um, centre lines of the wires)"
out ""
set layer_names {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[dict exists $class_lengths(all) [$layer getName]]} {
        lappend layer_names [$layer getName]
    }
}
set lines {}
foreach class $classes {
    set line [list $class_title($class) $class_nets($class)]
    set total 0
    foreach layer $layer_names {
        set value [expr {[dict exists $class_lengths($class) $layer] ? [dict get $class_lengths($class) $layer] : 0}]
        lappend line [format %.0f [microns $value]]
        incr total $value
    }
    lappend line [format %.0f [microns $total]]
    lappend lines $line
}
table [concat {class nets} $layer_names total] $lines

out ""
out "Coupling share against pin and wire capacitance (fF, coupling counted once in the wire)"
out ""
set lines {}
foreach class $classes {
    lassign $class_capacitance($class) pins wire coupling
    set total [expr {$pins + $wire}]
    lappend lines [list $class_title($class) $class_nets($class) [ff $pins] [ff $wire] [ff $coupling] [ff $total] \
        [format %.3f [expr {$total > 0 ? $coupling / $total : 0.0}]]]
}
table {class nets pins_fF wire_fF coupling_fF total_fF share} $lines

out ""
out "Clock nets above the leaf level through the crossing places of the macro spine"
out ""
set lines {}
foreach zone $crossing_zones {
    lassign $zone low high
    set names [lmap item $zone_nets($zone) {lindex $item 0}]
    lappend lines [list [format %.1f [microns $low]] [format %.1f [microns [expr {$high - $low}]]] [llength $names] \
        [expr {[llength $names] ? [join $names { }] : "-"}]]
}
table {x_um width_um nets names} $lines
out ""
out "Metal5 over the macros, clock nets above the leaf level by rule (um)"
out ""
table {rule length_um} [lmap {rule_name length} $macro_lengths {list $rule_name [format %.0f [microns $length]]}]

proc net_rows {lines} {
    return [lmap line $lines {
        lassign $line name cell length total coupling share rule box
        list $name $cell [format %.0f [microns $length]] [ff $total] [ff $coupling] [format %.3f $share] $rule $box
    }]
}
set header {net driver length_um total_fF coupling_fF share rule box_um}

out ""
out "Clock nets above the leaf level with the most coupling capacitance"
out ""
table $header [net_rows [lrange [lsort -real -decreasing -index 4 $upper_lines] 0 14]]

out ""
out "Clock nets above the leaf level with a coupling share over $share_limit"
out ""
set over {}
foreach line [lsort -real -decreasing -index 5 $upper_lines] {
    if {[lindex $line 5] > $share_limit} {
        lappend over $line
    }
}
if {[llength $over]} {
    table $header [net_rows $over]
} else {
    out "none"
}

# Verdict
set failures {}
if {$class_nets(upper) == 0} {
    lappend failures "no clock net above the leaf level"
}
if {$failed_nets} {
    lappend failures "$failed_nets of $class_nets(upper) clock nets above the leaf level have no rule or a weaker one than $clock_ndr"
}
lassign $class_capacitance(all) pins wire coupling
if {$coupling < 1e-3 * $wire} {
    lappend failures "$::env(SPEF) carries no coupling capacitance ([ff $coupling] fF against [ff $wire] fF of wire)"
}
if {[llength $unextracted]} {
    lappend failures "[llength $unextracted] routed clock nets have no parasitics in $::env(SPEF) (first [lindex $unextracted 0])"
}
out ""
foreach failure $failures {
    out "FAIL: $failure"
}
if {[llength $failures] == 0} {
    out "PASS: $class_nets(upper) clock nets above the leaf level on a rule of at least twice the minimum spacing"
}
out [format "run time %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $report
puts [exec cat $::env(OUT)]
if {[llength $failures]} {
    fail [join $failures "; "]
}
