# Scan chains: balanced, stitched by clock net and location, ends on the test-mode output muxes

source flow/backend/lib.tcl
load_stage [stage_input]
read_constraints $flow_sdc
set block [ord::get_db_block]

# Clock source of a clock pin
# Walks back through buffers, inverters and clock gates to a port, and counts the inversions.
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return {}
        }
        foreach port [$net getBTerms] {
            return [list [$port getName] $inverted]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_IOPad* {
                set outside [[$inst findITerm pad] getNet]
                foreach port [$outside getBTerms] {
                    return [list [$port getName] $inverted]
                }
                return {}
            }
            sg13g2_inv_* {
                set inverted [expr {!$inverted}]
                set input A
            }
            sg13g2_buf_* - sg13g2_dlygate* {
                set input A
            }
            sg13g2_slgcp_* - sg13g2_lgcp_* {
                set input CLK
            }
            default {
                fail "clock of [[$iterm getInst] getName] passes [$inst getName] ($master), which the tracer does not know"
            }
        }
        set net [[$inst findITerm $input] getNet]
    }
    return {}
}

# Hilbert index of a point on a 2^order grid
proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Address registers with a scan output of their own
# The registers that drive the weight macros' address pins, through buffers if any, become flops
# with an inverted output, and the chain leaves them from that output, so that the address nets
# keep the macro pin as their only load. Each such link inverts the chain's data; the chain file
# counts the inversions.
set separate_master [[ord::get_db] findMaster $scan_separate_output_cell]
if {$separate_master eq "NULL" || [$separate_master findMTerm Q_N] eq "NULL"} {
    fail "no cell $scan_separate_output_cell with an output Q_N"
}
set separate_names {}
set separate_pins 0
set separate_macros 0
foreach macro [$block getInsts] {
    if {![regexp $scan_separate_output_macros [string map {\\ {}} [$macro getName]]]} continue
    incr separate_macros
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp $scan_separate_output_pins $pin]} continue
        if {[$iterm getNet] eq "NULL"} {
            fail "[$macro getName]/$pin is not connected"
        }
        set net [$iterm getNet]
        for {set depth 0} {$depth < 8} {incr depth} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                fail "the net at [$macro getName]/$pin has no driver"
            }
            set inst [$driver getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
            set net [[$inst findITerm A] getNet]
        }
        if {![string match $scan_flop_pattern [[$inst getMaster] getName]] || [$driver getMTerm] ne [[$inst getMaster] findMTerm Q]} {
            fail "[$macro getName]/$pin is driven by [$inst getName] ([[$inst getMaster] getName]), not by a scan flop's Q"
        }
        incr separate_pins
        if {[$inst getName] ni $separate_names} {
            lappend separate_names [$inst getName]
        }
    }
}
if {$separate_macros == 0 || $separate_pins == 0} {
    fail "no pin matching $scan_separate_output_pins on a macro matching $scan_separate_output_macros"
}
set separate_flops {}
foreach name $separate_names {
    set old [$block findInst $name]
    set connections {}
    foreach iterm [$old getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$old getLocation]
    set orient [$old getOrient]
    set status [$old getPlacementStatus]
    odb::dbInst_destroy $old
    set new [odb::dbInst_create $block $separate_master $name]
    if {$new eq "NULL"} {
        fail "cannot create $name as a $scan_separate_output_cell"
    }
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
    foreach {pin net} $connections {
        connect_pin $new $pin $net
    }
    lappend separate_flops $new
}
puts "[llength $separate_flops] registers on $separate_pins address pins of $separate_macros macros take $scan_separate_output_cell and shift out from Q_N"

# Scan flops by clock and phase
set core [$block getCoreArea]
set order 9
set cell_x [expr {double([$core dx]) / (1 << $order)}]
set cell_y [expr {double([$core dy]) / (1 << $order)}]
array set domain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
    # Spare flops stay off the chains, whatever their cell
    if {[regexp $spare_cell_names [$inst getName]]} continue
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq {}} {
        fail "cannot trace the clock of [$inst getName]"
    }
    lassign $source clock inverted
    lassign [inst_center $inst] x y
    set gx [expr {min((1 << $order) - 1, max(0, int(($x - [$core xMin]) / $cell_x)))}]
    set gy [expr {min((1 << $order) - 1, max(0, int(($y - [$core yMin]) / $cell_y)))}]
    lappend domain_flops($clock) [list [hilbert_index $order $gx $gy] $inverted $inst [[[$inst findITerm CLK] getNet] getName] $gx $gy]
    incr scan_flops
}

# Clock nets in chain order
# Neighbours on a chain that hang on different clock gates differ by the gates' subtrees, and in
# a tree-stage trial 98% of the scan hold buffers sat on such links: the history rows' gates
# interleave in placement, and the chains crossed from one gate's registers to another's 3,113
# times. Each clock's flops are therefore taken one clock net at a time, the nets ordered along
# the curve by their registers' centre, and each net's flops along the curve.
proc gate_order {flops} {
    global order
    array set sum_x {}
    array set sum_y {}
    array set count {}
    foreach flop $flops {
        lassign $flop index inverted inst net x y
        if {![info exists count($net)]} {
            set sum_x($net) 0
            set sum_y($net) 0
            set count($net) 0
        }
        incr sum_x($net) $x
        incr sum_y($net) $y
        incr count($net)
    }
    set rank {}
    foreach net [array names count] {
        lappend rank [list [hilbert_index $order [expr {$sum_x($net) / $count($net)}] [expr {$sum_y($net) / $count($net)}]] $net]
    }
    set keyed {}
    set position 0
    foreach item [lsort -integer -index 0 $rank] {
        set net_rank([lindex $item 1]) $position
        incr position
    }
    foreach flop $flops {
        lset flop 0 [expr {$net_rank([lindex $flop 3]) * (1 << (2 * $order)) + [lindex $flop 0]}]
        lappend keyed $flop
    }
    return [list [lsort -integer -index 0 $keyed] [array size count]]
}
foreach clock [array names domain_flops] {
    puts "$clock: [llength $domain_flops($clock)] scan flops"
}

# Chain members
# The flops of each clock are cut into equal runs along the Hilbert curve, so each chain covers
# one compact region. Inside a chain the rising-edge flops come first, then a lockup latch,
# then the falling-edge flops, so every flop holds one bit of the shift.
set chain_clocks {}
foreach chain $scan_chains {
    lassign $chain index clock
    dict lappend chain_clocks $clock $index
}
array set members {}
dict for {clock indices} $chain_clocks {
    if {![info exists domain_flops($clock)]} {
        fail "no scan flop on $clock"
    }
    lassign [gate_order $domain_flops($clock)] flops nets
    puts "$clock: [llength $flops] scan flops on $nets clock nets"
    set count [llength $flops]
    set parts [llength $indices]
    set start 0
    foreach index $indices part [lsearch -all $indices *] {
        set end [expr {($part + 1) * $count / $parts}]
        set run [lrange $flops $start [expr {$end - 1}]]
        set start $end
        set falling {}
        set rising {}
        foreach flop $run {
            if {[lindex $flop 1]} {
                lappend falling [lindex $flop 2]
            } else {
                lappend rising [lindex $flop 2]
            }
        }
        set members($index) [list $falling $rising]
    }
    unset domain_flops($clock)
}
if {[array size domain_flops]} {
    fail "scan flops on clocks without a chain: [array names domain_flops]"
}

# Orientation and chain ends
# Each run starts at the end nearer its scan input pad. A chain must not end on the first stage
# of a synchronizer, so the last such flop is swapped with the nearest earlier flop.
set test_mode_net [pad_core_net test_mode]
# The scan enable is the top's scan_enable net, scan_en qualified by test_mode: the logic that
# drives it, a few gates at most, must read the two pads and nothing else.
set scan_enable_net [[ord::get_db_block] findNet scan_enable]
if {$scan_enable_net eq "NULL"} {
    fail "no net scan_enable, the top's qualified scan enable"
}
set qualifier_pads {}
set qualifier_cells 0
set pending [list $scan_enable_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        fail "net [$net getName] in the scan enable's fan-in has no driver"
    }
    set inst [$driver getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend qualifier_pads [$inst getName]
        continue
    }
    if {[incr qualifier_cells] > 4} {
        fail "scan_enable is driven by more than 4 cells"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}
set expected_pads [lsort [list [[pad_of_port scan_en] getName] [[pad_of_port test_mode] getName]]]
if {[lsort -unique $qualifier_pads] ne $expected_pads} {
    fail "scan_enable is driven from the pads [lsort -unique $qualifier_pads], not from $expected_pads"
}
puts "scan enable: net scan_enable, $qualifier_cells cells from $expected_pads"
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain clock scan_in scan_out flops inversions"
set chain_lines {}
set scan_wire 0
foreach chain $scan_chains {
    lassign $chain index clock scan_in scan_out
    lassign $members($index) falling rising
    set in_point [inst_center [pad_of_port $scan_in]]
    set sequence [concat $rising $falling]
    if {[llength $sequence] == 0} {
        fail "chain $index is empty"
    }
    set head [inst_center [lindex $sequence 0]]
    set tail [inst_center [lindex $sequence end]]
    if {[distance $tail $in_point] < [distance $head $in_point]} {
        set falling [lreverse $falling]
        set rising [lreverse $rising]
    }
    set group [expr {[llength $falling] ? "falling" : "rising"}]
    set last_group [set $group]
    if {[string match $synchronizer_first_stage [[lindex $last_group end] getName]]} {
        set swap -1
        for {set i [expr {[llength $last_group] - 2}]} {$i >= 0} {incr i -1} {
            if {![string match $synchronizer_first_stage [[lindex $last_group $i] getName]]} {
                set swap $i
                break
            }
        }
        if {$swap < 0} {
            fail "chain $index holds only synchronizer first stages at its end"
        }
        set moved [lindex $last_group $swap]
        set last_group [lreplace $last_group $swap $swap [lindex $last_group end]]
        lset last_group end $moved
        set $group $last_group
    }

    # Stitching
    set previous [pad_core_net $scan_in]
    lassign [core_point_near [pad_of_port $scan_in]] pad_x pad_y
    for {set i 0} {$i < $scan_input_delay_cells} {incr i} {
        set cell [new_inst scan_in_delay_${index}_$i $scan_input_delay_cell $pad_x $pad_y]
        set delayed [new_net scan_in_delay_${index}_${i}_out]
        connect_pin $cell A $previous
        connect_pin $cell X $delayed
        set previous $delayed
    }
    set order_index 0
    set inversions 0
    set lines {}
    set last_point $in_point
    foreach flop [concat $rising $falling] {
        if {$flop eq [lindex $falling 0] && [llength $rising]} {
            # The latch is open while the clock is low. It holds the last rising-edge flop's
            # bit through the high phase, so the falling-edge flop after it takes that bit and
            # not the one launched on the same rising edge.
            set last_rising [lindex $rising end]
            lassign [inst_center $last_rising] x y
            set latch [new_inst scan_lockup_$index $scan_lockup_cell $x $y]
            set tie [new_inst scan_lockup_${index}_tie sg13g2_tiehi $x $y]
            set tie_net [new_net scan_lockup_${index}_reset_n]
            connect_pin $tie L_HI $tie_net
            connect_pin $latch RESET_B $tie_net
            connect_pin $latch GATE_N [[$last_rising findITerm CLK] getNet]
            connect_pin $latch D $previous
            set previous [new_net scan_lockup_${index}_q]
            connect_pin $latch Q $previous
            lappend lines "$index $order_index lockup [$latch getName] Q"
            incr order_index
            puts "chain $index: lockup latch between [llength $rising] rising-edge and [llength $falling] falling-edge flops"
        }
        connect_pin $flop SCD $previous
        connect_pin $flop SCE $scan_enable_net
        set output Q
        if {$flop in $separate_flops} {
            set output Q_N
            set previous [new_net "scan_[$flop getName]_qn"]
            connect_pin $flop Q_N $previous
            incr inversions
        } else {
            set previous [[$flop findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [new_net "scan_[$flop getName]_q"]
                connect_pin $flop Q $previous
            }
        }
        set scan_wire [expr {$scan_wire + [distance $last_point [inst_center $flop]]}]
        set last_point [inst_center $flop]
        lappend lines "$index $order_index flop [$flop getName] $output"
        incr order_index
    }

    # Scan output mux
    # The RTL ties the scan side of the output muxes low, and synthesis may fold that mux away.
    # A mux whose test input is still a tie cell is reconnected; otherwise one is put in front of the pad.
    set pad [pad_of_port $scan_out]
    set pad_input [$pad findITerm c2p]
    set functional [$pad_input getNet]
    set driver [net_driver $functional]
    set reconnected 0
    if {$driver ne "NULL" && [string match sg13g2_mux2* [[[$driver getInst] getMaster] getName]]} {
        set mux [$driver getInst]
        if {[[$mux findITerm S] getNet] eq $test_mode_net} {
            set tied [[$mux findITerm A1] getNet]
            set tie [net_driver $tied]
            if {$tie ne "NULL" && [[[$tie getInst] getMaster] getName] eq "sg13g2_tielo"} {
                connect_pin $mux A1 $previous
                if {[llength [$tied getITerms]] == 1} {
                    odb::dbInst_destroy [$tie getInst]
                    odb::dbNet_destroy $tied
                }
                set reconnected 1
                puts "chain $index: reconnected [$mux getName]/A1"
            }
        }
    }
    if {!$reconnected} {
        lassign [core_point_near $pad] x y
        set mux [new_inst scan_out_mux_$index $scan_mux_cell $x $y]
        set pad_net [new_net scan_out_pad_$index]
        $pad_input disconnect
        $pad_input connect $pad_net
        connect_pin $mux X $pad_net
        connect_pin $mux A0 $functional
        connect_pin $mux A1 $previous
        connect_pin $mux S $test_mode_net
        puts "chain $index: inserted [$mux getName] before [$pad getName]"
    }
    set scan_wire [expr {$scan_wire + [distance $last_point [inst_center $pad]]}]

    set flops [expr {[llength $falling] + [llength $rising]}]
    puts $chain_file "chain $index $clock $scan_in $scan_out $flops $inversions"
    puts "chain $index: $clock, $scan_in to $scan_out, $flops flops, $inversions inverting links"
    lappend chain_lines {*}$lines
}
puts $chain_file "# chain order kind instance output"
foreach line $chain_lines {
    puts $chain_file $line
}
close $chain_file
puts [format "%d scan flops in %d chains, %.0f um of chain by Manhattan distance" \
    $scan_flops [llength $scan_chains] [dbu $scan_wire]]

# Legalize and buffer
# The scan enable reaches every flop, so the electrical repair builds its tree within the fanout limit.
estimate_parasitics -placement
repair_electrical
detailed_placement
check_placement
connect_all_supplies

set report [open $build_dir/reports/3_6_scan_stitch.txt w]
puts $report "scan_flops $scan_flops"
puts $report "chains [llength $scan_chains]"
puts $report [format "chain_wire_um %.0f" [dbu $scan_wire]]
close $report

write_stage 3_6_scan_stitch
