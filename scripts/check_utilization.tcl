# Utilization and outline of a routed database against the floorplan targets

source flow/lib.tcl
source flow/settings/floorplan.tcl
if {![info exists ::env(STAGE)]} {
    fail "STAGE names no database"
}
if {![file exists $build_dir/$::env(STAGE)]} {
    fail "no database $build_dir/$::env(STAGE)"
}
load_stage $::env(STAGE)
set block [ord::get_db_block]
set problems 0

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [dbu [$die dx]]
set die_height [dbu [$die dy]]
set core_width [dbu [$core dx]]
set core_height [dbu [$core dy]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Rectangular core
# Every row lies inside the core, and the rows together reach all four of its edges.
set reach_x_min [$core xMax]
set reach_y_min [$core yMax]
set reach_x_max [$core xMin]
set reach_y_max [$core yMin]
set rows 0
foreach row [$block getRows] {
    if {[[$row getSite] getClass] eq "PAD"} continue
    set box [$row getBBox]
    incr rows
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "row [$row getName] lies outside the core"
        incr problems
    }
    set reach_x_min [expr {min($reach_x_min, [$box xMin])}]
    set reach_y_min [expr {min($reach_y_min, [$box yMin])}]
    set reach_x_max [expr {max($reach_x_max, [$box xMax])}]
    set reach_y_max [expr {max($reach_y_max, [$box yMax])}]
}
if {$rows == 0} {
    fail "no rows in the core"
}
if {$reach_x_min != [$core xMin] || $reach_y_min != [$core yMin] || $reach_x_max != [$core xMax] || $reach_y_max != [$core yMax]} {
    puts [format "rows span %.2f %.2f %.2f %.2f, not the core" [dbu $reach_x_min] [dbu $reach_y_min] [dbu $reach_x_max] [dbu $reach_y_max]]
    incr problems
}

# Outline against the floorplan's record
set record $build_dir/reports/2_1_floorplan.txt
if {![file exists $record]} {
    fail "no floorplan record $record"
}
set stream [open $record]
set planned {}
while {[gets $stream line] >= 0} {
    dict set planned [lindex $line 0] [lrange $line 1 end]
}
close $stream
foreach {key width height} [list core_um $core_width $core_height die_um $die_width $die_height] {
    if {![dict exists $planned $key]} {
        fail "$record has no $key"
    }
    lassign [dict get $planned $key] planned_width planned_height
    if {abs($planned_width - $width) > 0.01 || abs($planned_height - $height) > 0.01} {
        puts "$key is $width x $height, the floorplan set $planned_width x $planned_height"
        incr problems
    }
}

# Utilization: standard cells without fill, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_band low high
puts [format "cells %d, cell area %.0f um2, macro area %.0f um2, core area %.0f um2" $cells $cell_area $macro_area $core_area]
puts [format "utilization %.1f%% (target %.0f%%, band %.0f%% to %.0f%%)" \
    [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} {
    puts "utilization outside the band"
    incr problems
}

if {$problems} {
    fail "$problems outline or utilization misses"
}
puts "PASS: outline and utilization"
