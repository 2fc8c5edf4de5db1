# Early and late delays from clk to tx_clk and the output bus, and from spi_cs_n to spi_miso
# through its pad enable, at one corner, in one of three sessions
#
#   signoff  the layout with sign-off's parasitics and the functional SDC as sign-off reads it
#   layout   the layout under the model's constraints, with sign-off's derates
#   model    the early and late Liberty models in a wrapper, as minimum and maximum library, with
#            8 pF on every output
#
# Each session prints one line a side, port and output edge, which arc_table.py compares. The
# early side is the minimum path and the late side the maximum one.

set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set session $::env(SESSION)
set tx_ports {tx_clk tx_frame tx_data[0] tx_data[1] tx_data[2] tx_data[3]}
set sides {early min late max}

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

# Launch edge, data arrival and output edge of the worst path of one side to a port
proc port_path {path_delay port edge} {
    set report [report_text report_checks -path_delay $path_delay -${edge}_to [get_ports $port] -format full_clock_expanded -digits 4]
    set port_pattern [string map {[ \\[ ] \\]} $port]
    if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock clk \((rise|fall) edge\)} $report -> _ launch launch_edge]
            || ![regexp -line {^\s*(-?[\d.]+)\s+data arrival time} $report -> arrival]
            || ![regexp -line "(\\^|v) $port_pattern \\(out\\)" $report -> mark]} {
        fail "no $path_delay path from clk to the $edge of $port at $::corner in the $::session session:\n$report"
    }
    if {($edge eq "rise") != ($mark eq "^")} {
        fail "the $edge path to $port at $::corner ends on the other edge"
    }
    return [list $launch_edge $launch $arrival $report]
}

# Pin that drives the pad enable, arrival and delay from spi_cs_n at its pin, of the worst path
# of one side from one edge of spi_cs_n through the pad enable to one edge of spi_miso
proc enable_path {path_delay cs_edge miso_edge} {
    set report [report_text report_checks -path_delay $path_delay -${cs_edge}_from [get_ports spi_cs_n] \
        -through [get_pins u_pad_spi_miso/c2p_en] -${miso_edge}_to [get_ports spi_miso] \
        -format full_clock_expanded -digits 4]
    set edge_mark [dict create rise ^ fall v]
    if {![regexp -line {(-?[\d.]+)\s+([v^]) spi_cs_n \(in\)} $report -> start cs_mark]
            || ![regexp -line {\s[v^] (\S+) \(\w+\)\n\s*-?[\d.]+\s+-?[\d.]+\s+[v^] u_pad_spi_miso/pad } $report -> driver]
            || ![regexp -line {(-?[\d.]+)\s+([v^]) spi_miso \(out\)} $report -> arrival miso_mark]
            || $cs_mark ne [dict get $edge_mark $cs_edge] || $miso_mark ne [dict get $edge_mark $miso_edge]} {
        fail "no $path_delay path from the $cs_edge of spi_cs_n through the pad enable to the $miso_edge of\
            spi_miso at $::corner in the $::session session:\n$report"
    }
    return [list $driver $arrival [expr {$arrival - $start}] $report]
}

set lines {}
if {$session eq "model"} {
    # Wrapper with the netlist's ports around one instance of the model
    read_liberty -min $views_dir/dbf_chip_${corner}_early.lib
    read_liberty -max $views_dir/dbf_chip_${corner}_late.lib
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
        read_constraints $::constraints_dir/func.sdc
        set_propagated_clock [all_clocks]
    } else {
        source flow/views/model_constraints.tcl
        read_model_constraints $views_dir/logs/func_arcs_$corner.sdc
    }
}

# In the sign-off session tx_clk is the generated clock, so only the bus is a data path there.
foreach {side path_delay} $sides {
    foreach port $tx_ports {
        if {$session eq "signoff" && $port eq "tx_clk"} continue
        foreach edge {rise fall} {
            lassign [port_path $path_delay $port $edge] launch_edge launch arrival report
            lappend lines [format "%s %s %s %s %s launch %s %.4f arrival %.4f delay %.4f" \
                $session $corner $side $port $edge $launch_edge $launch $arrival [expr {$arrival - $launch}]]
            if {$session eq "signoff"} {
                puts $report
            }
        }
    }
}

# Sign-off times the bus against tx_clk, so its hold report shows the rising tx_clk edge at the
# port with the late derate, and its setup report the same edge with the early derate. Both are
# read here.
if {$session eq "signoff"} {
    foreach {side path_delay} {early max late min} {
        set report [report_text report_checks -path_delay $path_delay -to [get_ports {tx_data[0]}] \
            -format full_clock_expanded -digits 4]
        if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock tx_clk \(rise edge\)} $report -> _ capture]
                || ![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+\^ tx_clk \(out\)} $report -> _ arrival]} {
            fail "no rising tx_clk edge at the port in the $path_delay path to tx_data\[0\] at $corner:\n$report"
        }
        lappend lines [format "%s %s %s tx_clk rise launch fall %.4f arrival %.4f delay %.4f" \
            $session $corner $side $capture $arrival [expr {$arrival - $capture}]]
        puts $report
    }
}

# spi_cs_n to spi_miso through the pad enable
# The enable arc is read on the falling spi_cs_n edge and the disable arc on the rising one. Rise
# and fall are those of the Liberty arcs: the enable's rise goes from high impedance to 1, the
# disable's rise from 0 to high impedance.
set miso_arcs {enable rise fall enable fall fall release rise rise release fall rise}
if {$session eq "model"} {
    # The model's enable and disable arcs both join spi_cs_n to spi_miso, and a path report names
    # neither and gives only the worst. Each arc is read from report_dcalc instead, at the same
    # 8 pF, from the minimum library for the early side and the maximum one for the late side,
    # and compared with the layout's path through the pad enable.
    set expected {{tristate enable v Z1} {tristate enable v Z0} {tristate disable ^ 0Z} {tristate disable ^ 1Z}}
    foreach {side path_delay} $sides {
        set report [report_text report_dcalc -$path_delay -from [get_pins u_chip/spi_cs_n] -to [get_pins u_chip/spi_miso] -digits 4]
        set arc_delays {}
        set arc_type ""
        set transition ""
        foreach line [split $report "\n"] {
            if {[regexp {^Arc type: (.*)$} $line -> arc_type]} {
                set transition ""
            } elseif {[regexp {^spi_cs_n ([v^]) -> spi_miso (\S+)$} $line -> from to]} {
                set transition "$arc_type $from $to"
            } elseif {$transition ne "" && [regexp {^Delay = (-?[\d.]+)$} $line -> delay]} {
                dict set arc_delays $transition $delay
                set transition ""
            }
        }
        set three_state [lsort [lsearch -all -inline -glob [dict keys $arc_delays] tristate*]]
        if {$three_state ne [lsort $expected]} {
            fail "$side three-state arcs from spi_cs_n to spi_miso in the model at $corner are '$three_state',\
                expected '$expected':\n$report"
        }
        foreach {arc miso_edge cs_edge} $miso_arcs transition $expected {
            set delay [dict get $arc_delays $transition]
            lappend lines [format "%s %s %s spi_miso %s %s from %s via model arrival %.4f delay %.4f" \
                $session $corner $side $arc $miso_edge $cs_edge $delay $delay]
        }
        puts $report
    }
} else {
    # The constraints end spi_cs_n's enable path at the pad, cut its data path to the pin and
    # leave its hold untimed, so these exceptions are taken out to time spi_cs_n to the pin.
    unset_path_exceptions -from [get_ports spi_cs_n] -to [get_pins u_pad_spi_miso/c2p_en]
    unset_path_exceptions -from [get_ports spi_cs_n] -to [get_ports spi_miso]
    unset_path_exceptions -hold -from [get_ports spi_cs_n]
    foreach {side path_delay} $sides {
        foreach {arc miso_edge cs_edge} $miso_arcs {
            lassign [enable_path $path_delay $cs_edge $miso_edge] driver arrival delay report
            lappend lines [format "%s %s %s spi_miso %s %s from %s via %s arrival %.4f delay %.4f" \
                $session $corner $side $arc $miso_edge $cs_edge $driver $arrival $delay]
            puts $report
        }
    }
}

set table [open $views_dir/logs/arcs_${session}_$corner.txt w]
puts $table [join $lines "\n"]
close $table
puts [join $lines "\n"]
