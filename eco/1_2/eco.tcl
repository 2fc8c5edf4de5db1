# Release 1.2: functional ECO on release 1.1's routed database
#
# spi_miso gets the three-state pad with its enable, scan_en is qualified by test_mode at its root,
# drivers whose nets miss the data transition target get a buffer beside them, and clock nets that
# miss it are routed again on a wider rule. Every cell of the start keeps its place; only new cells
# are legalized, and only the nets they touch are routed.

# The stage runs in the ECO's own build folder (BUILD_DIR) and reads its start, release 1.1's final
# database and parasitics, from the frozen design's folder (ECO_START, without the extension).

source flow/backend/lib.tcl
if {![info exists ::env(ECO_START)]} {
    fail "ECO_START names no start database"
}
set start_path $::env(ECO_START)
set start start
set output 7_1_eco
read_libraries
read_db $start_path.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_built_constraints
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics of the start at sign-off's corners
foreach {corner scale} $eco_capacitance_scale {
    scale_spef_capacitance $start_path.spef $build_dir/${start}_$corner.spef $scale
    read_spef -corner $corner $build_dir/${start}_$corner.spef
}
set before [timing_summary]
foreach line $before {
    puts "start: $line"
}

# Data transition misses of the start
# Found before any edit, on the start's extraction. Clock nets belong to the tree stage and are left out.
set slow_drivers [overloaded_drivers slow 1.0]

# clk trunk through the crossing channel
# Its far loads sit at the channel's south mouth behind about 1.4 kOhm of minimum-width wire,
# which sets their transition, so the clock nets over the target are routed again at twice the
# width and spacing.
set slow_clock_nets [dict create]
utl::teeStringBegin
report_check_types -max_slew -scenes slow -violators -digits 4 -no_line_splits
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[[[$iterm getInst] getMaster] isPad]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![llength [$net getBTerms]]} {
        dict set slow_clock_nets [$net getName] $net
    }
}

# Cells of the start
array set placed {}
foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Fill cells come out and go back after the edits, named by row and site as before, so only
# those in the new cells' sites change.
remove_fillers
global_route -start_incremental
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# spi_miso pad
# The three-state pad has one pin more than the output pad, so the instance is made again with
# the same name, place and orientation.
set pad [pad_of_port spi_miso]
set pad_name [$pad getName]
set pad_location [$pad getLocation]
set pad_orient [$pad getOrient]
set pad_status [$pad getPlacementStatus]
set miso_data [[$pad findITerm c2p] getNet]
set miso_port [[$pad findITerm pad] getNet]
odb::dbInst_destroy $pad
set pad [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_IOPadTriOut30mA] $pad_name]
$pad setOrient $pad_orient
$pad setLocation {*}$pad_location
$pad setPlacementStatus $pad_status
connect_pad_supplies
connect_pin $pad c2p $miso_data
connect_pin $pad pad $miso_port
touch $miso_data

# spi_miso enable
# test_mode is taken from the branch that selects the scan chain onto spi_miso, which runs
# beside the pad.
set scan_mux [[net_driver $miso_data] getInst]
if {![string match sg13g2_mux2* [[$scan_mux getMaster] getName]]} {
    fail "spi_miso's data comes from [$scan_mux getName], not from its scan-out mux"
}
set test_mode_branch [[$scan_mux findITerm S] getNet]
set spi_cs_n [pad_core_net spi_cs_n]
lassign [core_point_near $pad] x y
set enable [new_inst u_spi_miso_enable sg13g2_nand2b_1 $x $y]
set enable_net [new_net spi_miso_enable]
connect_pin $enable A_N $test_mode_branch
connect_pin $enable B $spi_cs_n
connect_pin $enable Y $enable_net
connect_pin $pad c2p_en $enable_net
foreach net [list $test_mode_branch $spi_cs_n $enable_net] {
    touch $net
}

# scan_en qualifier
# One gate between the scan_en pad and the root of the scan enable net, so every scan enable
# and clock gate test enable follows it.
set scan_en_pad [pad_of_port scan_en]
set scan_enable [pad_core_net scan_en]
set scan_en_pin [new_net scan_en_pin]
lassign [core_point_near $scan_en_pad] x y
set qualifier [new_inst u_scan_enable sg13g2_and2_2 $x $y]
connect_pin $scan_en_pad p2c $scan_en_pin
connect_pin $qualifier A $scan_en_pin
connect_pin $qualifier B [pad_core_net test_mode]
connect_pin $qualifier X $scan_enable
foreach net [list $scan_en_pin $scan_enable [pad_core_net test_mode]] {
    touch $net
}

# Driver buffers
# A weak driver on a long route misses the transition target at the far end, so each such net
# gets a buffer beside its driver.
set count 0
dict for {name driver} $slow_drivers {
    set inst [$driver getInst]
    lassign [inst_center $inst] x y
    puts "driver buffer for $name at [$inst getName] ([[$inst getMaster] getName])"
    insert_buffer -buffer_cell $eco_load_buffer -net [get_nets $name] -location [list [dbu $x] [dbu $y]] \
        -buffer_name eco_driver_$count -net_name eco_driver_net_$count
    incr count
}

create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
dict for {name net} $slow_clock_nets {
    puts "clock net $name routed again at twice the width and spacing"
    assign_ndr -ndr clock_trunk -net $name
    touch $net
}

# Legalization of the new cells alone
# The start cells stay locked through the antenna repair too, whose diodes are legalized by
# the same placer.
set locked {}
foreach inst [$block getInsts] {
    if {![info exists placed([$inst getName])] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
check_placement
connect_all_supplies

# Nets of the new and changed cells lose their wires and are routed again
set added 0
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[info exists placed($name)] && $placed($name) eq $now} continue
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    if {[info exists placed($name)]} {
        lappend moved $name
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            touch $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "$added cells added, [llength $moved] start cells changed ([join $moved { }]), [dict size $touched] nets to route: [join [dict keys $touched] { }]"
global_route -end_incremental -congestion_report_file $build_dir/reports/${output}_congestion.rpt

set route_arguments [list -output_drc $build_dir/reports/${output}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_arguments
set rounds 0
while {[check_antennas -report_file $build_dir/reports/${output}_antennas_$rounds.rpt] && $rounds < 3} {
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
    connect_all_supplies
    detailed_route {*}$route_arguments
    incr rounds
}
check_antennas -report_file $build_dir/reports/${output}_antennas.rpt
set violations [detailed_route_num_drvs]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Fill cells back in the empty sites
filler_placement $fill_cells
check_placement
connect_all_supplies

# Cells against the start, fill cells apart
set figures [dict create cells_added {} fill_added {} cells_removed {} fill_removed {}]
foreach inst [$block getInsts] {
    if {[info exists placed([$inst getName])]} continue
    set kind [expr {[string match sg13g2_fill* [[$inst getMaster] getName]] ? "fill_added" : "cells_added"}]
    dict lappend figures $kind [$inst getName]
}
foreach name [array names placed] {
    if {[$block findInst $name] ne "NULL"} continue
    set kind [expr {[string match sg13g2_fill* [lindex $placed($name) 0]] ? "fill_removed" : "cells_removed"}]
    dict lappend figures $kind $name
}

set report [open $build_dir/reports/$output.txt w]
foreach line $before {
    puts $report "start $line"
}
puts $report "driver_buffers $count"
dict for {kind names} $figures {
    puts $report "$kind [llength $names] [join [lsort $names] { }]"
}
puts $report "start_cells_changed [llength $moved] [join $moved { }]"
puts $report "nets_routed [dict size $touched] [join [dict keys $touched] { }]"
puts $report "router_violations $violations"
puts $report "antenna_rounds $rounds"
close $report

write_stage $output

# Extracted timing of the result
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$output.spef
foreach {corner scale} $eco_capacitance_scale {
    scale_spef_capacitance $build_dir/$output.spef $build_dir/${output}_$corner.spef $scale
    read_spef -corner $corner $build_dir/${output}_$corner.spef
}
set report [open $build_dir/reports/$output.txt a]
foreach line [timing_summary] {
    puts "extracted: $line"
    puts $report "extracted $line"
}
close $report
report_check_types -max_slew -scenes slow -violators
if {$violations > 0} {
    fail "$violations routing violations after the ECO"
}
