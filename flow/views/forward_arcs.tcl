# Delays from clk to tx_clk and the output bus at one corner, in one of three sessions
#
#   signoff  the layout with sign-off's parasitics and the functional SDC as sign-off reads it
#   layout   the layout under the model's constraints, without the 5% on-chip variation
#   model    the hand-off Liberty model in a wrapper, with 8 pF on every output
#
# Each session prints one line a port and output edge, which arc_table.py compares.

set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set session $::env(SESSION)
set tx_ports {tx_clk tx_frame tx_data[0] tx_data[1] tx_data[2] tx_data[3]}

if {$session eq "model"} {
    source flow/settings/common.tcl
    proc fail {message} {
        puts stderr "\[FAIL\] $message"
        exit 1
    }
} else {
    source flow/lib.tcl
    set_thread_count $::env(VIEW_THREADS)
}

proc report_text {args} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $args} message]
    set report [sta::redirect_string_end]
    if {$code} {
        fail "$args: $message"
    }
    return $report
}

# Launch edge, data arrival and output edge of the worst path to a port
proc port_path {port edge} {
    set report [report_text report_checks -path_delay max -${edge}_to [get_ports $port] -format full_clock_expanded -digits 4]
    set port_pattern [string map {[ \\[ ] \\]} $port]
    if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock clk \((rise|fall) edge\)} $report -> _ launch launch_edge]
            || ![regexp -line {^\s*(-?[\d.]+)\s+data arrival time} $report -> arrival]
            || ![regexp -line "(\\^|v) $port_pattern \\(out\\)" $report -> mark]} {
        fail "no path from clk to the $edge of $port at $::corner in the $::session session:\n$report"
    }
    if {($edge eq "rise") != ($mark eq "^")} {
        fail "the $edge path to $port at $::corner ends on the other edge"
    }
    return [list $launch_edge $launch $arrival $report]
}

set lines {}
if {$session eq "model"} {
    # Wrapper with the netlist's ports around one instance of the model
    set model_lib [read_liberty $views_dir/dbf_chip_$corner.lib]
    set declarations {}
    set connections {}
    set netlist [open $views_dir/dbf_chip.v]
    foreach line [split [read $netlist] "\n"] {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations "    $direction $range$name;"
            lappend connections ".$name\($name\)"
        }
    }
    close $netlist
    if {![llength $connections]} {
        fail "no ports found in $views_dir/dbf_chip.v"
    }
    set wrapper $views_dir/logs/model_wrapper_$corner.v
    set sink [open $wrapper w]
    puts $sink "module dbf_chip_model_top ([join [lmap connection $connections {regsub {^\.(\w+).*} $connection {\1}}] {, }]);"
    puts $sink [join $declarations "\n"]
    puts $sink "    dbf_chip u_chip ([join $connections {, }]);"
    puts $sink "endmodule"
    close $sink
    read_verilog $wrapper
    link_design dbf_chip_model_top

    # The model's clock-to-output arcs include its clock tree, which the timer takes out again
    # for an ideal clock (max_clock_tree_path), so the clock is propagated as after the top's tree.
    create_clock -name clk -period 10.0 [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_load 8.0 [all_outputs]
    set_output_delay 0.0 -clock clk [get_ports $tx_ports]
} else {
    source flow/views/corners.tcl
    foreach lef $lef_files {
        read_lef $lef
    }
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
    read_db $build_dir/6_final.odb
    read_spef $views_dir/dbf_chip_$corner.spef

    if {$session eq "signoff"} {
        set ::clock_tree_built 1
        read_constraints constraints/func.sdc
        set_propagated_clock [all_clocks]
    } else {
        source flow/views/model_constraints.tcl
        read_model_constraints $views_dir/logs/func_arcs_$corner.sdc
        foreach early_late {-early -late} {
            set_timing_derate $early_late 1.0 -cell_delay
            set_timing_derate $early_late 1.0 -net_delay
        }
    }
}

# In the sign-off session tx_clk is the generated clock, so only the bus is a data path there.
foreach port $tx_ports {
    if {$session eq "signoff" && $port eq "tx_clk"} continue
    foreach edge {rise fall} {
        lassign [port_path $port $edge] launch_edge launch arrival report
        lappend lines [format "%s %s %s %s launch %s %.4f arrival %.4f delay %.4f" \
            $session $corner $port $edge $launch_edge $launch $arrival [expr {$arrival - $launch}]]
        if {$session eq "signoff"} {
            puts $report
        }
    }
}

# Sign-off times the bus against tx_clk, so its hold report shows the rising tx_clk edge at the
# port with the late derate. The same path is read here.
if {$session eq "signoff"} {
    set report [report_text report_checks -path_delay min -to [get_ports {tx_data[0]}] -format full_clock_expanded -digits 4]
    if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock tx_clk \(rise edge\)} $report -> _ capture]
            || ![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+\^ tx_clk \(out\)} $report -> _ arrival]} {
        fail "no rising tx_clk edge at the port in the hold path to tx_data\[0\] at $corner:\n$report"
    }
    lappend lines [format "%s %s tx_clk rise launch fall %.4f arrival %.4f delay %.4f" \
        $session $corner $capture $arrival [expr {$arrival - $capture}]]
    puts $report
}

set table [open $views_dir/logs/arcs_${session}_$corner.txt w]
puts $table [join $lines "\n"]
close $table
puts [join $lines "\n"]
