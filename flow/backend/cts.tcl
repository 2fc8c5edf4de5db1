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

# Clock gate clones
# A clock gate with more than clock_gate_clone_above registers is cloned, each clone taking a group
# of at most clock_gate_clone_size of them by location, so that its subtree is a level or two
# shallower. The history rows' gates clocked 192 registers each, 0.84 ns below the gate at slow,
# against 0.37 ns below the north band's gates. A gate with registers on both sides of the spine
# gets a clone for each side: the tree builder otherwise cloned the output shift's gate, whose
# registers sit beside the lane sum, on its own and left its clone's clock pin unconnected.
set clone_count 0
set cloned_gates 0
foreach inst [$block getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set loads {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [inst_center [$iterm getInst]] x y
            lappend loads [list $x $y $iterm]
        }
    }
    set by_band {}
    foreach load $loads {
        dict lappend by_band [band_of [lindex $load 1]] $load
    }
    if {[dict size $by_band] == 1 && [llength $loads] <= $clock_gate_clone_above} continue
    set groups {}
    dict for {band items} $by_band {
        if {[llength $loads] > $clock_gate_clone_above} {
            lappend groups {*}[split_loads $items $clock_gate_clone_size]
        } else {
            lappend groups $items
        }
    }
    incr cloned_gates
    foreach group [lrange $groups 1 end] {
        set sum_x 0
        set sum_y 0
        foreach load $group {
            set sum_x [expr {$sum_x + [lindex $load 0]}]
            set sum_y [expr {$sum_y + [lindex $load 1]}]
        }
        set clone [new_inst "[$inst getName]_clone_$clone_count" [[$inst getMaster] getName] \
            [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        foreach pin {CLK GATE SCE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                fail "[$inst getName]/$pin is not connected"
            }
            connect_pin $clone $pin $net
        }
        set clone_net [new_net "[$gclk getName]_clone_$clone_count"]
        connect_pin $clone GCLK $clone_net
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $clone_net
        }
        incr clone_count
    }
    # The original keeps the first group and moves to its centre
    set sum_x 0
    set sum_y 0
    foreach load [lindex $groups 0] {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
        set sum_y [expr {$sum_y + [lindex $load 1]}]
    }
    set n [llength [lindex $groups 0]]
    $inst setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
}
puts "$cloned_gates clock gates over $clock_gate_clone_above registers or on both sides of the spine got $clone_count clones"
detailed_placement

# Trunk, split and band roots
# The two bands are reached from one split point at a mouth of the crossing channel nearest the clk
# pad, with a root buffer at each mouth, both one stage from the split. The south band holds four
# and a half times the north band's registers and its tree is about 0.45 ns deeper at slow, which
# is close to what the channel wire adds, so the split sits at the south mouth: the pad's net runs
# down the channel to it, and the north root is reached back up the channel. The trunk nets are held
# against the tree builder and the clock-net repair, whose wire buffers cannot stand in the channel
# and would take the wire round the end of the spine.
set tx_registers {}
foreach port $tx_bus_ports {
    lappend tx_registers {*}[port_registers [pad_core_net $port] 0 4]
}

# Pins on the clk net that clock the tx registers: their own clock pins, or those of the clock
# gates ahead of them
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
set split [new_inst clk_split $cts_root_buffer {*}[dict get $channel $clock_split_mouth]]
set trunk_net [new_net clk_trunk]
connect_pin $split A $clock_root
connect_pin $split X $trunk_net
set band_roots {}
foreach band {north south} {
    set root [new_inst clk_${band}_root $cts_root_buffer {*}[dict get $channel $band]]
    set band_net [new_net clk_${band}]
    foreach iterm [dict get $band_sinks $band] {
        $iterm disconnect
        $iterm connect $band_net
    }
    connect_pin $root A $trunk_net
    connect_pin $root X $band_net
    dict set band_roots $band $root
}
puts [format "clk bands: north %d sinks, south %d sinks, split at the channel's %s mouth, x %.1f um" \
    [llength [dict get $band_sinks north]] [llength [dict get $band_sinks south]] $clock_split_mouth [dbu $channel_x]]

# Spare flops on trees of their own
# Each group's two flops stand up to 250 um from other registers. Among the band's registers they
# changed the tree builder's clusters, and the bands' address rows came through eight or nine
# buffers, 0.3 ns after their band's mean; on a buffer of the band net they changed the clock
# gates' tree. Each band's spare flops hang on a buffer of the trunk beside the band root, and
# the tree builder gives that net a tree of its own.
set spare_nets {}
foreach band {north south} {
    set spare_root [new_inst clk_${band}_spare_root $cts_tree_buffer {*}[dict get $channel $band]]
    set spare_net [new_net clk_${band}_spares]
    set count 0
    foreach iterm [[$block findNet clk_$band] getITerms] {
        if {![regexp $spare_cell_names [[$iterm getInst] getName]]} continue
        $iterm disconnect
        $iterm connect $spare_net
        incr count
    }
    if {!$count} {
        fail "no spare flop in the $band band"
    }
    connect_pin $spare_root A $trunk_net
    connect_pin $spare_root X $spare_net
    lappend spare_nets $spare_net
    puts "clk_$band: $count spare flops on [$spare_net getName]"
}

# Forwarded clock pins off the tree
# The tx registers' clock pins and the tx_clk inverter are hung on their own leaf once the trees
# are built, so that the tree builder cannot split them over different buffers.
foreach iterm $tx_clock_pins {
    $iterm disconnect
}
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
detailed_placement

# The split and the roots are fixed where they stand, since the tree builder's buffers took their
# sites and the legalizer after it moved the south root 0.25 mm off the channel.
foreach inst [list $split {*}[dict values $band_roots]] {
    $inst setPlacementStatus FIRM
}

# Clock trees
# Only the band nets, the other clocks' pad nets and the gated nets below them get trees.
repair_clock_inverters
set tree_nets [list [$block findNet clk_north] [$block findNet clk_south] {*}$spare_nets \
    [$block findNet rx_clk_pad_buffered] [$block findNet spi_sclk_pad_buffered]]
set gated_from $tree_nets
while {[llength $gated_from]} {
    set next {}
    foreach net $gated_from {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set gated [[$iterm getInst] findITerm GCLK]
            if {$gated eq "NULL" || [$gated getNet] eq "NULL" || [$gated getNet] in $tree_nets} continue
            if {[regexp $untreed_gates [string map {\\ {}} [[$iterm getInst] getName]]]} continue
            lappend tree_nets [$gated getNet]
            lappend next [$gated getNet]
        }
    }
    set gated_from $next
}
puts "[llength $tree_nets] clock nets get trees"
foreach net $tree_nets {
    if {[cts::set_clock_nets [$net getName]]} {
        fail "the tree builder cannot find [$net getName]"
    }
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_buffer $cts_leaf_buffer -tree_buf $cts_tree_buffer \
    -clk_nets [join [lmap net $tree_nets {$net getName}]] \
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

# The repair's wire buffers come off the trunk again, since they cannot stand in the channel.
set unbuffered 0
foreach net [list $clock_root $trunk_net] {
    set found 1
    while {$found} {
        set found 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(wire|max_length)\d+$} [$inst getName]]} continue
            set output [[$inst findITerm X] getNet]
            foreach load [$output getITerms] {
                if {[$load getInst] ne $inst} {
                    $load disconnect
                    $load connect $net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr unbuffered
            set found 1
            break
        }
    }
}
puts "$unbuffered wire buffers taken off the clk trunk"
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

# Register trees further down
# The tree builder hangs the ungated registers of each band, and of rx_clk, on a tree of their
# own, rooted beside the clock gates' tree on the clock net, and gives both five buffers. The gated registers then have
# the gate and its subtree on top, 0.31 ns more in the north band of release 1.3 and 0.34 ns in
# the south at slow. The register tree's root moves down the gates' tree by the net's entry in
# register_tree_levels, each level onto the output of the gate tree's buffer nearest to it that
# has room, which adds no cell.
dict for {band levels} $register_tree_levels {
    set register_root {}
    set gate_roots {}
    foreach iterm [[$block findNet $band] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[[$inst findITerm X] getNet] getName] eq "${band}_regs"} {
            lappend register_root $inst
        } else {
            lappend gate_roots $inst
        }
    }
    if {[llength $register_root] != 1 || [llength $gate_roots] != 1} {
        fail "$band: expected one register tree and one gate tree, found [llength $register_root] and [llength $gate_roots]"
    }
    set register_root [lindex $register_root 0]
    set pin [$register_root findITerm A]
    lassign [inst_center $register_root] root_x root_y
    set candidates $gate_roots
    for {set level 0} {$level < $levels} {incr level} {
        set nearest {}
        set nearest_distance 1e12
        foreach inst $candidates {
            set out [[$inst findITerm X] getNet]
            if {[llength [$out getITerms]] > $cts_cluster_size} continue
            lassign [inst_center $inst] x y
            set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
            if {$distance < $nearest_distance} {
                set nearest_distance $distance
                set nearest $inst
            }
        }
        if {$nearest eq {}} {
            fail "$band: no buffer of the gates' tree at level $level has room for the register tree"
        }
        set level_net [[$nearest findITerm X] getNet]
        $pin disconnect
        $pin connect $level_net
        puts "$band: register tree [$register_root getName] on [$level_net getName]"
        set candidates {}
        foreach iterm [$level_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && $inst ne $register_root && [string match clkbuf_* [$inst getName]]} {
                lappend candidates $inst
            }
        }
    }
}

# Lone registers on a tree level
# The tree builder left a few registers on the register trees' level nets beside leaf buffers, a
# level or two ahead of their neighbours: the earliest north register of release 1.3 sat 0.13 ns
# before the rest. Each moves to the nearest sibling leaf net with room for one more load.
set moved_down 0
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^clkbuf_.*_clk_(north|south)_regs$} [[$driver getInst] getName]]} continue
    set registers {}
    set siblings {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]] && ![regexp $spare_cell_names [$inst getName]]} {
            lappend registers $iterm
        } elseif {[string match clkbuf_* [$inst getName]]} {
            lappend siblings $inst
        }
    }
    if {![llength $registers] || ![llength $siblings]} continue
    foreach iterm $registers {
        lassign [inst_center [$iterm getInst]] x y
        set nearest {}
        set nearest_distance 1e12
        foreach sibling $siblings {
            set out [[$sibling findITerm X] getNet]
            if {[llength [$out getITerms]] > $cts_cluster_size} continue
            lassign [inst_center $sibling] sibling_x sibling_y
            set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
            if {$distance < $nearest_distance} {
                set nearest_distance $distance
                set nearest $out
            }
        }
        if {$nearest eq {}} continue
        $iterm disconnect
        $iterm connect $nearest
        incr moved_down
        puts [format "%s moved down to %s, %.0f um" [[$iterm getInst] getName] [$nearest getName] [dbu $nearest_distance]]
    }
}
puts "$moved_down lone registers moved down to a leaf net"


# Band tree sizing
# Each entry of band_tree_sizes gives a band, a pattern of buffer names and a master: the tree
# builder's buffers below that band's root, gated subtrees included, whose names match take it.
foreach entry $band_tree_sizes {
    lassign $entry band pattern master
    set resized 0
    set pending [list [$block findNet clk_$band]]
    set visited {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net in $visited} continue
        lappend visited $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match *slgcp* $name]} {
                set out [[$inst findITerm GCLK] getNet]
            } elseif {[string match sg13g2_buf_* $name]} {
                set out [[$inst findITerm X] getNet]
                if {![$inst isDoNotTouch] && [string match $pattern [$inst getName]] && $name ne $master} {
                    $inst swapMaster [[ord::get_db] findMaster $master]
                    incr resized
                }
            } else {
                continue
            }
            if {$out ne "NULL"} {
                lappend pending $out
            }
        }
    }
    puts "clk_$band: $resized tree buffers matching $pattern take $master"
}
# Slow clock nets split beside their driver
# After the band tree sizing, so that a resized driver's twin takes its size. In a trial a wire
# buffer of the south register tree drove eight leaf buffers over 1.4 mm of wire, 0.51 ns of slew
# at their inputs at slow, and their registers came 0.5 ns after the band's mean. A driver whose loads see more than clock_net_slew_limit at slow gets a twin on its own
# input net, where that net has room, and the loads are parted between the two by location, so
# no level is added.
estimate_parasitics -placement
set twins 0
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {$inst eq "NULL" || ![regexp {^(clkbuf_|wire|max_length|clock_split_)} [$inst getName]]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lappend loads $iterm
        set worst [expr {max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max])}]
    }
    if {$worst <= $clock_net_slew_limit || [llength $loads] < 2} continue
    set feed [[$inst findITerm A] getNet]
    if {[llength [$feed getITerms]] > $cts_cluster_size} {
        puts [format "%s: %.3f ns of slew at its loads, no room on %s for a twin" [$inst getName] $worst [$feed getName]]
        continue
    }
    set xs [lmap iterm $loads {lindex [inst_center [$iterm getInst]] 0}]
    set ys [lmap iterm $loads {lindex [inst_center [$iterm getInst]] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [inst_center [$iterm getInst]] $axis] $iterm}]]
    set half [expr {[llength $sorted] / 2}]
    set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    set centres {}
    foreach part $parts {
        set sum_x 0
        set sum_y 0
        foreach item $part {
            lassign [inst_center [[lindex $item 1] getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend centres [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
    }
    set twin [new_inst clock_twin_$twins [[$inst getMaster] getName] {*}[lindex $centres 1]]
    set twin_net [new_net clock_twin_${twins}_out]
    connect_pin $twin A $feed
    connect_pin $twin X $twin_net
    foreach item [lindex $parts 1] {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $twin_net
    }
    $inst setLocation {*}[lindex $centres 0]
    puts [format "%s: %.3f ns of slew at its %d loads, twin %s takes %d" [$inst getName] $worst [llength $loads] \
        [$twin getName] [llength [lindex $parts 1]]]
    incr twins
}
puts "$twins clock drivers got a twin"

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts

# Band figures
proc mean_arrival {pins corner} {
    set sum 0.0
    foreach iterm $pins {
        set sum [expr {$sum + [clock_arrival [iterm_name $iterm] clk $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}
proc spread {pins corner} {
    set times [lmap iterm $pins {clock_arrival [iterm_name $iterm] clk $corner}]
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}
set band_registers {north {} south {}}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    if {[$pin getNet] eq "NULL" || [catch {clock_arrival [iterm_name $pin] clk slow}]} continue
    lassign [inst_center $inst] x y
    dict lappend band_registers [band_of $y] $pin
}
puts [format "clk bands at slow: north %.3f ns, south %.3f ns" \
    [mean_arrival [dict get $band_registers north] slow] [mean_arrival [dict get $band_registers south] slow]]
foreach inst [list $split {*}[dict values $band_roots]] {
    $inst setDoNotTouch 1
}

# Macro branches
# Read paths from the macros bind and their address and write paths have over 5 ns to spare, so
# the macros take the earliest clock at hand: the spine rows hang on the trunk, beside the band
# roots, and the angle store row at the top edge on the clk pad buffer. Each macro gets a leaf
# buffer at its clock pins, fed by a buffer for each row of macros (eight at most).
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
set leaf_index 0
set trunk_index 0
set macro_groups {}
foreach group $groups {
    set branch_net [new_net macro_clock_trunk_${trunk_index}_out]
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
        connect_pin $leaf A $branch_net
        connect_pin $leaf X $leaf_net
        foreach iterm $pins {
            $iterm connect $leaf_net
        }
        lappend group_pins {*}$pins
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr leaf_index
    }
    set branch_x [expr {$sum_x / [llength $group]}]
    set branch_y [expr {$sum_y / [llength $group]}]
    set branch [new_inst macro_clock_trunk_$trunk_index $cts_root_buffer $branch_x $branch_y]
    set in_spine [expr {$branch_y > $spine_low - [um 60] && $branch_y < $spine_high + [um 60]}]
    connect_pin $branch A [expr {$in_spine ? $trunk_net : $clock_root}]
    connect_pin $branch X $branch_net
    lappend macro_groups [list $trunk_index [llength $group] [expr {$in_spine ? "trunk" : "pad"}] $group_pins]
    incr trunk_index
}
foreach inst [$block getInsts] {
    if {[string match macro_clock_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Forwarded clock leaf
# The data bits sit behind the shift register's clock gate, so tx_frame and the tx_clk inverter sit
# behind a buffer of the same delay. The gate is moved to the bit registers at the pads, and the
# gate and that buffer share one leaf there. Each feeds a buf_8 with the bit registers or
# tx_frame and the inverter on it, so the tree's insertion delay cancels in the window for every
# bit. The other 28 shift bits hang on a buffer of their own beside the gate, since on the bits'
# buffer their wire gave the bit registers 0.23 ns of clock slew at the typical corner. The leaf
# hangs on the nearest level net of the south gates' tree that has room for one more load. On a
# leaf net of the register tree, as in release 1.3, the 28 shift bits came last in the south band,
# 0.22 ns after the next group at slow.
set gate_pin {}
set frame_pin {}
foreach iterm $tx_clock_pins {
    if {[$iterm getInst] eq $inverter} continue
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
        lappend gate_pin $iterm
    } else {
        lappend frame_pin $iterm
    }
}
if {[llength $gate_pin] != 1 || [llength $frame_pin] != 1} {
    fail "expected one clock gate and one ungated register among the tx clock pins, found [llength $gate_pin] and [llength $frame_pin]"
}
set frame_register [lindex $frame_pin 0]
set bit_registers [lmap iterm $tx_register_pins {if {$iterm eq $frame_register} continue; set iterm}]
set sum_x 0
set sum_y 0
foreach iterm $bit_registers {
    lassign [inst_center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
}
set bits_x [expr {$sum_x / [llength $bit_registers]}]
set bits_y [expr {$sum_y / [llength $bit_registers]}]

set source_net NULL
set best 1e12
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^clkbuf_[0-9]+_[0-9]+_[0-9]+_clk_south$} [[$driver getInst] getName]]} continue
    if {[llength [$net getITerms]] > $cts_cluster_size} continue
    lassign [inst_center [$driver getInst]] x y
    set distance [expr {abs($x - $bits_x) + abs($y - $bits_y)}]
    if {$distance < $best} {
        set best $distance
        set source_net $net
    }
}
if {$source_net eq "NULL"} {
    fail "no level net of the south clk tree with room for the tx leaf"
}
set gate [[lindex $gate_pin 0] getInst]
set gated_net [[$gate findITerm GCLK] getNet]
lassign [inst_center $gate] gate_x gate_y
$gate setLocation $bits_x $bits_y
set tx_leaf [new_inst tx_clock_leaf $macro_clock_buffer $bits_x $bits_y]
set tx_leaf_net [new_net tx_clock_leaf_out]
connect_pin $tx_leaf A $source_net
connect_pin $tx_leaf X $tx_leaf_net
[lindex $gate_pin 0] connect $tx_leaf_net

# Bit registers and the rest of the shift register behind the gate
set bit_buffer [new_inst tx_clock_bits $macro_clock_buffer $bits_x $bits_y]
set bit_net [new_net tx_clock_bits_out]
set others {}
set moved 0
foreach iterm [$gated_net getITerms] {
    if {$iterm eq [$gate findITerm GCLK]} continue
    $iterm disconnect
    if {$iterm ni $tx_register_pins} {
        lappend others [list {*}[inst_center [$iterm getInst]] $iterm]
    } else {
        $iterm connect $bit_net
        incr moved
    }
}
if {$moved != [llength $bit_registers]} {
    fail "$moved of the tx bit registers are on [$gated_net getName]"
}
connect_pin $bit_buffer A $gated_net
connect_pin $bit_buffer X $bit_net
set rest_buffer [new_inst tx_clock_rest $macro_clock_buffer $bits_x $bits_y]
set rest_net [new_net tx_clock_rest_out]
connect_pin $rest_buffer A $gated_net
connect_pin $rest_buffer X $rest_net
set group_index 0
foreach group [split_loads $others 7] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set buffer [new_inst tx_clock_shift_$group_index sg13g2_buf_4 \
        [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set net [new_net tx_clock_shift_${group_index}_out]
    foreach item $group {
        [lindex $item 2] connect $net
    }
    connect_pin $buffer A $rest_net
    connect_pin $buffer X $net
    incr group_index
}

# tx_frame and the inverter behind a buffer matched to the gate, then a buf_8 like the bits'
lassign [inst_center [$frame_register getInst]] frame_x frame_y
lassign [inst_center $inverter] inverter_x inverter_y
set match [new_inst tx_clock_match [lindex $tx_match_cells 0] $bits_x $bits_y]
set match_net [new_net tx_clock_match_out]
connect_pin $match A $tx_leaf_net
connect_pin $match X $match_net
set frame_buffer [new_inst tx_clock_frame $macro_clock_buffer \
    [expr {($frame_x + $inverter_x) / 2}] [expr {($frame_y + $inverter_y) / 2}]]
set frame_net [new_net tx_clock_frame_out]
connect_pin $frame_buffer A $match_net
connect_pin $frame_buffer X $frame_net
$frame_register connect $frame_net
[$inverter findITerm A] connect $frame_net
detailed_placement
set match_lines {}
set best_cell {}
set best_gap 1e9
foreach cell $tx_match_cells {
    $match swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set gaps {}
    foreach corner {slow fast} {
        lappend gaps [expr {[clock_arrival [iterm_name $frame_register] clk $corner] - [mean_arrival $bit_registers $corner]}]
    }
    set gap [tcl::mathfunc::max {*}[lmap value $gaps {expr {abs($value)}}]]
    lappend match_lines [format "tx_match %s frame_minus_bits_slow_ns %.3f fast_ns %.3f" $cell {*}$gaps]
    if {$gap < $best_gap} {
        set best_gap $gap
        set best_cell $cell
    }
}
$match swapMaster [[ord::get_db] findMaster $best_cell]
foreach line $match_lines {
    puts $line
}
puts "tx clock leaf on [[[net_driver $source_net] getInst] getName] ([format %.0f [dbu $best]] um from the bit registers), match $best_cell"
foreach inst [$block getInsts] {
    if {[string match tx_clock_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
$inverter setDoNotTouch 1
estimate_parasitics -placement

# Early output registers
# irq's 2 ns output budget counts from the clk pin, and its 30 mA pad alone takes 4.1 ns into 8 pF
# at the slow corner, which leaves its register no room behind the tree. It is clocked from the
# clk pad buffer instead, ahead of the tree, through a leaf buffer of its own, since the 0.5 mm
# wire from the pad buffer gave its clock pin 0.12 ns of slew at the typical corner. Sign-off
# lists it as a register clocked apart.
set early_lines {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {$name ni $early_clock_registers} continue
    set pin [$inst findITerm CLK]
    $pin disconnect
    lassign [inst_center $inst] x y
    set leaf [new_inst early_clock_leaf_[llength $early_lines] $macro_clock_buffer $x $y]
    set leaf_net [new_net early_clock_leaf_[llength $early_lines]_out]
    connect_pin $leaf A $clock_root
    connect_pin $leaf X $leaf_net
    $pin connect $leaf_net
    $leaf setDoNotTouch 1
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
# registers' mean clock arrival.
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
set previous_delay 0.0
while {$tx_delay < $tx_clock_delay && $delay_cells < 12} {
    set previous_delay $tx_delay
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
# The string keeps the count whose delay lies nearest the target
if {$delay_cells && $tx_delay - $tx_clock_delay > $tx_clock_delay - $previous_delay} {
    incr delay_cells -1
    set last [$block findInst tx_clk_delay_$delay_cells]
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm X] getNet]
    $tx_pad_input disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    $tx_pad_input connect $input
    set tx_delay $previous_delay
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
    if {[regexp {^\d+\s+0\s+flop\s+(\S+)\s+Q(_N)?$} $line -> name]} {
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
    # Late port registers move up the tree, a level at a time, where the level has room
    foreach inst $port_insts {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [catch {clock_arrival [iterm_name $pin] $clock slow} time]} continue
        set steps 0
        while {$time - $mean > $port_skew_target && $steps < 3} {
            set driver [net_driver [$pin getNet]]
            if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
            set upper [[[$driver getInst] findITerm A] getNet]
            if {[llength [$upper getITerms]] > $cts_cluster_size} break
            $pin disconnect
            $pin connect $upper
            incr steps
            estimate_parasitics -placement
            set time [clock_arrival [iterm_name $pin] $clock slow]
        }
        if {$steps} {
            lappend skew_lines [format "port_clock %s %s late, %d levels up, arrival_slow_ns %.3f mean_ns %.3f" \
                $clock [$inst getName] $steps $time $mean]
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

# Leaf drive
# A clock gate drove the three registers of its gated net over 0.3 mm in a trial, which left one
# register's clock at 0.27 ns of slew at slow. Each driver of a register clock pin over the leaf
# slew limit at slow is strengthened: a tree buffer takes the root buffer's master, and behind any
# other driver (a clock gate, a root-size or fixed buffer, a delay cell) the registers over the
# limit get a root buffer at their centre. In a trial with 600 um clock wires a register hung on
# a tree level's net beside six leaf buffers, 0.17 ns of slew at slow, and a buffer at the
# centre of all seven loads left it there. Up to four passes, each on a new estimate.
set strengthened {}
set gate_buffers 0
for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    set seen_nets {}
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm CLK]
        set net [$pin getNet]
        if {$net eq "NULL" || $net in $seen_nets} continue
        if {[get_property [get_pins [iterm_name $pin]] slew_max] <= $leaf_slew_limit} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        lappend seen_nets $net
        if {[string match sg13g2_buf_* $master] && $master ne $cts_root_buffer && ![$source isDoNotTouch]} {
            $source swapMaster [[ord::get_db] findMaster $cts_root_buffer]
        } else {
            set loads {}
            set sum_x 0
            set sum_y 0
            foreach iterm [$net getITerms] {
                if {$iterm eq $driver || [$iterm getMTerm] ne [[[$iterm getInst] getMaster] findMTerm CLK]
                    || ![regexp {^sg13g2_s?dfr} [[[$iterm getInst] getMaster] getName]]
                    || [get_property [get_pins [iterm_name $iterm]] slew_max] <= $leaf_slew_limit} continue
                lappend loads $iterm
                lassign [inst_center [$iterm getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set buffer [new_inst clock_gate_buffer_$gate_buffers $cts_root_buffer \
                [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
            set buffered [new_net clock_gate_buffer_${gate_buffers}_out]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $buffered
            }
            connect_pin $buffer A $net
            connect_pin $buffer X $buffered
            incr gate_buffers
        }
        lappend strengthened "[$source getName] ($master)"
        incr changed
    }
    if {!$changed} break
    detailed_placement
}
puts "[llength $strengthened] clock drivers strengthened for register clock slew in $pass passes, $gate_buffers of them by a buffer at their loads"
foreach name $strengthened {
    puts "  leaf drive: $name"
}

# Band balance
# Taken once every clock load is in place. The tree builder and the wire repairs give some branches
# more buffers than the rest: in a tree-stage trial the south band's register tree reached the BIST
# collar registers along the spine's south edge, up to 1.1 mm west of its root, through eight
# buffers, two of them wire buffers, and their leaf buffers' registers came 0.26 to 0.42 ns after
# the band's mean, so the band's register arrivals spread over 0.68 ns at slow against the 0.50 ns
# that the final layout is held to. A unit is a clock gate, a buffer whose loads are all registers
# (the tree builder's dummy loads aside), or a register, hanging on a band's ungated tree. A unit
# whose registers' mean arrival lies more than band_balance_limit ahead of the band's mean moves
# its clock pin to the net of the same band's tree, within band_balance_distance and with room for
# one more load, whose driver's output arrival and wire length bring that mean nearest the band's;
# no cell is added. Each pass takes at most one new load on a net and is timed again, and a pass
# that widens its band's spread is undone and ends that band's moves. Late units are not moved up
# the tree: in the trial the long wires that such moves hung on upper nets slowed the branches below
# them, and the pass widened the spread from 0.683 to 0.727 ns.
proc balance_is_register {inst} {
    set name [string map {\\ {}} [$inst getName]]
    return [expr {[regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]] && $name ni $::early_clock_registers \
        && ![regexp $::spare_cell_names $name]}]
}
# The tree builder's dummy loads, whose outputs are left open
proc balance_dummy {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}
# Band registers below a net, through buffers and gates
proc balance_registers {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *slgcp* $master]} {
                set out [[$inst findITerm GCLK] getNet]
            } elseif {[string match sg13g2_buf_* $master]} {
                set out [[$inst findITerm X] getNet]
            } else {
                if {[balance_is_register $inst]} {
                    lappend registers $iterm
                }
                continue
            }
            if {$out ne "NULL"} {
                lappend pending $out
            }
        }
    }
    return $registers
}
# Ungated nets of a band's tree and the units hanging on them, each unit as {clock pin, registers}
proc balance_units {band} {
    set nets {}
    set leaf_nets {}
    set units {}
    set pending [list [$::block findNet clk_$band]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *slgcp* $master]} {
                set registers [balance_registers [[$inst findITerm GCLK] getNet]]
                if {[llength $registers]} {
                    lappend units [list $iterm $registers]
                }
            } elseif {[string match sg13g2_buf_* $master]} {
                set out [[$inst findITerm X] getNet]
                if {$out eq "NULL"} continue
                set leaf 1
                set registers {}
                foreach load [$out getITerms] {
                    if {[$load isOutputSignal] || [balance_dummy [$load getInst]]} continue
                    if {![regexp {^sg13g2_s?dfr} [[[$load getInst] getMaster] getName]]} {
                        set leaf 0
                    } elseif {[balance_is_register [$load getInst]]} {
                        lappend registers $load
                    }
                }
                if {!$leaf} {
                    lappend pending $out
                } elseif {[llength $registers]} {
                    lappend nets $out
                    lappend leaf_nets $out
                    lappend units [list $iterm $registers]
                }
            } elseif {[balance_is_register $inst]} {
                lappend units [list $iterm [list $iterm]]
            }
        }
    }
    return [list $nets $units $leaf_nets]
}
proc balance_spread {units} {
    set times {}
    foreach unit $units {
        foreach iterm [lindex $unit 1] {
            lappend times [clock_arrival [iterm_name $iterm] clk slow]
        }
    }
    return [list [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
        [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]]
}
set balance_moved 0
set balance_open {north south}
set balance_last {}
for {set pass 1} {$pass <= $band_balance_passes + 1 && [llength $balance_open]} {incr pass} {
    estimate_parasitics -placement
    foreach band $balance_open {
        lassign [balance_units $band] nets units
        lassign [balance_spread $units] band_spread band_mean
        if {[dict exists $balance_last $band] && $band_spread > [lindex [dict get $balance_last $band] 0]} {
            lassign [dict get $balance_last $band] before moves
            foreach move $moves {
                lassign $move iterm old_net
                $iterm disconnect
                $iterm connect $old_net
                incr balance_moved -1
            }
            puts [format "band_balance %s pass %d: spread %.3f ns over %.3f before it, its %d moves undone" \
                $band $pass $band_spread $before [llength $moves]]
            set balance_open [lsearch -all -inline -not -exact $balance_open $band]
            continue
        }
        if {$pass > $band_balance_passes} continue
        puts [format "band_balance %s pass %d: %d units on %d ungated nets, mean %.3f ns, spread %.3f ns at slow" \
            $band $pass [llength $units] [llength $nets] $band_mean $band_spread]
        # Wire delay per um on the band's nets, fitted through zero over their buffer and gate loads
        set sum_dt 0.0
        set sum_dd 0.0
        set drivers {}
        foreach net $nets {
            set driver [net_driver $net]
            if {$driver eq "NULL" || [$driver getInst] eq "NULL"} continue
            set out_time [clock_arrival [iterm_name $driver] clk slow]
            lassign [inst_center [$driver getInst]] driver_x driver_y
            dict set drivers $net [list $out_time $driver_x $driver_y [llength [$net getITerms]]]
            foreach load [$net getITerms] {
                if {[$load isOutputSignal] || ![regexp {^sg13g2_(buf_|slgcp)} [[[$load getInst] getMaster] getName]]} continue
                lassign [inst_center [$load getInst]] x y
                set distance [dbu [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
                set sum_dt [expr {$sum_dt + $distance * ([clock_arrival [iterm_name $load] clk slow] - $out_time)}]
                set sum_dd [expr {$sum_dd + $distance * $distance}]
            }
        }
        set wire_delay [expr {$sum_dd > 0 ? max(0.0, $sum_dt / $sum_dd) : 0.0}]
        # Units off the limit, farthest first
        set off {}
        foreach unit $units {
            lassign $unit pin registers
            set sum 0.0
            foreach iterm $registers {
                set sum [expr {$sum + [clock_arrival [iterm_name $iterm] clk slow]}]
            }
            set deviation [expr {$sum / [llength $registers] - $band_mean}]
            if {$deviation < -$band_balance_limit} {
                lappend off [list [expr {abs($deviation)}] $deviation $pin [llength $registers]]
            }
        }
        set taken {}
        set moves {}
        foreach item [lsort -real -decreasing -index 0 $off] {
            lassign $item size deviation pin count
            set inst [$pin getInst]
            set own_net [$pin getNet]
            if {[$inst isDoNotTouch] || [$own_net isDoNotTouch]} continue
            set own_out {}
            if {[$inst findITerm X] ne "NULL"} {
                set own_out [[$inst findITerm X] getNet]
            }
            set pin_time [clock_arrival [iterm_name $pin] clk slow]
            lassign [inst_center $inst] x y
            set best {}
            set best_deviation $size
            dict for {net facts} $drivers {
                lassign $facts out_time driver_x driver_y loads
                if {$net eq $own_net || $net eq $own_out || $net in $taken || [$net isDoNotTouch] || $loads > $cts_cluster_size} continue
                set distance [dbu [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
                if {$distance > $band_balance_distance} continue
                set predicted [expr {$deviation - $pin_time + $out_time + $wire_delay * $distance}]
                if {abs($predicted) < $best_deviation} {
                    set best_deviation [expr {abs($predicted)}]
                    set best [list $net $predicted $distance]
                }
            }
            if {![llength $best] || $size - $best_deviation < $band_balance_gain} {
                puts [format "band_balance %s pass %d: %s (%d registers, %+.3f ns) stays, %s" $band $pass [iterm_name $pin] \
                    $count $deviation [expr {[llength $best] ? [format "best %s at %+.3f ns" [[lindex $best 0] getName] [lindex $best 1]] : "no net with room within reach"}]]
                continue
            }
            lassign $best net predicted distance
            $pin disconnect
            $pin connect $net
            lappend taken $net
            lappend moves [list $pin $own_net]
            incr balance_moved
            puts [format "band_balance %s pass %d: %s (%d registers, %+.3f ns) from %s to %s, %.0f um, %+.3f ns predicted" \
                $band $pass [iterm_name $pin] $count $deviation [$own_net getName] [$net getName] $distance $predicted]
        }
        dict set balance_last $band [list $band_spread $moves]
        if {![llength $moves]} {
            set balance_open [lsearch -all -inline -not -exact $balance_open $band]
        }
    }
}

# Stand-ins
# A unit more than band_balance_limit after its band's mean, such as a leaf buffer of that far
# register row, whose neighbours are either the gates' tree (a gate and a subtree ahead of the gated
# registers) or leaves of its own late branch, hangs instead on the latest net of its band's tree
# within band_balance_reach that is still over the limit ahead of it, a leaf net excepted, behind a
# string of tree buffers that stands in for the gate and subtree of its gated neighbours. The string
# stands at that net's driver, so the net takes one short load and the string's last stage drives
# the wire to the unit. Each round times the strings again and adds a stage at the head of a string
# whose unit is more than half the limit ahead of the mean, or takes one where it is as far after,
# up to band_balance_stages stages.
proc balance_unit_deviation {unit band_mean} {
    set sum 0.0
    foreach iterm [lindex $unit 1] {
        set sum [expr {$sum + [clock_arrival [iterm_name $iterm] clk slow]}]
    }
    return [expr {$sum / [llength [lindex $unit 1]] - $band_mean}]
}
set stand_ins {}
set stand_in_count 0
estimate_parasitics -placement
foreach band {north south} {
    lassign [balance_units $band] nets units leaf_nets
    lassign [balance_spread $units] band_spread band_mean
    set taken {}
    foreach unit $units {
        lassign $unit pin registers
        set deviation [balance_unit_deviation $unit $band_mean]
        if {$deviation <= $band_balance_limit} continue
        set inst [$pin getInst]
        set own_net [$pin getNet]
        if {[$inst isDoNotTouch] || [$own_net isDoNotTouch]} continue
        set pin_time [clock_arrival [iterm_name $pin] clk slow]
        lassign [inst_center $inst] x y
        # The latest net within reach that is still early enough to need a string
        set best {}
        set best_predicted -1e9
        foreach net $nets {
            set driver [net_driver $net]
            if {$driver eq "NULL" || $net eq $own_net || $net in $taken || $net in $leaf_nets || [$net isDoNotTouch]
                || [llength [$net getITerms]] > $cts_cluster_size} continue
            if {[$inst findITerm X] ne "NULL" && $net eq [[$inst findITerm X] getNet]} continue
            lassign [inst_center [$driver getInst]] driver_x driver_y
            set distance [dbu [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
            if {$distance > $band_balance_reach} continue
            set predicted [expr {$deviation - $pin_time + [clock_arrival [iterm_name $driver] clk slow]}]
            if {$predicted < -$band_balance_limit && $predicted > $best_predicted} {
                set best_predicted $predicted
                set best $net
            }
        }
        if {$best eq {}} {
            puts [format "band_balance %s: %s (%d registers, %+.3f ns) has no earlier net within reach" $band \
                [iterm_name $pin] [llength $registers] $deviation]
            continue
        }
        lappend taken $best
        lassign [inst_center [[net_driver $best] getInst]] x y
        set cell [new_inst band_stand_in_$stand_in_count $cts_tree_buffer $x $y]
        set cell_net [new_net band_stand_in_${stand_in_count}_out]
        incr stand_in_count
        connect_pin $cell A $best
        $pin disconnect
        $pin connect $cell_net
        connect_pin $cell X $cell_net
        lappend stand_ins [list $band $unit $best [list $cell] $own_net]
        puts [format "band_balance %s: %s (%d registers, %+.3f ns) from %s to a string on %s, %+.3f ns ahead of it" $band \
            [iterm_name $pin] [llength $registers] $deviation [$own_net getName] [$best getName] $best_predicted]
    }
}
for {set round 1} {$round <= 2 * $band_balance_stages && [llength $stand_ins]} {incr round} {
    estimate_parasitics -placement
    set means {}
    foreach band {north south} {
        lassign [balance_units $band] nets units
        dict set means $band [lindex [balance_spread $units] 1]
    }
    set changed 0
    set next {}
    foreach item $stand_ins {
        lassign $item band unit net cells
        lassign $unit pin registers
        set deviation [balance_unit_deviation $unit [dict get $means $band]]
        if {$deviation < -$band_balance_limit / 2 && [llength $cells] < $band_balance_stages} {
            # One more stage at the head of the string
            set head [lindex $cells 0]
            lassign [inst_center $head] x y
            set cell [new_inst band_stand_in_$stand_in_count $cts_tree_buffer $x $y]
            set cell_net [new_net band_stand_in_${stand_in_count}_out]
            incr stand_in_count
            connect_pin $cell A $net
            connect_pin $head A $cell_net
            connect_pin $cell X $cell_net
            set cells [linsert $cells 0 $cell]
            incr changed
        } elseif {$deviation > $band_balance_limit / 2 && [llength $cells] > 1} {
            # One stage fewer
            set head [lindex $cells 0]
            set head_out [[$head findITerm X] getNet]
            connect_pin [lindex $cells 1] A $net
            [$head findITerm A] disconnect
            [$head findITerm X] disconnect
            odb::dbInst_destroy $head
            odb::dbNet_destroy $head_out
            set cells [lrange $cells 1 end]
            incr changed
        }
        puts [format "band_balance %s round %d: %s, %d stages, %+.3f ns before the round" $band $round [iterm_name $pin] \
            [llength $cells] $deviation]
        lappend next [list $band $unit $net $cells]
    }
    set stand_ins $next
    if {!$changed} break
}
if {$stand_in_count} {
    detailed_placement
}

# Buffers left without a load
# The balance moves units' clock pins off their nets, and the stand-ins move leaf buffers off wire
# buffers, so a buffer can be left driving nothing. In the twenty-fifth clean run three leaf buffers
# and three wire buffers of the south tree were, and the final layout's data transition check
# failed on their nets, which have no wire. Each such buffer is removed, and so in turn is a buffer
# that drives only those.
proc unloaded_buffers {} {
    set buffers {}
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]
                || [regexp $::spare_cell_names [$inst getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && [llength [$out getITerms]] == 1 && ![llength [$out getBTerms]]} {
            lappend buffers $inst
        }
    }
    return $buffers
}
set unloaded_removed 0
while {[llength [set unloaded [unloaded_buffers]]]} {
    foreach inst $unloaded {
        set out [[$inst findITerm X] getNet]
        puts "[$inst getName] ([[$inst getMaster] getName]) drives no load on [$out getName]: removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr unloaded_removed
    }
}
puts "band_balance: $unloaded_removed buffers without a load removed"

estimate_parasitics -placement
foreach band {north south} {
    lassign [balance_units $band] nets units
    lassign [balance_spread $units] band_spread band_mean
    puts [format "band_balance %s: mean %.3f ns, spread %.3f ns at slow after the balance" $band $band_mean $band_spread]
}
puts "band_balance: [llength $stand_ins] units behind stand-in strings"
puts "band_balance: $balance_moved clock pins moved"


# Band offset
# The final layout has put the south band's mean further after the north band's than the tree
# stage's estimate does: 0.114 ns at the tree stage and 0.241 ns on sign-off's parasitics in the
# twenty-first and twenty-second clean runs, since the trunk up the channel to the north root comes
# out lighter routed on its spacing rule than estimated, against a limit of 0.25 ns. While the
# south band's mean at slow lies more than band_offset_target after the north band's, the north
# band's net gets one more root buffer stage ahead of its tree, at most band_offset_stages of them.
# In a trial on the tree stage's database one stage put the north band 0.100 ns later and left its
# spread as it was.
proc band_mean {band} {
    lassign [balance_units $band] nets units
    return [lindex [balance_spread $units] 1]
}
set offset_stages 0
while {$offset_stages < $band_offset_stages} {
    estimate_parasitics -placement
    set offset [expr {[band_mean south] - [band_mean north]}]
    puts [format "band_offset %.3f ns at slow with %d stages ahead of the north tree" $offset $offset_stages]
    if {$offset <= $band_offset_target} break
    set net [$block findNet clk_north]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    lassign [inst_center [[lindex $loads 0] getInst]] x y
    set cell [new_inst band_offset_stage_$offset_stages $cts_root_buffer $x $y]
    set cell_net [new_net band_offset_stage_${offset_stages}_out]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $cell_net
    }
    connect_pin $cell A $net
    connect_pin $cell X $cell_net
    incr offset_stages
}
if {$offset_stages} {
    detailed_placement
    estimate_parasitics -placement
    puts [format "band_offset %.3f ns at slow with %d stages ahead of the north tree" \
        [expr {[band_mean south] - [band_mean north]}] $offset_stages]
}

# Tree figures for the stage report
# Taken once every clock load is in place. A register clock pin over 0.16 ns of slew at slow
# stops the stage, as sign-off allows 0.15 ns at the typical corner.
estimate_parasitics -placement
set register_latency [mean_clock_arrival clk slow]
# The irq and tx registers are clocked apart from the bands on purpose, and the spare flops do no work.
foreach band {north south} {
    dict set band_registers $band [lmap iterm [dict get $band_registers $band] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {$iterm in $tx_register_pins || $name in $early_clock_registers || [regexp $spare_cell_names $name]} continue
        set iterm
    }]
}
set tree_lines [list [format "clk_bands north_slow_ns %.3f south_slow_ns %.3f" \
    [mean_arrival [dict get $band_registers north] slow] [mean_arrival [dict get $band_registers south] slow]]]
foreach inst [list $split {*}[dict values $band_roots]] {
    lassign [inst_center $inst] x y
    lappend tree_lines [format "clk_trunk %s at %.1f %.1f um" [$inst getName] [dbu $x] [dbu $y]]
}
foreach corner {slow fast} {
    foreach band {north south} {
        set pins [dict get $band_registers $band]
        lappend tree_lines [format "clk_tree %s registers %d %s mean_ns %.3f spread_ns %.3f" \
            $band [llength $pins] $corner [mean_arrival $pins $corner] [spread $pins $corner]]
    }
    foreach item $macro_groups {
        lassign $item index count source pins
        lappend tree_lines [format "macro_branch_%d macros %d on %s %s mean_ns %.3f spread_ns %.3f" \
            $index $count $source $corner [mean_arrival $pins $corner] [spread $pins $corner]]
    }
    lappend tree_lines [format "tx_leaf registers 5 %s frame_ns %.3f bits_mean_ns %.3f" $corner \
        [clock_arrival [iterm_name $frame_register] clk $corner] [mean_arrival $bit_registers $corner]]
}
set worst_slew 0.0
set worst_pin {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} continue
    set slew [get_property [get_pins [iterm_name [$inst findITerm CLK]]] slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [iterm_name [$inst findITerm CLK]]
    }
}
lappend tree_lines [format "register_clock_slew_slow_ns %.3f at %s" $worst_slew $worst_pin]
foreach line $tree_lines {
    puts $line
}
if {$worst_slew > 0.16} {
    fail "clock slew [format %.3f $worst_slew] ns at $worst_pin at slow"
}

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
foreach line [concat $tree_lines $match_lines] {
    puts $report $line
}
foreach line [concat $reset_lines $early_lines] {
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

# Spacing rule above the leaf level
# Every clock net that drives another clock cell (the pads' nets, the roots and trunks, the macro
# row trunks, the gates' trees) is routed at twice the minimum spacing, which about halves its
# coupling. Leaf nets into registers and macros keep the default rule. The trunks also took twice
# the width in a clean run, where an ECO round's antenna diode on the clk pad buffer's net left
# that net and the trunk unconnected (DRT-0206), so every rule net keeps the default width.
create_ndr -name $clock_ndr -spacing $clock_ndr_spacing -width $clock_ndr_width
set ndr [$block findNonDefaultRule $clock_ndr]

# The clock network is the timer's: the trunks that the stage builds itself are still signal nets in
# the database here.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}
set ndr_nets 0
set leaf_nets 0
foreach net [$block getNets] {
    if {![dict exists $clock_nets [$net getName]]} continue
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
    if {!$upper} {
        incr leaf_nets
        continue
    }
    $net setNonDefaultRule $ndr
    incr ndr_nets
}
puts "$ndr_nets clock nets above the leaf level on $clock_ndr, $leaf_nets leaf nets on the default rule"
set report [open $build_dir/reports/4_1_cts.txt a]
puts $report "clock_ndr_nets $ndr_nets"
puts $report "clock_leaf_nets $leaf_nets"
close $report

# Every register and clock gate has a clock: the tree builder's own gate cloning had left a
# clone's clock pin unconnected in a trial.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(s?dfr|s?lgcp)} $master]} continue
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        fail "[$inst getName] ($master) has no clock at the end of the tree stage"
    }
}

# Every buffer drives a load, since the band offset and the repairs follow the sweep above
foreach inst [unloaded_buffers] {
    fail "[$inst getName] drives no load at the end of the tree stage"
}

write_stage 4_1_cts
