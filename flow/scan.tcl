# Scan: every flop becomes its scan twin; chains are stitched after placement

source flow/lib.tcl
load_stage 2_1_floorplan.odb
read_constraints $flow_sdc
check_constrained

# On IHP scan_replace crashes once supply pins are connected, so it runs ahead of the power grid.
scan_replace

set plain {}
set scan 0
foreach cell [all_registers -edge_triggered -cells] {
    set master [get_property $cell ref_name]
    if {[[[ord::get_db] findMaster $master] isBlock]} continue
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } else {
        lappend plain "[get_full_name $cell] ($master)"
    }
}
if {[llength $plain]} {
    fail "[llength $plain] flops have no scan twin, among them [lrange $plain 0 4]"
}
puts "$scan scan flops"

connect_supplies
check_constrained 1

set report [open $build_dir/reports/2_2_scan.txt w]
puts $report "scan_flops $scan"
close $report

write_stage 2_2_scan
