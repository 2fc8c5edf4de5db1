# Holds the placed database to the floorplan and scan targets of the flow settings

source flow/lib.tcl
source flow/settings/floorplan.tcl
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

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ([dbu [$core dx]] * [dbu [$core dy]])}]
lassign $utilization_band low high
check utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.3f outside %.2f to %.2f" $utilization $low $high]

# Macro rows and orientations
proc macros_named {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
proc left_to_right {insts} {
    return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
}

set weights [left_to_right [macros_named $sram_1024 "\\m$weight_name"]]
set dems {}
foreach name $spine_dem_order {
    lappend dems {*}[macros_named $sram_1024 "\\m$name\\M"]
}
set angles {}
foreach name $angle_order {
    lappend angles {*}[macros_named $sram_256 "\\m$name\\M"]
}
check "macro count" [expr {[llength $weights] >= 3 && [llength $dems] == 4 && [llength $angles] == 2}] \
    "[llength $weights] weight, [llength $dems] DEM, [llength $angles] angle macros"

set index 0
foreach inst $weights {
    set slot [weight_slot $inst]
    check "[$inst getName] position and orientation" [expr {$slot == $index && [$inst getOrient] eq "R0"}] \
        "slot $slot at position $index, [$inst getOrient]"
    incr index
}
foreach inst $dems expected $spine_dem_order {
    check "[$inst getName] orientation" [expr {[$inst getOrient] eq "MX"}] [$inst getOrient]
}
check "DEM order" [expr {[left_to_right $dems] eq $dems}]
foreach inst $angles {
    check "[$inst getName] at the north edge" [expr {[$inst getOrient] eq "R0" && [[$inst getBBox] yMax] == [$core yMax]}] \
        "[$inst getOrient], top at [dbu [[$inst getBBox] yMax]] against [dbu [$core yMax]]"
}

# Gaps, blockages and halos
proc contained {box blockages} {
    lassign $box x1 y1 x2 y2
    foreach blockage $blockages {
        set b [$blockage getBBox]
        if {[$b xMin] <= $x1 && [$b yMin] <= $y1 && [$b xMax] >= $x2 && [$b yMax] >= $y2} {
            return 1
        }
    }
    return 0
}
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard $blockage
    }
}
set gap [um $macro_gap]
set channel_low [um [expr {$crossing_channel - $site_width}]]
set channel_high [um [expr {$crossing_channel + $site_width}]]
set row_channels {}
foreach row [list $weights $dems $angles] {
    set channels {}
    foreach a [lrange $row 0 end-1] b [lrange $row 1 end] {
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        set space [expr {[$box_b xMin] - [$box_a xMax]}]
        if {$space == $gap} {
            set gap_box [list [$box_a xMax] [expr {max([$box_a yMin], [$box_b yMin])}] [$box_b xMin] [expr {min([$box_a yMax], [$box_b yMax])}]]
            check "gap [$a getName] to [$b getName], with a blockage" [contained $gap_box $hard]
        } else {
            check "crossing channel [$a getName] to [$b getName]" [expr {$space >= $channel_low && $space <= $channel_high}] "[dbu $space] um"
            lappend channels [list [$box_a xMax] [$box_b xMin]]
        }
    }
    lappend row_channels $channels
}

# Crossing channels
# Each channel of the weight row must be open through the DEM row too: no DEM macro over any of it.
lassign $row_channels weight_channels
check "crossing channels in the weight row" [expr {[llength $weight_channels] == [llength $weight_groups] - 1}] \
    "[llength $weight_channels] found, [expr {[llength $weight_groups] - 1}] planned"
foreach channel $weight_channels {
    lassign $channel left right
    set covered {}
    foreach inst $dems {
        set box [$inst getBBox]
        if {[$box xMax] > $left && [$box xMin] < $right} {
            lappend covered [$inst getName]
        }
    }
    check [format "channel at %.2f um open through the DEM row" [dbu [expr {$left - [$core xMin]}]]] [expr {![llength $covered]}] \
        "covered by $covered"
}
set spine_bottom [tcl::mathfunc::min {*}[lmap inst $weights {[$inst getBBox] yMin}]]
set weight_top [tcl::mathfunc::max {*}[lmap inst $weights {[$inst getBBox] yMax}]]
set dem_bottom [tcl::mathfunc::min {*}[lmap inst $dems {[$inst getBBox] yMin}]]
set spine_top [tcl::mathfunc::max {*}[lmap inst $dems {[$inst getBBox] yMax}]]
set spine_left [tcl::mathfunc::min {*}[lmap inst [concat $weights $dems] {[$inst getBBox] xMin}]]
set spine_right [tcl::mathfunc::max {*}[lmap inst [concat $weights $dems] {[$inst getBBox] xMax}]]
check "gap between the rows" [expr {$dem_bottom - $weight_top == $gap}] "[dbu [expr {$dem_bottom - $weight_top}]] um"
foreach inst $dems {
    set box [$inst getBBox]
    check "blockage under [$inst getName]" [contained [list [$box xMin] $weight_top [$box xMax] $dem_bottom] $hard]
}
set center [expr {double($spine_bottom + $spine_top) / 2 - [$core yMin]}]
set fraction [expr {$center / [$core dy]}]
check "spine a little north of the middle" [expr {$fraction > 0.5 && $fraction < 0.65}] [format "centre at %.2f of the core" $fraction]

set halo [um $macro_halo]
proc clip {box} {
    global core
    lassign $box x1 y1 x2 y2
    return [list [expr {max($x1, [$core xMin])}] [expr {max($y1, [$core yMin])}] \
                 [expr {min($x2, [$core xMax])}] [expr {min($y2, [$core yMax])}]]
}
foreach inst $weights {
    set box [$inst getBBox]
    check "halo under [$inst getName]" [contained [clip [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]] $hard]
}
foreach inst $dems {
    set box [$inst getBBox]
    check "halo over [$inst getName]" [contained [clip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]] $hard]
}
foreach inst [list [lindex $weights 0] [lindex $dems 0]] {
    set box [$inst getBBox]
    check "halo west of [$inst getName]" [contained [clip [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]] $hard]
}
foreach inst [list [lindex $weights end] [lindex $dems end]] {
    set box [$inst getBBox]
    check "halo east of [$inst getName]" [contained [clip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]] $hard]
}
foreach inst $angles {
    set box [$inst getBBox]
    check "halo under [$inst getName]" [contained [clip [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]] $hard]
}
# The crossing channels come out of the end channels
set channel [expr {min($spine_left - [$core xMin], [$core xMax] - $spine_right)}]
set end_target [expr {$end_channel - ([llength $weight_groups] - 1) * ($crossing_channel - $macro_gap) / 2 - $site_width}]
check "end channels" [expr {$channel >= [um $end_target]}] [format "%.2f um, planned %.2f" [dbu $channel] $end_target]

# Pads
proc pad_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        return NULL
    }
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [$iterm getInst]
        }
    }
    return NULL
}
foreach side {north east south west} {
    set previous -1
    foreach group $pad_map($side) {
        lassign $group from to names
        foreach name $names {
            set inst [pad_instance $name]
            if {$inst eq "NULL"} {
                check "pad $name" 0 "not found"
                continue
            }
            set box [$inst getBBox]
            switch $side {
                north {set on_side [expr {[$box yMin] >= [$core yMax]}]}
                south {set on_side [expr {[$box yMax] <= [$core yMin]}]}
                east {set on_side [expr {[$box xMin] >= [$core xMax]}]}
                west {set on_side [expr {[$box xMax] <= [$core xMin]}]}
            }
            if {$side in {north south}} {
                set along [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set share [expr {$along / [$die dx]}]
            } else {
                set along [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set share [expr {$along / [$die dy]}]
            }
            set in_span [expr {$share >= $from && $share <= $to}]
            check "pad $name on the $side side in order" [expr {$on_side && $along > $previous && $in_span}] \
                [format "on side %d, at %.1f um after %.1f, %.2f of the side" $on_side [dbu [expr {int($along)}]] [dbu [expr {int($previous)}]] $share]
            set previous $along
        }
    }
}

# Routing layers
set min_layer [[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]]
set max_layer [[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]]
check "signal layers" [expr {[list [$min_layer getName] [$max_layer getName]] eq $signal_layers && $signal_layers eq {Metal2 Metal5}}] \
    "[$min_layer getName] to [$max_layer getName], settings $signal_layers"
set stray 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            # Landings of the via stacks from the rails to the ring and stripes
            set small [expr {min([$wire getDX], [$wire getDY]) < [um 1] && max([$wire getDX], [$wire getDY]) < [um 15]}]
            if {$layer in $supply_layers || ($layer eq "Metal1" && [$wire getDY] < [um 1]) || $small} continue
            if {$layer eq "Metal5"} {
                set over 0
                # pdngen may carry a strap into the gap or halo beside its macro to reach a TopMetal1
                # stripe; no cell sits there.
                foreach inst [concat $weights $dems $angles] {
                    set box [$inst getBBox]
                    if {[$wire xMin] >= [$box xMin] - $halo && [$wire xMax] <= [$box xMax] + $halo &&
                        [$wire yMin] >= [$box yMin] - $gap && [$wire yMax] <= [$box yMax] + $gap} {
                        set over 1
                    }
                }
                if {$over} continue
            }
            if {$stray < 5} {puts "stray $net $layer [dbu [$wire xMin]] [dbu [$wire yMin]] [dbu [$wire xMax]] [dbu [$wire yMax]]"}
            incr stray
        }
    }
}
check "supply on TopMetal1 and TopMetal2, Metal5 straps only over macros" [expr {$stray == 0}] "$stray other supply shapes"

# Scan
# The spare flops are on no chain and are counted apart.
set plain 0
set flops 0
set spare_flops 0
set open 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Flip-flops only: clock gates and lockup latches are sequential too
    if {![$master isSequential] || ![string match sg13g2_*df* [$master getName]]} continue
    if {[regexp {^spare_\d+_[a-z]+_\d+$} [$inst getName]]} {
        incr spare_flops
        continue
    }
    incr flops
    if {![string match sg13g2_sdf* [$master getName]]} {
        incr plain
        continue
    }
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            incr open
        }
    }
}
check "every flop a scan flop" [expr {$flops > 0 && $plain == 0}] "$plain of $flops are not"
puts "NOTE $spare_flops spare flops apart from the $flops flops above"
# A database after stitching is checked with CHAINS set to the number of chains. Each chain starts
# at a flop whose scan input comes from an input pad, through buffers at most.
if {[info exists ::env(CHAINS)]} {
    set heads 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SCD] getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} break
            set master [[$driver getMaster] getName]
            if {$master eq "sg13g2_IOPadIn"} {
                incr heads
                break
            }
            if {![string match sg13g2_buf_* $master]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    check "scan chains stitched" [expr {$open == 0 && $heads == $::env(CHAINS)}] \
        "$open scan pins open, $heads chains start at a pad"
} else {
    puts "NOTE chains not checked in this database, $open scan pins open"
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
