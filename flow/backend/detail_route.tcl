# Detailed route with antenna repair rounds

source flow/backend/lib.tcl
load_stage 5_1_grt.odb
read_built_constraints
set block [ord::get_db_block]

if {![grt::have_routes]} {
    fail "5_1_grt.odb holds no global route"
}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set route_arguments [list -output_drc $build_dir/reports/5_2_route_drc.rpt \
    -output_maze $build_dir/reports/5_2_maze.log \
    -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_arguments

# Antenna rounds
# Each round of diodes reroutes only the nets that it touched.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
    connect_all_supplies
    detailed_route {*}$route_arguments
    incr rounds
}
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt

set violations [detailed_route_num_drvs]
set report [open $build_dir/reports/5_2_route.txt w]
puts $report "router_violations $violations"
puts $report "antenna_rounds $rounds"
close $report
puts "router violations $violations, antenna rounds $rounds"

write_stage 5_2_route

# Parasitics for the timing ECO
# Extraction drops the router's patches from the database in memory, so it runs after the write.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
