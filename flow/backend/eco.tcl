# Timing ECO on the routed database with extracted parasitics, then routing of the changed nets
#
# It runs four times, so that the nets that each round changes are repaired again on their own
# extraction.

source flow/backend/lib.tcl
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
load_stage $eco_input.odb
read_built_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics at sign-off's corners
# Sign-off extracts with the same nominal rules and scales the capacitance by 1.12 at the slow
# corner and 0.88 at the fast one. Read unscaled, it showed the repair 12% less load at the slow
# corner than sign-off judges, which left a 0.325 ns setup path, 0.157 ns of hold and 21 loads over
# 300 fF in the third clean run, so it is scaled the same way here.
foreach {corner scale} $eco_capacitance_scale {
    scale_spef_capacitance $build_dir/$eco_input.spef $build_dir/${eco_input}_$corner.spef $scale
    read_spef -corner $corner $build_dir/${eco_input}_$corner.spef
}
set before [timing_summary]
foreach line $before {
    puts "routed: $line"
}

# Timing on the crosstalk bound
# The bound counts each coupling capacitor twice on late paths and leaves it out on early ones, as
# if every aggressor switched against a setup path's victims and with a hold path's.
proc read_coupled_parasitics {stage late early} {
    foreach {corner scale} $::eco_capacitance_scale {
        read_spef -corner $corner -max -keep_capacitive_coupling -coupling_reduction_factor $late \
            $::build_dir/${stage}_$corner.spef
        read_spef -corner $corner -min -keep_capacitive_coupling -coupling_reduction_factor $early \
            $::build_dir/${stage}_$corner.spef
    }
}
read_coupled_parasitics $eco_input 2 0
set before_bound [timing_summary]
foreach line $before_bound {
    puts "routed, coupling bound: $line"
}
read_coupled_parasitics $eco_input 1 1

# Instances before the repair
array set placed {}
foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# The resizer sizes the buffers that it adds without their wires, and chose a buf_1 for the data
# inputs of two DEM macros (1.04 ns of slew), so the weakest buffers are barred here.
set_dont_use $eco_barred_buffers
repair_electrical
unset_dont_use $eco_barred_buffers

# Loads and slews near their limit on the extraction, which the resizer's own estimate misses
set overloaded [overloaded_drivers slow $eco_load_fraction]
set load_buffers [buffer_at_drivers $overloaded $eco_load_buffer [string map {5_3_ {}} $eco_output]_load]
puts "$load_buffers drivers at [expr {round($eco_load_fraction * 100)}]% of their limit or more buffered"
# They are left free for the timing repair: in the clean run of commit 47c2a30 its hold repair stopped
# (RSZ-3009, "insertBufferBeforeLoads: no loads specified") on a register's net whose one load
# was such a buffer held against change.
if {$load_buffers > 0} {
    unset_dont_touch [get_cells [string map {5_3_ {}} $eco_output]_load_*]
}

# Setup is repaired on the crosstalk bound's parasitics, and hold on the extraction as it is.
# Repaired on the bound's early parasitics, hold took 845 buffers in a round on release 1.4.1's
# layout, where its misses come from the clock trunks. The nets that the electrical repair changed
# keep their parasitics from before it until the next round's extraction. On parasitics read again
# after that repair, the resizer's buffering stopped on a net whose global route it could not
# rebuild (RSZ-0074), so setup is repaired by sizing and pin swaps, which leave every net as it is.
lassign $eco_setup_coupling late early
read_coupled_parasitics $eco_input $late $early
set setup_repair_options {-skip_buffering -skip_buffer_removal -skip_gate_cloning}
repair_timing_modes setup

# Hold on the bound, to zero only
# The bound's hold misses are at the macros' inputs, behind the macro row trunks, and the clock
# spacing rule leaves the bound's early side as it was. Repaired here without a margin, they take a
# delay only where the bound fails.
set normal_hold_margin $hold_margin
set hold_margin 0.0
repair_timing_modes hold
set hold_margin $normal_hold_margin
read_coupled_parasitics $eco_input 1 1
repair_timing_modes hold

# Only new and resized cells move in the legalization. In the eighth clean run it moved a buffer
# 7 um that drives a net through the spine's channel, whose new route cost two weight macros'
# data inputs 0.15 ns of hold.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists placed($name)] || [lindex $placed($name) 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $::address_room_evicted $name]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
connect_all_supplies

# Nets of every new, resized or moved instance lose their wires and are routed again
set changed_insts 0
set stale {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[info exists placed($name)] && $placed($name) eq $now} continue
    incr changed_insts
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set stale [$net getName] $net
        }
    }
}
dict for {name net} $stale {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "$changed_insts instances changed, [dict size $stale] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/${eco_output}_congestion.rpt

set route_arguments [list -output_drc $build_dir/reports/${eco_output}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_arguments
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
    connect_all_supplies
    detailed_route {*}$route_arguments
    incr rounds
}
check_antennas -report_file $build_dir/reports/${eco_output}_antennas.rpt
set violations [detailed_route_num_drvs]

set report [open $build_dir/reports/$eco_output.txt w]
foreach line $before {
    puts $report "routed $line"
}
foreach line $before_bound {
    puts $report "routed_bound $line"
}
puts $report "load_buffers $load_buffers"
puts $report "changed_instances $changed_insts"
puts $report "rerouted_nets [dict size $stale]"
puts $report "router_violations $violations"
puts $report "antenna_rounds $rounds"
close $report

write_stage $eco_output

# Parasitics for the next round
# Extraction drops the router's patches from the database in memory, so it runs after the write.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_output.spef
foreach {corner scale} $eco_capacitance_scale {
    scale_spef_capacitance $build_dir/$eco_output.spef $build_dir/${eco_output}_$corner.spef $scale
    read_spef -corner $corner $build_dir/${eco_output}_$corner.spef
}
set report [open $build_dir/reports/$eco_output.txt a]
foreach line [timing_summary] {
    puts "extracted: $line"
    puts $report "extracted $line"
}
read_coupled_parasitics $eco_output 2 0
foreach line [timing_summary] {
    puts "extracted, coupling bound: $line"
    puts $report "extracted_bound $line"
}
close $report
