# Global route: macro pin diodes, routing, incremental repair, antenna repair

source flow/backend/lib.tcl
load_stage 4_1_cts.odb
read_built_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Diodes at the macros
# The SRAM abstracts carry no antenna figures, so the router cannot see the gate area behind a macro
# input or the missing diffusion behind a macro output. Each macro input net gets a diode beside the
# macro, and each gate that a macro drives gets one beside it.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
set driver_side_diodes 0
proc add_diode {net x y} {
    global diodes antenna_cell
    set diode [new_inst macro_diode_$diodes $antenna_cell $x $y]
    connect_pin $diode A $net
    incr diodes
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set driver [net_driver $net]
            if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
            # The weight address nets, one macro pin each, got theirs beside their registers at
            # placement (address_diode_*). A net into several macros still gets one at each pin.
            set has_diode 0
            foreach other [$net getITerms] {
                if {[string match address_diode_* [[$other getInst] getName]]} {
                    set has_diode 1
                }
            }
            if {$has_diode} continue
            # A diode placed at the pin lands wherever the row under the macro's halo has room; in a
            # trial one weight address net ran 43 um of its 70 to a diode 28 um off its register.
            # A net whose driver lies within diode_driver_reach of the pin gets its diode beside the
            # driver instead.
            set box [$iterm getBBox]
            lassign [list [$box xMin] [$box yMin]] x y
            if {$driver ne "NULL"} {
                lassign [inst_center [$driver getInst]] driver_x driver_y
                if {abs($driver_x - $x) + abs($driver_y - $y) <= [um $diode_driver_reach]} {
                    lassign [list $driver_x $driver_y] x y
                    incr driver_side_diodes
                }
            }
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {$sink eq $iterm || ![$sink isInputSignal]} continue
                lassign [inst_center [$sink getInst]] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "$diodes diodes at macro pins, $driver_side_diodes of them beside a driver within $diode_driver_reach um"
detailed_placement
check_placement
connect_all_supplies

# Port pins
# The pad ring gave each port its pins on TopMetal2 at the bond pad, above the signal layers. Each
# port gets one pin instead, on its pad cell's pad pin, which has the same shape on every layer
# from Metal2 to TopMetal2 under the bond pad.
set pin_layer [[ord::get_db_tech] findLayer $port_pin_layer]
set moved 0
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {SIGNAL CLOCK}} continue
    set box [[[pad_of_port [$port getName]] findITerm pad] getBBox]
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
    incr moved
}
puts "$moved port pins moved to $port_pin_layer"

# Routing layers and capacity
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
foreach line [timing_summary] {
    puts "after global route: $line"
}
set before_repair [timing_summary]

# Repair on global-route parasitics: loads, slews and setup
# Hold is repaired at the tree stage on placement parasitics and in the routed ECO rounds on the
# extraction, not here. The global route's estimate of the clock nets on the spacing rule is far
# from their routes: in the eighteenth clean run it made the trunk from the split 541 fF against
# 187 fF routed, and in the nineteenth it put the north band's clock at 3.294 ns at fast against
# 1.368 ns at the tree stage, so that hold read -0.999 ns on 489 endpoints that the routed clock
# does not show. Its repair there legalized and rerouted after each iteration, about five minutes
# each, and had not finished after 1 h 40 min and 68 buffers.
global_route -start_incremental
repair_electrical
repair_timing_modes setup
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
foreach line [timing_summary] {
    puts "after repair: $line"
}

# Antennas
# Antenna repair after the incremental reroutes stopped on a corrupt edge usage (GRT-0229),
# so the design is routed afresh first.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_1_congestion_final.rpt
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement
connect_all_supplies
check_antennas -report_file $build_dir/reports/5_1_antennas.rpt
estimate_parasitics -global_routing

set report [open $build_dir/reports/5_1_grt.txt w]
puts $report "macro_diodes $diodes"
foreach line $before_repair {
    puts $report "global_route $line"
}
foreach line [timing_summary] {
    puts $report "repaired $line"
}
close $report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min

write_stage 5_1_grt
