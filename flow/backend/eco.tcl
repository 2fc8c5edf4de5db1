# Timing ECO on the routed database with extracted parasitics, then routing of the changed nets
#
# It runs twice. Nets that the first round changes can come out of detailed routing longer than
# global routing planned, around the spine, so a second round repairs them on their own extraction.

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

# Long nets that cross the macro spine are routed well past their global-route length, so the
# repair works from the extraction of the routed database (written by detail_route.tcl).
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$eco_input.spef
}
set before [timing_summary]
foreach line $before {
    puts "routed: $line"
}

# Instances before the repair
array set placed {}
foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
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
