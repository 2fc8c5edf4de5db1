# Cell count and area of a synthesized netlist, buffers and ties counted apart

source flow/lib.tcl
read_libraries
read_verilog $::env(NETLIST)
link_design $design_name

set groups {logic sequential buffer tie macro pad}
foreach group $groups {
    set count($group) 0
    set area($group) 0.0
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set group macro
    } elseif {[string match sg13g2_IOPad* $name]} {
        set group pad
    } elseif {[string match sg13g2_buf_* $name]} {
        set group buffer
    } elseif {[string match sg13g2_tie* $name]} {
        set group tie
    } else {
        set group logic
    }
    incr count($group)
    set cell_area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    set area($group) [expr {$area($group) + $cell_area}]
    if {$group eq "logic" && [$master isSequential]} {
        incr count(sequential)
        set area(sequential) [expr {$area(sequential) + $cell_area}]
    }
}

set report [open $build_dir/reports/1_synth_cells.txt w]
puts $report [format "%-8s %8s %12s" group cells area_um2]
foreach group $groups {
    puts $report [format "%-8s %8d %12.0f" $group $count($group) $area($group)]
}
close $report
puts "logic cells $count(logic), logic area [format %.0f $area(logic)] um2 (sequential $count(sequential)), buffers $count(buffer), ties $count(tie)"
