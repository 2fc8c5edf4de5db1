# Clock trees, early macro clock, forwarded tx_clk, then setup and hold repair at both corners

source flow/backend/lib.tcl
source /opt/signoff/sdc.tcl
load_stage 3_6_scan_stitch.odb
read_constraints $flow_sdc
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Latest rising clock arrival at a pin, in ns, at one corner
proc clock_arrival {pin_name clock corner} {
    sta::worst_slack_cmd max
    set pin [sta::get_port_pin_error pin $pin_name]
    set found {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        lassign $key key_clock key_corner
        if {$key_clock eq $clock && $key_corner eq $corner} {
            lappend found $time
        }
    }
    if {![llength $found]} {
        error "no $clock arrival at $pin_name"
    }
    return [expr {[tcl::mathfunc::max {*}$found] * 1e9}]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Macro spine
# The spine blocks Metal1 to Metal4 and its Metal5 carries the macro grid, so a wire crosses it only
# in the channels between its macro groups and at its ends. The reset and clock trees are built for
# each band, north and south of it, and reach the far band through the channel nearest their root.
set spine_low 1e12
set spine_high -1e12
set spine_spans {}
foreach inst [$block getInsts] {
    if {![string match $spine_macro_pattern [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set spine_low [expr {min($spine_low, [$box yMin])}]
    set spine_high [expr {max($spine_high, [$box yMax])}]
    lappend spine_spans [list [$box xMin] [$box xMax]]
}
set core [$block getCoreArea]
set spine_middle [expr {($spine_low + $spine_high) / 2}]

# Channels are the stretches that no spine macro covers in either row, the 2 um gaps aside
set channel_centers {}
set open_from [$core xMin]
foreach span [lsort -integer -index 0 $spine_spans] {
    lassign $span left right
    if {$left - $open_from > [um 10]} {
        lappend channel_centers [expr {($open_from + $left) / 2}]
    }
    set open_from [expr {max($open_from, $right)}]
}
if {[$core xMax] - $open_from > [um 10]} {
    lappend channel_centers [expr {($open_from + [$core xMax]) / 2}]
}
puts "spine channels at x [lmap x $channel_centers {format %.1f [dbu $x]}] um"

proc band_of {y} {
    return [expr {$y > $::spine_middle ? "north" : "south"}]
}

# Channel nearest to x, and the points where it meets the two bands
proc channel_points {x} {
    global channel_centers spine_low spine_high
    set channel_x [lindex $channel_centers 0]
    foreach center $channel_centers {
        if {abs($x - $center) < abs($x - $channel_x)} {
            set channel_x $center
        }
    }
    return [dict create north [list $channel_x [expr {$spine_high + [um 30]}]] \
        south [list $channel_x [expr {$spine_low - [um 30]}]]]
}

# Reset trees
# Placement buffered the reset nets as fanout trees of buf_1 cells, which put the test-mode path
# from rst_n to the far registers at 11 ns, over its 10 ns bound. Every net that reaches more than
# 64 reset pins through buffers loses those buffers and gets a tree of eight loads a buffer instead,
# grouped by location, with a strong buffer at its driver.
proc is_buffer {inst} {
    return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

proc buffered_loads {net buffers_name loads_name} {
    upvar $buffers_name buffers $loads_name loads
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend buffers $inst
            buffered_loads [[$inst findITerm X] getNet] buffers loads
        } else {
            lappend loads $iterm
        }
    }
}

# Groups of at most size loads, split along the longer side so that every group but one is full
proc split_loads {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 0]
        lappend ys [lindex $load 1]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {$size * int(ceil([llength $loads] / (2.0 * $size)))}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_loads [lrange $sorted $half end] $size]]
}

# Levels of buffers over a band's reset pins, until at most top_fanout loads are left for the root
proc reset_subtree {net items top_fanout} {
    global reset_tree_fanout reset_tree_buffers reset_index
    set level 0
    while {[llength $items] > $top_fanout} {
        set cell [lindex $reset_tree_buffers [expr {min($level, [llength $reset_tree_buffers] - 1)}]]
        set next {}
        foreach group [split_loads $items $reset_tree_fanout] {
            set sum_x 0
            set sum_y 0
            foreach item $group {
                set sum_x [expr {$sum_x + [lindex $item 0]}]
                set sum_y [expr {$sum_y + [lindex $item 1]}]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set buffer [new_inst reset_tree_$reset_index $cell $x $y]
            set output [new_net reset_tree_${reset_index}_out]
            incr reset_index
            foreach item $group {
                connect_pin [[lindex $item 2] getInst] [[[lindex $item 2] getMTerm] getName] $output
            }
            connect_pin $buffer X $output
            connect_pin $buffer A $net
            lappend next [list $x $y [$buffer findITerm A]]
        }
        set items $next
        incr level
    }
    set ::reset_levels $level
    return $items
}

# The reset pins' own nets count too, whatever their fanout, because their buffer chains come first on every reset path
set reset_port_nets {}
foreach port $reset_ports {
    lappend reset_port_nets [pad_core_net $port]
}
set reset_roots {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_buffer [$driver getInst]]} continue
    set buffers {}
    set loads {}
    buffered_loads $net buffers loads
    set reset_pins 0
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            incr reset_pins
        }
    }
    if {($reset_pins > 64 || ($reset_pins && $net in $reset_port_nets)) && [llength $buffers]} {
        lappend reset_roots [list $net $buffers $loads]
    }
}
set reset_lines {}
set reset_index 0
foreach root $reset_roots {
    lassign $root net buffers loads
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    set outputs {}
    foreach buffer $buffers {
        lappend outputs [[$buffer findITerm X] getNet]
    }
    foreach buffer $buffers {
        odb::dbInst_destroy $buffer
    }
    foreach output $outputs {
        if {$output ne "NULL" && $output ne $net && ![llength [$output getITerms]]} {
            odb::dbNet_destroy $output
        }
    }
    # Gates that make further resets hang on the root, so that trees in series add one stage, not
    # a whole tree. The far band's registers get a subtree of their own, fed through the channel.
    lassign [core_point_near [[net_driver $net] getInst]] root_x root_y
    set near [band_of $root_y]
    set items {north {} south {}}
    set gates {}
    foreach iterm $loads {
        lassign [inst_center [$iterm getInst]] x y
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            dict lappend items [band_of $y] [list $x $y $iterm]
        } else {
            lappend gates [list $x $y $iterm]
        }
    }
    set far [expr {$near eq "north" ? "south" : "north"}]
    set top_items [concat [reset_subtree $net [dict get $items $near] \
        [expr {max(2, $reset_tree_fanout - [llength $gates] - 1)}]] $gates]
    set levels $::reset_levels
    if {[llength [dict get $items $far]]} {
        set channel [channel_points $root_x]
        set far_top [reset_subtree $net [dict get $items $far] $reset_tree_fanout]
        set exit [new_inst reset_tree_$reset_index [lindex $reset_tree_buffers end] {*}[dict get $channel $far]]
        set exit_net [new_net reset_tree_${reset_index}_out]
        incr reset_index
        foreach item $far_top {
            connect_pin [[lindex $item 2] getInst] [[[lindex $item 2] getMTerm] getName] $exit_net
        }
        connect_pin $exit X $exit_net
        set entry [new_inst reset_tree_$reset_index [lindex $reset_tree_buffers end] {*}[dict get $channel $near]]
        set entry_net [new_net reset_tree_${reset_index}_out]
        incr reset_index
        connect_pin $exit A $entry_net
        connect_pin $entry X $entry_net
        connect_pin $entry A $net
        lassign [dict get $channel $near] x y
        lappend top_items [list $x $y [$entry findITerm A]]
        set levels [expr {max($levels, $::reset_levels + 2)}]
    }
    set buffer [new_inst reset_tree_$reset_index [lindex $reset_tree_buffers end] $root_x $root_y]
    set output [new_net reset_tree_${reset_index}_out]
    incr reset_index
    foreach item $top_items {
        connect_pin [[lindex $item 2] getInst] [[[lindex $item 2] getMTerm] getName] $output
    }
    connect_pin $buffer X $output
    connect_pin $buffer A $net
    set level $levels
    lappend reset_lines [format "reset_tree %s loads %d gates %d removed_buffers %d levels %d" \
        [$net getName] [llength $loads] [llength $gates] [llength $buffers] [expr {$level + 1}]]
}
foreach line $reset_lines {
    puts $line
}

# Clock pad buffers
# A strong buffer at each clock pad takes the long net off the pad's weak output, whose slew
# otherwise reached 0.85 ns at the slow corner and added as much to every latency.
foreach port {clk rx_clk spi_sclk} {
    set pad_net [pad_core_net $port]
    set pad [pad_of_port $port]
    lassign [core_point_near $pad] x y
    set buffer [new_inst ${port}_pad_buffer $cts_root_buffer $x $y]
    set buffered [new_net ${port}_pad_buffered]
    foreach iterm [$pad_net getITerms] {
        if {[$iterm getInst] ne $pad} {
            $iterm disconnect
            $iterm connect $buffered
        }
    }
    connect_pin $buffer A $pad_net
    connect_pin $buffer X $buffered
}
detailed_placement

# Macro clock pins off the tree
# The tree is built over the registers only. The macros are hung on their own early branch afterwards.
set clock_root [[[$block findInst clk_pad_buffer] findITerm X] getNet]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^A(_BIST)?_CLK$} [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] ne $clock_root} {
            fail "[iterm_name $iterm] is not on the clk pad's net, so moving it to the macro branch would change the logic"
        }
        lappend macro_pins $iterm
        $iterm disconnect
    }
}
puts "[llength $macro_pins] macro clock pins taken off clk"

# North and south trunks
# A single tree rooted in the middle of the core crossed the spine on the way to its root and again
# on the way back to the north band, with over 6 mm of wire. Each band gets a tree of its own. The
# south one is fed through the channel nearer to the clk pad, and the band that comes out earlier
# is delayed to the other's latency once the trees are built.
set tx_registers {}
foreach port $tx_bus_ports {
    lappend tx_registers {*}[port_registers [pad_core_net $port] 0 4]
}

# Pins on the clk net that clock the tx registers: their own clock pins, or those of the clock
# gates and buffers ahead of them
set tx_register_pins {}
set tx_clock_pins {}
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] ni $tx_registers} continue
    set pin [$inst findITerm CLK]
    lappend tx_register_pins $pin
    set steps 0
    while {[$pin getNet] ne $clock_root && $steps < 4} {
        set driver [[net_driver [$pin getNet]] getInst]
        set pin [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        incr steps
    }
    if {[$pin getNet] ne $clock_root} {
        fail "the clock of [$inst getName] does not come from clk within four cells"
    }
    if {$pin ni $tx_clock_pins} {
        lappend tx_clock_pins $pin
    }
}
if {[llength $tx_register_pins] != [llength $tx_bus_ports]} {
    fail "found [llength $tx_register_pins] tx output registers for the ports $tx_bus_ports"
}

set band_sinks {north {} south {}}
foreach iterm [$clock_root getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] isDoNotTouch]} continue
    if {$iterm in $tx_clock_pins} continue
    if {[string match "*$tx_clock_inverter" [[$iterm getInst] getName]]} {
        lappend tx_clock_pins $iterm
        continue
    }
    lassign [inst_center [$iterm getInst]] x y
    dict lappend band_sinks [band_of $y] $iterm
}
lassign [inst_center [$block findInst clk_pad_buffer]] pad_x pad_y
set channel [channel_points $pad_x]
set channel_x [lindex [dict get $channel north] 0]
set band_roots {}
foreach band {north south} {
    set root [new_inst clk_${band}_root $cts_root_buffer $pad_x $pad_y]
    set band_net [new_net clk_${band}]
    foreach iterm [dict get $band_sinks $band] {
        $iterm disconnect
        $iterm connect $band_net
    }
    connect_pin $root X $band_net
    dict set band_roots $band $root
}
connect_pin [dict get $band_roots north] A $clock_root

# South trunk
# In the third clean run the trunk was placed through the crossing channel nearest the clk pad,
# which the crossing data nets fill: the router took it round the west end of the spine instead,
# 2.4 mm of wire where the tree stage had counted 0.73 mm, and the south band came out 0.72 ns
# after the north band that the stage had balanced to it. The trunk now crosses in the end channel
# that the router took, between a buffer at each of its mouths, so that its wire is placed and
# estimated as it is routed; the south root stays at the crossing channel's south mouth.
set trunk [channel_points [lindex $channel_centers $clk_trunk_channel]]
set entry [new_inst clk_south_entry $cts_root_buffer {*}[dict get $trunk north]]
set entry_net [new_net clk_south_entry_out]
connect_pin $entry A $clock_root
connect_pin $entry X $entry_net
set trunk_exit [new_inst clk_south_exit $cts_root_buffer {*}[dict get $trunk south]]
set exit_net [new_net clk_south_exit_out]
connect_pin $trunk_exit A $entry_net
connect_pin $trunk_exit X $exit_net
set south_root [dict get $band_roots south]
$south_root setLocation {*}[dict get $channel south]
connect_pin $south_root A $exit_net
puts [format "clk bands: north %d sinks, south %d sinks, south root at x %.1f um, trunk through the channel at x %.1f um" \
    [llength [dict get $band_sinks north]] [llength [dict get $band_sinks south]] [dbu $channel_x] \
    [dbu [lindex [dict get $trunk north] 0]]]

# Forwarded clock leaf
# The tx output registers and the tx_clk inverter share one leaf buffer at the tx pads, so the tree's
# insertion delay is common to the output data and the forwarded clock and cancels in the window.
lassign [core_point_near [pad_of_port tx_clk]] x y
set tx_leaf [new_inst tx_clock_leaf $macro_clock_buffer $x $y]
set tx_leaf_net [new_net tx_clock_leaf_out]
foreach iterm $tx_clock_pins {
    $iterm disconnect
    $iterm connect $tx_leaf_net
}
connect_pin $tx_leaf X $tx_leaf_net
connect_pin $tx_leaf A [[[dict get $band_roots [band_of $y]] findITerm X] getNet]
puts "tx clock leaf: [llength $tx_clock_pins] clock pins of the tx registers and $tx_clock_inverter in the [band_of $y] band"
detailed_placement

# Forwarded clock inverter
# It is kept as it is, because the clock-inverter repair below would replace it by clones.
set inverter {}
foreach inst [$block getInsts] {
    if {[string match "*$tx_clock_inverter" [$inst getName]]} {
        lappend inverter $inst
    }
}
if {[llength $inverter] != 1} {
    fail "expected one $tx_clock_inverter, found [llength $inverter]"
}
set inverter [lindex $inverter 0]
$inverter setDoNotTouch 1

# Clock trees
repair_clock_inverters
if {[$block findInst [$inverter getName]] eq "NULL"} {
    fail "$tx_clock_inverter was replaced by the clock-inverter repair"
}
$inverter setDoNotTouch 0
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets -apply_ndr none

# Tree repairs
# The tree builder left some leaf wires of over a millimetre to gated registers north and south
# of the spine (0.9 ns of clock slew at the typical corner), and two gated roots driving 16 loads.
# Long clock wires are buffered, and every tree buffer with more than eight loads gets a buffer
# for each eight of them.
repair_clock_nets -max_wire_length $clock_wire_limit
set split_buffers 0
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
            lappend loads [list [lindex [inst_center [$iterm getInst]] 0] $iterm]
        }
    }
    if {[llength $loads] <= $cts_cluster_size} continue
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $cts_cluster_size} {
        set group [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign [inst_center [[lindex $load 1] getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set buffer [new_inst clock_split_$split_buffers [[[$driver getInst] getMaster] getName] \
            [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set split_net [new_net clock_split_${split_buffers}_out]
        foreach load $group {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $split_net
        }
        connect_pin $buffer A $net
        connect_pin $buffer X $split_net
        incr split_buffers
    }
}
puts "$split_buffers buffers split clock nets of more than $cts_cluster_size loads"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts
set register_latency [mean_clock_arrival clk slow]
puts [format "clk register latency at slow %.3f ns" $register_latency]

# Band balance
# Buffer stages ahead of the earlier band's root bring its registers to the other band's mean.
proc band_latency {band} {
    set sum 0.0
    set count 0
    foreach iterm [dict get $::band_registers $band] {
        set sum [expr {$sum + [clock_arrival [iterm_name $iterm] clk slow]}]
        incr count
    }
    return [expr {$sum / $count}]
}
set band_registers {north {} south {}}
foreach band {north south} {
    foreach iterm [dict get $band_sinks $band] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?dfr} [[[$iterm getInst] getMaster] getName]]} {
            dict lappend band_registers $band $iterm
        }
    }
}
set north_latency [band_latency north]
set south_latency [band_latency south]
set early_band [expr {$north_latency < $south_latency ? "north" : "south"}]
set early_root [expr {$early_band eq "north" ? [dict get $band_roots north] : $entry}]
set band_stages 0
while {abs($north_latency - $south_latency) > $band_balance_target && $band_stages < 16} {
    set input [[$early_root findITerm A] getNet]
    lassign [inst_center $early_root] x y
    set stage [new_inst clk_band_stage_$band_stages sg13g2_buf_4 $x $y]
    set stage_net [new_net clk_band_stage_${band_stages}_out]
    connect_pin $early_root A $stage_net
    connect_pin $stage A $input
    connect_pin $stage X $stage_net
    $stage setDoNotTouch 1
    incr band_stages
    estimate_parasitics -placement
    set north_latency [band_latency north]
    set south_latency [band_latency south]
}
foreach inst [list [dict get $band_roots north] $entry $trunk_exit $south_root] {
    $inst setDoNotTouch 1
}
set band_line [format "clk_bands early %s stages %d north_slow_ns %.3f south_slow_ns %.3f" \
    $early_band $band_stages $north_latency $south_latency]
puts $band_line
detailed_placement
estimate_parasitics -placement
set register_latency [mean_clock_arrival clk slow]
puts [format "clk register latency at slow after the band balance %.3f ns" $register_latency]

# Early macro branch
# Each macro gets a leaf buffer at its clock pins, fed by a trunk buffer for each row of macros
# (eight at most). Buffer stages between the clock root and each trunk bring its macros to the
# target below the registers' latency.
set rows {}
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    set row [[$inst getBBox] yMin]
    if {![dict exists $rows $row] || $inst ni [dict get $rows $row]} {
        dict lappend rows $row $inst
    }
}
set groups {}
foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $row]]
    for {set first 0} {$first < [llength $members]} {incr first 8} {
        lappend groups [lrange $members $first [expr {$first + 7}]]
    }
}

proc group_latency {pins} {
    set sum 0.0
    set low 1e9
    set high -1e9
    foreach iterm $pins {
        set time [clock_arrival [iterm_name $iterm] clk slow]
        set sum [expr {$sum + $time}]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
    }
    return [list [expr {$sum / [llength $pins]}] $low $high]
}

set root_driver [net_driver $clock_root]
lassign [inst_center [$root_driver getInst]] root_x root_y
set target [expr {$register_latency - $macro_clock_advance}]
set leaf_index 0
set trunk_index 0
set branch_lines {}
foreach group $groups {
    set trunk_net [new_net macro_clock_trunk_${trunk_index}_out]
    set group_pins {}
    set sum_x 0
    set sum_y 0
    foreach macro $group {
        set pins {}
        foreach iterm $macro_pins {
            if {[$iterm getInst] eq $macro} {
                lappend pins $iterm
            }
        }
        set pin_box [[lindex $pins 0] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set leaf [new_inst macro_clock_leaf_$leaf_index $macro_clock_buffer $x $y]
        set leaf_net [new_net macro_clock_leaf_${leaf_index}_out]
        connect_pin $leaf A $trunk_net
        connect_pin $leaf X $leaf_net
        foreach iterm $pins {
            $iterm connect $leaf_net
        }
        lappend group_pins {*}$pins
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr leaf_index
    }
    set trunk_x [expr {$sum_x / [llength $group]}]
    set trunk_y [expr {$sum_y / [llength $group]}]
    set trunk [new_inst macro_clock_trunk_$trunk_index $cts_root_buffer $trunk_x $trunk_y]
    connect_pin $trunk A $clock_root
    connect_pin $trunk X $trunk_net

    # Stages are added at the root end, each one ahead of the previous
    set stages 0
    estimate_parasitics -placement
    lassign [group_latency $group_pins] mean low high
    while {$mean < $target - 0.05 && $stages < 16} {
        set stage [new_inst macro_clock_stage_${trunk_index}_$stages sg13g2_buf_4 $root_x $root_y]
        set stage_net [new_net macro_clock_stage_${trunk_index}_${stages}_out]
        set input [[$trunk findITerm A] getNet]
        if {$stages} {
            set input [[[$block findInst macro_clock_stage_${trunk_index}_[expr {$stages - 1}]] findITerm A] getNet]
            connect_pin [$block findInst macro_clock_stage_${trunk_index}_[expr {$stages - 1}]] A $stage_net
        } else {
            connect_pin $trunk A $stage_net
        }
        connect_pin $stage A $input
        connect_pin $stage X $stage_net
        incr stages
        estimate_parasitics -placement
        lassign [group_latency $group_pins] mean low high
    }
    lappend branch_lines [format "macro_branch_%d macros %d stages %d latency_slow_ns %.3f %.3f %.3f" \
        $trunk_index [llength $group] $stages $mean $low $high]
    incr trunk_index
}
foreach line $branch_lines {
    puts $line
}
puts [format "clk registers at slow %.3f ns, macro target %.3f ns" $register_latency $target]
foreach inst [$block getInsts] {
    if {[string match macro_clock_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Early output registers
# irq's 2 ns output budget counts from the clk pin, and its 30 mA pad alone takes 4.1 ns into 8 pF
# at the slow corner, which leaves its register no room behind a 3.6 ns tree. It is clocked from
# the clk pad buffer instead, ahead of the tree, and sign-off lists it as a register clocked apart.
set early_lines {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {$name ni $early_clock_registers} continue
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $clock_root
    lappend early_lines "early_clock $name"
}
if {[llength $early_lines] != [llength $early_clock_registers]} {
    fail "found [llength $early_lines] of the early clock registers $early_clock_registers"
}
foreach line $early_lines {
    puts $line
}

# Forwarded tx_clk
# tx_clk is clk through u_tx_clk_inv and a string of delay cells, so that its rising edge sits
# near the middle of the output data window after the pads. The string is sized from the output
# registers' mean clock arrival, not from the inverter's, as the two differ by the clock gate
# and the small tree ahead of the shift register.
set tx_pad [pad_of_port tx_clk]
set tx_pad_input [$tx_pad findITerm c2p]
set driver [net_driver [$tx_pad_input getNet]]
while {$driver ne "NULL" && [$driver getInst] ne $inverter && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
}
if {$driver eq "NULL" || [$driver getInst] ne $inverter} {
    fail "[$inverter getName] does not drive the tx_clk pad"
}
lassign [inst_center $inverter] inverter_x inverter_y
lassign [core_point_near $tx_pad] pad_x pad_y
set inverter_output [iterm_name [$inverter findITerm Y]]
set inverter_input [iterm_name [$inverter findITerm A]]
proc tx_register_arrival {} {
    set sum 0.0
    foreach pin $::tx_register_pins {
        set sum [expr {$sum + [clock_arrival [iterm_name $pin] clk slow]}]
    }
    return [expr {$sum / [llength $::tx_register_pins]}]
}
estimate_parasitics -placement
set tx_delay [expr {[clock_arrival $inverter_input clk slow] - [tx_register_arrival]}]
set delay_cells 0
while {$tx_delay < $tx_clock_delay - 0.1 && $delay_cells < 12} {
    set fraction [expr {($delay_cells + 0.5) / 6.0}]
    set fraction [expr {min($fraction, 1.0)}]
    set x [expr {round($inverter_x + $fraction * ($pad_x - $inverter_x))}]
    set y [expr {round($inverter_y + $fraction * ($pad_y - $inverter_y))}]
    set cell [new_inst tx_clk_delay_$delay_cells $tx_delay_cell $x $y]
    set net [new_net tx_clk_delay_${delay_cells}_out]
    set pad_net [$tx_pad_input getNet]
    $tx_pad_input disconnect
    connect_pin $cell A $pad_net
    connect_pin $cell X $net
    $tx_pad_input connect $net
    incr delay_cells
    estimate_parasitics -placement
    set tx_delay [expr {[clock_arrival [iterm_name $tx_pad_input] clk slow] - [clock_arrival $inverter_output clk slow] \
        + [clock_arrival $inverter_input clk slow] - [tx_register_arrival]}]
}
puts [format "tx_clk: %d delay cells, %.3f ns from the output registers' clock to the pad at slow, less %s" \
    $delay_cells $tx_delay [$inverter getName]]
$inverter setDoNotTouch 1
foreach inst [$block getInsts] {
    if {[string match tx_clk_delay_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
detailed_placement

# Port registers to their clock's mean
# Sign-off holds the registers on port paths to 300 ps of their clock's mean arrival. The receive
# capture registers hang near the rx tree's root, 0.6 ns ahead of the FIFO behind its clock gates,
# so early port registers get their own delay stages off their leaf net.
estimate_parasitics -placement
# Each chain's first flop counts too: sign-off times the scan input into it as a port path in
# every mode, and in the third clean run the head of chain 1 was the register 0.54 ns ahead of the
# clk mean.
set chain_heads {}
set chain_file [open $build_dir/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
    if {[regexp {^\d+\s+0\s+flop\s+(\S+)$} $line -> name]} {
        lappend chain_heads [string map {\\ {}} $name]
    }
}
close $chain_file
if {[llength $chain_heads] != [llength $scan_chains]} {
    fail "found [llength $chain_heads] chain heads in scan_chains.txt for [llength $scan_chains] chains"
}
set port_names {}
foreach name [concat [functional_port_registers] $chain_heads] {
    if {$name ni $early_clock_registers && $name ni $tx_registers} {
        lappend port_names $name
    }
}
set port_insts {}
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] in $port_names} {
        lappend port_insts $inst
    }
}
set skew_lines {}
set skew_stage 0
foreach clock {clk rx_clk} {
    set mean [mean_clock_arrival $clock slow]
    set early {}
    foreach inst $port_insts {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [catch {clock_arrival [iterm_name $pin] $clock slow} time]} continue
        if {$mean - $time > $port_skew_target} {
            dict lappend early [[$pin getNet] getName] $pin
        }
    }
    dict for {net_name pins} $early {
        set leaf [$block findNet $net_name]
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [inst_center [$pin getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $pins]}]
        set y [expr {$sum_y / [llength $pins]}]
        set driver [new_inst port_clock_stage_$skew_stage sg13g2_buf_4 $x $y]
        set driven [new_net port_clock_stage_${skew_stage}_out]
        incr skew_stage
        foreach pin $pins {
            $pin disconnect
            $pin connect $driven
        }
        connect_pin $driver A $leaf
        connect_pin $driver X $driven
        set stages 1
        while 1 {
            estimate_parasitics -placement
            set late 0.0
            foreach pin $pins {
                set late [expr {$late + [clock_arrival [iterm_name $pin] $clock slow]}]
            }
            set late [expr {$late / [llength $pins]}]
            if {$mean - $late <= $port_skew_target || $stages >= 8} break
            set cell [expr {$mean - $late > 0.3 ? $port_delay_cell : "sg13g2_buf_2"}]
            set stage [new_inst port_clock_stage_$skew_stage $cell $x $y]
            set stage_out [new_net port_clock_stage_${skew_stage}_out]
            incr skew_stage
            connect_pin $driver A $stage_out
            connect_pin $stage X $stage_out
            connect_pin $stage A $leaf
            set driver $stage
            incr stages
        }
        lappend skew_lines [format "port_clock %s %s registers %d stages %d arrival_slow_ns %.3f mean_ns %.3f" \
            $clock $net_name [llength $pins] $stages $late $mean]
    }
}
foreach line $skew_lines {
    puts $line
}
foreach inst [$block getInsts] {
    if {[string match port_clock_stage_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
detailed_placement

# Port budgets against the built tree
# The SDC counts port delays from the registers' mean clock arrival once the tree exists.
read_built_constraints
estimate_parasitics -placement
foreach line [timing_summary] {
    puts "after the tree: $line"
}

# Repair
repair_electrical
repair_timing_modes
detailed_placement
check_placement
connect_all_supplies
estimate_parasitics -placement
foreach line [timing_summary] {
    puts "after repair: $line"
}

set report [open $build_dir/reports/4_1_cts.txt w]
puts $report [format "register_latency_slow_ns %.3f" $register_latency]
foreach line $branch_lines {
    puts $report $line
}
foreach line [concat $reset_lines [list $band_line] $early_lines] {
    puts $report $line
}
puts $report "tx_clk_delay_cells $delay_cells"
foreach line $skew_lines {
    puts $report $line
}
puts $report [format "tx_clk_delay_slow_ns %.3f" $tx_delay]
foreach line [timing_summary] {
    puts $report $line
}
close $report
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_checks -path_delay min

write_stage 4_1_cts
