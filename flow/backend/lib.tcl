# Procedures shared by the stages after global placement

source flow/lib.tcl
source flow/backend/settings.tcl

proc stage_input {} {
    if {![info exists ::env(STAGE_INPUT)]} {
        fail "STAGE_INPUT is not set"
    }
    return $::env(STAGE_INPUT)
}

proc pad_of_port {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no port $name"
    }
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    fail "no pad on port $name"
}

# Core-side net of a pad: p2c of an input pad, c2p of an output pad
proc pad_core_net {name} {
    set pad [pad_of_port $name]
    foreach pin {p2c c2p} {
        set iterm [$pad findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    fail "pad [$pad getName] of $name has no core-side net"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Point inside the core nearest to an instance outside it, such as a pad
proc core_point_near {inst} {
    set core [[ord::get_db_block] getCoreArea]
    lassign [inst_center $inst] x y
    set margin [um 10]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    return [list $x $y]
}

proc new_inst {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        fail "cannot create $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        fail "cannot create net $name"
    }
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Setup and hold per corner, in ns, as lines for the stage report
proc timing_summary {} {
    set lines {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend lines [format "%s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
    return $lines
}

# Supply connection that reaches dont_touch cells too, which global_connect skips
proc connect_all_supplies {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
    }
    connect_supplies
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}

# Mode pins that the functional SDC holds at 0, and those that the session has freed
set ::mode_pins {scan_en test_mode bist_mode}
set ::free_mode_pins {}

# Constraints for the sessions after the tree
proc read_built_constraints {} {
    global flow_sdc
    set ::clock_tree_built 1
    read_sdc $flow_sdc
    set_propagated_clock [all_clocks]
    set_max_transition $::data_transition_limit [current_design]

    # The mode pins are left free in the flow, so that one session repairs what sign-off times in
    # each mode with its own SDC: shift paths into the scan inputs (scan_en), the reset tree that
    # rst_n drives directly under test_mode, and the nets that bist_mode drives.
    foreach port $::mode_pins {
        catch {unset_case_analysis [get_ports $port]}
    }
    set ::free_mode_pins $::mode_pins

    # With both corners in one session the latency of the generated tx_clk mixes them, which shows
    # false misses of about 4 ns on the output bus. The bus is set by the tx_clk delay string and
    # judged in one-corner sessions (report_tx_window.tcl), so these sessions leave it out.
    set_false_path -to [get_ports {tx_frame tx_data[*]}]

    # Shift mode times the receive inputs from the tester with no minimum delay, where the
    # functional SDC gives them 1 ns, so hold is repaired against the lower of the two.
    set_input_delay -min 0.0 -clock rx_clk [get_ports {rx_frame rx_data[*]}]
    # Shift mode does the same for spi_mosi against the rising edge of the SPI registers' clock,
    # while the functional SDC times it from the falling spi_sclk edge. Repaired only against the
    # functional edge, spi_mosi missed hold in shift mode by 0.89 ns at slow.
    set_input_delay -min 0.0 -clock spi_sclk -add_delay [get_ports spi_mosi]

    hold_address_rows
    hold_spares
}

# The weight address and BIST address registers and their clock gates stand FIRM in their rows from
# placement on, each register with its pin's diode beside it, and a repair must not size them: in a
# trial a resized cell overlapped its neighbour and the tree stage's legalization failed. Held
# against change (set_dont_touch), their inputs could take no hold buffer (RSZ-3006), so their cells
# are recorded here and put back after each repair. Global route's antenna repair left one
# register PLACED where it stood in a clean run's start, so each stage sets them FIRM again.
proc hold_address_rows {} {
    set ::address_row_masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {![regexp $::address_row_cells [string map {\\ {}} [$inst getName]]]} continue
        dict set ::address_row_masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            puts "address row: [$inst getName] was [$inst getPlacementStatus], set FIRM again"
            $inst setPlacementStatus FIRM
        }
    }
    if {[dict size $::address_row_masters] != $::address_row_count} {
        fail "hold_address_rows: [dict size $::address_row_masters] address row cells, expected $::address_row_count"
    }
    seat_address_hold_cells
}

# A repeater that a repair puts on an address register's output, its one load beside the diode, is
# moved into the room that the row keeps after the diode and held FIRM there, so that the net from
# it to the macro pin runs as the register's would. In a trial the hold repair gave 21 of the 50
# BIST address nets a dlygate4sd3_1, which legalization put below the rows, up to 38 um off the
# line to the pin, and 3 nets ran over 1.5 times their distance.
proc seat_address_hold_cells {} {
    set block [ord::get_db_block]
    set room [[[ord::get_db] findMaster $::address_hold_cell] getWidth]
    set seated 0
    set rooms [dict create]
    foreach inst [$block getInsts] {
        if {![regexp $::address_row_cells [string map {\\ {}} [$inst getName]]]} continue
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
        set diode {}
        set loads {}
        foreach iterm [[$q getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match address_diode_* [$load getName]]} {
                set diode $load
            } elseif {![[$load getMaster] isBlock] && [[$load getMaster] getName] ne $::antenna_cell} {
                lappend loads $load
            }
        }
        set cell {}
        if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[[lindex $loads 0] getMaster] getName]]} {
            set cell [lindex $loads 0]
        }
        # Once its repeater is seated, the diode serves the repeater's output net, the macro pin's
        if {$diode eq {} && $cell ne {} && [$cell findITerm X] ne "NULL" && [[$cell findITerm X] getNet] ne "NULL"} {
            foreach iterm [[[$cell findITerm X] getNet] getITerms] {
                if {[string match address_diode_* [[$iterm getInst] getName]]} {
                    set diode [$iterm getInst]
                }
            }
        }
        # Two repair steps can leave two repeaters in a row. The diode then stays where it is, at the
        # last one, and neither is seated.
        if {$diode eq {} && $cell ne {}} {
            set next $cell
            for {set level 0} {$level < 4 && $diode eq {} && $next ne {}} {incr level} {
                set out [$next findITerm X]
                set next {}
                if {$out eq "NULL" || [$out getNet] eq "NULL"} break
                set followers {}
                foreach iterm [[$out getNet] getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    if {[string match address_diode_* [$load getName]]} {
                        set diode $load
                    } elseif {![[$load getMaster] isBlock] && [[$load getMaster] getName] ne $::antenna_cell} {
                        lappend followers $load
                    }
                }
                if {$diode eq {} && [llength $followers] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[[lindex $followers 0] getMaster] getName]]} {
                    set next [lindex $followers 0]
                }
            }
            if {$diode ne {}} {
                puts "address row: [$inst getName] has [expr {$level + 1}] repeaters in a row, none seated"
                continue
            }
        }
        if {$diode eq {}} {
            fail "seat_address_hold_cells: [$inst getName] has no address diode on its output or its repeaters'"
        }
        if {$cell eq {}} continue
        set master [[$cell getMaster] getName]
        if {[[$cell getMaster] getWidth] > $room} {
            puts "address row: [$cell getName] ($master) on [$inst getName]'s output is wider than the room"
            continue
        }
        set x [expr {[lindex [$diode getLocation] 0] + [[$diode getMaster] getWidth]}]
        set y [lindex [$diode getLocation] 1]
        dict set ::address_hold_masters [$cell getName] $master
        # The diode moves to the repeater's output, so that the net into the macro pin keeps it
        # beside its driver: left on the register's net, global route gave the pin's net a diode of
        # its own, which legalization put up to 32 um off (2 of 100 nets over 1.5 in a clean run's
        # start).
        set out_net [[$cell findITerm X] getNet]
        if {[[$diode findITerm A] getNet] ne $out_net} {
            [$diode findITerm A] disconnect
            [$diode findITerm A] connect $out_net
        }
        if {[$cell getPlacementStatus] eq "FIRM" && [$cell getLocation] eq [list $x $y]} continue
        $cell setOrient [$diode getOrient]
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        dict lappend rooms $y [list $x [expr {$x + [[$cell getMaster] getWidth]}] $cell]
        incr seated
    }
    # Cells that an earlier legalization put into a room now taken are left free to move: the routed
    # ECO locks every unchanged cell, and in a clean run's first round 22 seated cells overlapped
    # locked ones (DPL-0033).
    set ::address_room_evicted [dict create]
    if {$seated > 0} {
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {![dict exists $rooms [$box yMin]] || [$inst getPlacementStatus] eq "FIRM"} continue
            foreach room [dict get $rooms [$box yMin]] {
                lassign $room low high cell
                if {$inst ne $cell && [$box xMin] < $high && [$box xMax] > $low} {
                    dict set ::address_room_evicted [$inst getName] 1
                }
            }
        }
    }
    puts "address row: $seated repeaters seated beside their registers, [dict size $::address_hold_masters] in all,\
        [dict size $::address_room_evicted] cells in their rooms to be moved"
}
set ::address_hold_masters [dict create]
set ::address_room_evicted [dict create]

proc restore_address_rows {} {
    set block [ord::get_db_block]
    set restored 0
    dict for {name master} [dict merge $::address_row_masters $::address_hold_masters] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" && [dict exists $::address_hold_masters $name]} {
            puts "address row: repeater $name was removed"
            dict unset ::address_hold_masters $name
            continue
        }
        if {$inst eq "NULL"} {
            fail "restore_address_rows: $name is gone"
        }
        if {[[$inst getMaster] getName] eq $master} continue
        puts "address row: [$inst getName] put back from [[$inst getMaster] getName] to $master"
        if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
            fail "restore_address_rows: cannot put $name back to $master"
        }
        incr restored
    }
    hold_address_rows
    hold_spares
    return $restored
}

# The spare cells stand FIRM where placement put them (flow/spares.tcl), found by name. Placement
# records how many it placed as the block's property spare_cells, so a lost group shows here too.
proc hold_spares {} {
    set block [ord::get_db_block]
    set recorded [odb::dbIntProperty_find $block spare_cells]
    if {$recorded eq "NULL"} {
        fail "hold_spares: the database records no spare cells"
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp $::spare_cell_names [$inst getName]]} continue
        incr count
        if {[$inst getPlacementStatus] ne "FIRM"} {
            puts "spare: [$inst getName] was [$inst getPlacementStatus], set FIRM again"
            $inst setPlacementStatus FIRM
        }
    }
    if {$count != [$recorded getValue]} {
        fail "hold_spares: $count spare cells, [$recorded getValue] placed"
    }
}

# Registers within a few gates of a pad, forward from an input or back from an output. SCD and
# SCE inputs and the scan side of the output muxes are not followed, so these are the registers
# on functional port paths, named as the timer names them.
proc port_registers {net forward depth} {
    set found {}
    if {$depth < 0 || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return $found
    }
    if {$forward} {
        set steps {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
                lappend steps $iterm
            }
        }
    } else {
        set steps [net_driver $net]
        if {$steps eq "NULL"} {
            return $found
        }
    }
    foreach iterm $steps {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(s?dfr|dl[lh]r?q?_)} $master]} {
            lappend found [string map {\\ {}} [$inst getName]]
            continue
        }
        if {[[$inst getMaster] isBlock] || [string match sg13g2_IOPad* $master]} continue
        foreach other [$inst getITerms] {
            if {!$forward && [string match scan_out_mux_* [$inst getName]] && [[$other getMTerm] getName] eq "A1"} continue
            if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
                lappend found {*}[port_registers [$other getNet] $forward [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

proc functional_port_registers {} {
    set found {}
    foreach port {rx_frame spi_mosi spi_cs_n} {
        lappend found {*}[port_registers [pad_core_net $port] 1 4]
    }
    for {set bit 0} {$bit < 24} {incr bit} {
        lappend found {*}[port_registers [pad_core_net rx_data\[$bit\]] 1 4]
    }
    foreach port {tx_frame spi_miso irq tx_data[0] tx_data[1] tx_data[2] tx_data[3]} {
        lappend found {*}[port_registers [pad_core_net $port] 0 4]
    }
    return [lsort -unique $found]
}

# Slew, capacitance and fanout repair in every mode
# The functional SDC holds test_mode and bist_mode at 0, which makes the nets they drive constant
# there, and the resizer skips constant nets; sign-off judges them in the test and BIST modes.
# Their case analysis is lifted for the repair and put back only where the session had it: the
# sessions after the tree leave them free, and an earlier version of this procedure set them to
# 0 there, so that every later timing repair ran in the functional mode alone and left the BIST
# paths' hold misses of the third clean run. The repair keeps a margin for the extraction's 12% of
# extra capacitance at the slow corner.
proc repair_electrical {} {
    global electrical_margin electrical_barred_cells
    set lifted {}
    foreach port {test_mode bist_mode} {
        if {$port in $::free_mode_pins} continue
        unset_case_analysis [get_ports $port]
        lappend lifted $port
    }
    set_dont_use $electrical_barred_cells
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    unset_dont_use $electrical_barred_cells
    foreach port $lifted {
        set_case_analysis 0 [get_ports $port]
    }
}

set ::setup_repair_options {}

# Setup and hold repair after the tree, with the mode pins free
# Setup is repaired with test_mode and scan_en at 0: shift paths are timed at shift's 40 ns clocks
# in sign-off, and the scan-out path to irq took the repair's whole effort at the flow's 10 ns.
# Hold is repaired with every mode pin free, so that BIST and shift paths get their buffers. A
# caller may read other parasitics between the two steps (eco.tcl).
proc repair_timing_modes {{steps {setup hold}}} {
    global setup_margin hold_margin
    if {[llength $::free_mode_pins] != [llength $::mode_pins]} {
        fail "repair_timing_modes needs the mode pins free (read_built_constraints)"
    }
    if {"setup" in $steps} {
        set held [get_ports {test_mode scan_en}]
        set_case_analysis 0 $held
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$::setup_repair_options -verbose
        unset_case_analysis $held
    }
    if {"hold" in $steps} {
        repair_timing -hold -hold_margin $hold_margin -verbose
    }
    restore_address_rows
}

# Drivers at a fraction of their capacitance or slew limit or more in a scene, on the parasitics
# that the session has read, as a dictionary of net name to driver pin. The timer's report of the
# worst pins is parsed, and a line that does not parse stops the stage. Pad pins are left out
# (the board's load is sign-off's [[timing.macro_pin]]), and so are clock nets.
proc overloaded_drivers {scene fraction} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach kind {-max_capacitance -max_slew} {
        utl::teeStringBegin
        report_check_types $kind -scenes $scene -max_count 2000 -digits 4 -no_line_splits
        set text [utl::teeStringEnd]
        set rows 0
        foreach line [split $text "\n"] {
            set line [string trim $line]
            if {$line eq "" || [regexp {^(max (capacitance|slew)|Pin\s+Limit\s+\S+\s+Slack|-+)$} $line]} {
                continue
            }
            if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+\((VIOLATED|MET)\))?$} $line -> name limit value slack]} {
                fail "overloaded_drivers: unparsed line '$line'"
            }
            incr rows
            if {$limit <= 0 || $value < $fraction * $limit} continue
            # The database escapes the brackets in flattened names, so the pin is found by the timer
            if {[string first / $name] < 0 && [llength [get_ports -quiet $name]] == 1} continue
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                fail "overloaded_drivers: pin $name of the report not found"
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                fail "overloaded_drivers: pin $name of the report not in the database"
            }
            if {[[[$iterm getInst] getMaster] isPad]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver [net_driver $net]
            if {$driver eq "NULL" || [$driver getInst] eq "NULL"} continue
            if {[[[$driver getInst] getMaster] isPad]} continue
            set clocked 0
            foreach term [$net getITerms] {
                if {[[$term getMTerm] getSigType] eq "CLOCK"} {
                    set clocked 1
                }
            }
            if {$clocked} continue
            dict set found [$net getName] $driver
        }
        if {$rows == 0} {
            fail "overloaded_drivers: no pin listed by report_check_types $kind"
        }
    }
    return $found
}

# Point of a net's global route that lies farthest from both its driver and its loads, with that
# distance
proc route_middle {net driver_x driver_y} {
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [inst_center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr loads
    }
    if {!$loads} {
        return [list $driver_x $driver_y 0]
    }
    set load_x [expr {$sum_x / $loads}]
    set load_y [expr {$sum_y / $loads}]
    set best [list $driver_x $driver_y 0]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {min(abs($x - $driver_x) + abs($y - $driver_y), abs($x - $load_x) + abs($y - $load_y))}]
        if {$distance > [lindex $best 2]} {
            set best [list $x $y $distance]
        }
    }
    return $best
}

# Distance from a point to the nearest load of a net
proc nearest_load {net x y} {
    set nearest {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [inst_center [$iterm getInst]] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
        }
    }
    return [expr {$nearest eq {} ? 0 : $nearest}]
}

# One buffer on each net, which then drives all the net's loads: at the driver, or where the route
# runs far from both ends. Nets that cross the spine go round its ends when the channels are full,
# and a buffer at the driver left such a 3 mm net at 1.53 ns of slew at slow in the eighth clean
# run, so those get the buffer half-way along their route.
# A net with a load near its driver keeps the buffer at the driver. Half-way along the route, the
# near loads were wired back from the buffer: the weight store's wen net, with a scan input beside
# its register and a load 780 um away, went from 0.30 to 1.27 pF, and a weight macro's A_REN lost
# 2.0 ns of setup at slow.
proc buffer_at_drivers {drivers cell prefix} {
    global repeater_distance
    set count 0
    dict for {name driver} $drivers {
        lassign [$driver getAvgXY] ok x y
        if {!$ok} {
            set box [[$driver getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        set net [[ord::get_db_block] findNet $name]
        lassign [route_middle $net $x $y] middle_x middle_y distance
        if {$distance > [um $repeater_distance] && [nearest_load $net $x $y] > [um $repeater_distance]} {
            set x $middle_x
            set y $middle_y
            puts "repeater for $name half-way along its route, [format %.0f [dbu $distance]] um from either end"
        }
        insert_buffer -buffer_cell $cell -net [get_nets $name] -location [list [dbu $x] [dbu $y]] \
            -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        incr count
    }
    # The timing repair that follows would take them out again; the tool appends a number to each name.
    if {$count > 0} {
        set buffers [get_cells ${prefix}_*]
        if {[llength $buffers] != $count} {
            fail "buffer_at_drivers: [llength $buffers] cells named ${prefix}_* for $count buffers"
        }
        set_dont_touch $buffers
    }
    return $count
}

# Copy of a SPEF with its capacitance unit scaled, as sign-off derives its slow and fast corners
proc scale_spef_capacitance {source target scale} {
    set in [open $source]
    set text [read $in]
    close $in
    if {![regexp -line {^\*C_UNIT\s+([0-9.]+)\s+(\S+)\s*$} $text line value unit]} {
        fail "no *C_UNIT line in $source"
    }
    regsub -line {^\*C_UNIT\s.*$} $text "*C_UNIT [expr {$value * $scale}] $unit" text
    set out [open $target w]
    puts -nonewline $out $text
    close $out
}
