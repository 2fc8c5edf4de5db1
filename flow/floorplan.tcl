# Floorplan: core and die from the utilization target, pad ring, macro spine, keep-outs

source flow/lib.tcl
source flow/settings/floorplan.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $design_name
source $platform_dir/setRC.tcl
read_constraints $flow_sdc
check_constrained

# Synthesis leftovers
# The ABC buffers go before sizing, because timing repair after placement rebuilds what is needed.
remove_buffers
set block [ord::get_db_block]

# Core size
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set logic_area [expr {$logic_area + $area}]
    }
}

set weights [find_macros $sram_1024 "\\m$weight_name"]
set dems {}
foreach name $spine_dem_order {
    set found [find_macros $sram_1024 "\\m$name\\M"]
    if {[llength $found] != 1} {
        fail "expected one $sram_1024 under $name, found [llength $found]"
    }
    lappend dems [lindex $found 0]
}
set angles {}
foreach name $angle_order {
    set found [find_macros $sram_256 "\\m$name\\M"]
    if {[llength $found] != 1} {
        fail "expected one $sram_256 under $name, found [llength $found]"
    }
    lappend angles [lindex $found 0]
}
set weights [lsort -command {apply {{a b} {expr {[weight_slot $a] - [weight_slot $b]}}}} $weights]
if {[llength $weights] < 3 || [llength $weights] > 5} {
    fail "found [llength $weights] weight macros, expected 3 to 5"
}
set total_macros [llength [find_macros $sram_1024 .]]
if {$total_macros != [llength $weights] + 4} {
    fail "$total_macros 1024x32 macros, of which [llength $weights] weights and 4 DEM"
}

set macro_width [dbu [[[lindex $weights 0] getMaster] getWidth]]
set macro_height [dbu [[[lindex $weights 0] getMaster] getHeight]]
set angle_height [dbu [[[lindex $angles 0] getMaster] getHeight]]
set row_width [expr {[llength $weights] * $macro_width + ([llength $weights] - 1) * $macro_gap}]
lassign $core_size core_width core_height
if {$core_width < $row_width + 2 * ($end_channel + $site_width)} {
    fail "the core's [format %.2f $core_width] um leave no $end_channel um end channels beside a $row_width um weight row"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set expected_utilization [expr {($logic_area * $placed_area_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "logic %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, expected utilization %.1f%%" \
    $logic_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $expected_utilization}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Tracks
# The platform's tracks miss the cell grid, so Metal1 to Metal5 follow the 0.48 um site and the 0.42 um row pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring
connect_pad_supplies
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

proc pad_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "pad map names $name, which is neither a pad instance nor a port"
    }
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    fail "no pad on port $name"
}

# place_pad takes the pad's lower or left edge along its row
set placed_pads {}
foreach side {north east south west} row_name {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    foreach row [$block getRows] {
        if {[$row getName] eq $row_name} {
            set row_box [$row getBBox]
        }
    }
    if {$side in {north south}} {
        set row_start [dbu [$row_box xMin]]
        set row_length [dbu [expr {[$row_box xMax] - [$row_box xMin]}]]
    } else {
        set row_start [dbu [$row_box yMin]]
        set row_length [dbu [expr {[$row_box yMax] - [$row_box yMin]}]]
    }
    foreach group $pad_map($side) {
        lassign $group from to names
        set pitch [expr {($to - $from) * $row_length / [llength $names]}]
        set index 0
        foreach name $names {
            set inst [pad_instance $name]
            set pad_width [dbu [[$inst getMaster] getWidth]]
            set center [expr {$row_start + $from * $row_length + ($index + 0.5) * $pitch}]
            place_pad -row $row_name -location [expr {round($center - $pad_width / 2)}] [$inst getName]
            lappend placed_pads [$inst getName]
            incr index
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst getName] ni $placed_pads} {
        fail "pad [$inst getName] is not in the pad map"
    }
}
if {[llength [lsort -unique $placed_pads]] != [llength $placed_pads]} {
    fail "the pad map names a pad twice"
}

place_corners sg13g2_Corner
# The supply pads break spacing rules when they abut a neighbour, so every pad keeps at least one filler apart.
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
# One call a pad, because place_bondpad takes patterns and a list of them loses the escapes of bus names
foreach name $placed_pads {
    place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad_size}]] $name
}
set bond_pads 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
        incr bond_pads
    }
}
if {$bond_pads != [llength $placed_pads]} {
    fail "$bond_pads bond pads for [llength $placed_pads] pads"
}
remove_io_rows

# Macro spine
# Weight macros form the lower row with pins facing the lanes to the south, and the DEM macros
# sit on top, mirrored so that their pins face the control band to the north.
set core_x $core_margin
set core_y $core_margin
set spine_height [expr {2 * $macro_height + $macro_gap}]
set spine_y [expr {$core_y + $spine_center * $core_height - $spine_height / 2}]
set spine_y [expr {$core_y + round(($spine_y - $core_y) / $row_height) * $row_height}]

# The weight row is split into groups with a crossing channel between them, so that nets between the
# bands pass the spine near the middle rather than round its ends. The DEM row's groups start where
# the weight row's do, so each channel is open through both rows.
proc place_groups {insts groups starts y orient} {
    global macro_width macro_gap
    set index 0
    foreach count $groups x $starts {
        foreach inst [lrange $insts $index [expr {$index + $count - 1}]] {
            $inst setOrient $orient
            $inst setLocation [um $x] [um $y]
            $inst setPlacementStatus FIRM
            set x [expr {$x + $macro_width + $macro_gap}]
        }
        incr index $count
    }
    if {$index != [llength $insts]} {
        fail "groups {$groups} hold $index macros, not [llength $insts]"
    }
}

if {[tcl::mathop::+ {*}$weight_groups] != [llength $weights] || [llength $dem_groups] > [llength $weight_groups]} {
    fail "weight groups {$weight_groups} and DEM groups {$dem_groups} do not fit [llength $weights] weight macros"
}
set spine_width [expr {$row_width + ([llength $weight_groups] - 1) * ($crossing_channel - $macro_gap)}]
if {$spine_width > $core_width - 2 * ($macro_halo + $site_width)} {
    fail "the spine with its crossing channels ([format %.2f $spine_width] um) leaves no end channels"
}
set x [expr {$core_x + round(($core_width - $spine_width) / 2 / $site_width) * $site_width}]
set group_starts {}
foreach count $weight_groups {
    lappend group_starts $x
    set x [expr {$x + $count * ($macro_width + $macro_gap) - $macro_gap + $crossing_channel}]
    set x [expr {round($x / $site_width) * $site_width}]
}
place_groups $weights $weight_groups $group_starts $spine_y R0
place_groups $dems $dem_groups [lrange $group_starts 0 [llength $dem_groups]-1] [expr {$spine_y + $macro_height + $macro_gap}] MX

proc place_row {insts y orient} {
    global core_x core_width macro_width macro_gap site_width
    set width [expr {[llength $insts] * $macro_width + ([llength $insts] - 1) * $macro_gap}]
    set x [expr {$core_x + round(($core_width - $width) / 2 / $site_width) * $site_width}]
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation [um $x] [um $y]
        $inst setPlacementStatus FIRM
        set x [expr {$x + $macro_width + $macro_gap}]
    }
}

place_row $angles [expr {$core_y + $core_height - $angle_height}] R0

# Keep-outs
# Gaps between neighbours get a blockage, and every side of a macro that faces no neighbour gets a halo.
set macros [concat $weights $dems $angles]
set core [$block getCoreArea]
proc add_blockage {x1 y1 x2 y2} {
    global core block
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    if {$x2 > $x1 && $y2 > $y1} {
        odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    }
}
set gap [um $macro_gap]
set halo [um $macro_halo]
foreach inst $macros {
    set box [$inst getBBox]
    set covered {left 0 right 0 bottom 0 top 0}
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        set overlap_y [expr {min([$box yMax], [$near yMax]) - max([$box yMin], [$near yMin])}]
        set overlap_x [expr {min([$box xMax], [$near xMax]) - max([$box xMin], [$near xMin])}]
        if {$overlap_y > 0 && [$near xMin] - [$box xMax] == $gap} {
            dict incr covered right $overlap_y
            add_blockage [$box xMax] [expr {max([$box yMin], [$near yMin])}] [$near xMin] [expr {min([$box yMax], [$near yMax])}]
        }
        if {$overlap_y > 0 && [$box xMin] - [$near xMax] == $gap} {
            dict incr covered left $overlap_y
        }
        if {$overlap_x > 0 && [$near yMin] - [$box yMax] == $gap} {
            dict incr covered top $overlap_x
            add_blockage [expr {max([$box xMin], [$near xMin]) - $gap}] [$box yMax] [expr {min([$box xMax], [$near xMax]) + $gap}] [$near yMin]
        }
        if {$overlap_x > 0 && [$box yMin] - [$near yMax] == $gap} {
            dict incr covered bottom $overlap_x
        }
    }
    # A side only partly faced by neighbours, as in a five-slot row under four DEM macros, gets the halo too.
    set free {}
    foreach side {left right bottom top} length [list [$box getDY] [$box getDY] [$box getDX] [$box getDX]] {
        dict set free $side [expr {[dict get $covered $side] < $length}]
    }
    if {[dict get $free left]} {
        add_blockage [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [$box xMin] [expr {[$box yMax] + $halo}]
    }
    if {[dict get $free right]} {
        add_blockage [$box xMax] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
    if {[dict get $free bottom]} {
        add_blockage [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [$box yMin]
    }
    if {[dict get $free top]} {
        add_blockage [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}
# The stretch of the DEM row over the weight row's last macro is blocked up to the DEM row's halo.
# Logic placed there is reached from the south band only round the spine's east end: in a trial
# about 100 nets between it and the south band overflowed global routing there and in the pad ring.
set dem_right [tcl::mathfunc::max {*}[lmap inst $dems {[$inst getBBox] xMax}]]
set weight_right [tcl::mathfunc::max {*}[lmap inst $weights {[$inst getBBox] xMax}]]
set weight_top [tcl::mathfunc::max {*}[lmap inst $weights {[$inst getBBox] yMax}]]
set dem_top [tcl::mathfunc::max {*}[lmap inst $dems {[$inst getBBox] yMax}]]
if {$weight_right > $dem_right} {
    add_blockage $dem_right $weight_top [expr {$weight_right + $halo}] [expr {$dem_top + $halo}]
    puts [format "blocked %.1f x %.1f um over the weight row beyond the DEM row" \
        [dbu [expr {$weight_right + $halo - $dem_right}]] [dbu [expr {$dem_top + $halo - $weight_top}]]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
check_macros $macro_gap

# Tie cells
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]

# Routing layers
set_routing_layers -signal [join $signal_layers -]
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer [lindex $signal_layers 0]] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]

set report [open $build_dir/reports/2_1_floorplan.txt w]
puts $report [format "logic_area_um2 %.0f" $logic_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "spine_y_um %.2f" [expr {$spine_y - $core_y}]]
close $report

write_stage 2_1_floorplan
