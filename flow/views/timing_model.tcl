# Liberty model of the chip at one corner, from sign-off's parasitics of that corner
#
# Each corner runs in a session of its own with only its libraries loaded. With several corners
# in one session the model takes the slow corner's delays for every corner.

source flow/lib.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set_thread_count $::env(VIEW_THREADS)

# Libraries and parasitics of the corner
source flow/views/corners.tcl
foreach lef $lef_files {
    read_lef $lef
}
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $build_dir/6_final.odb
read_spef $views_dir/dbf_chip_$corner.spef

# Functional constraints without the board driver, tx_clk an output
source flow/views/model_constraints.tcl
read_model_constraints $views_dir/logs/func_model_$corner.sdc

# The raw model goes to the logs, and forward_clock_arc.py and miso_three_state.py write the
# hand-off model from it.
set raw_model $views_dir/logs/dbf_chip_${corner}_raw.lib
write_timing_model -library_name dbf_chip_$corner -cell_name dbf_chip $raw_model

# The constraints end spi_cs_n's enable path at the pad and cut it from the pin, so both exceptions
# are taken out to time spi_cs_n to the pin.
unset_path_exceptions -from [get_ports spi_cs_n] -to [get_pins u_pad_spi_miso/c2p_en]
unset_path_exceptions -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# spi_cs_n to spi_miso
# spi_cs_n reaches spi_miso only through the pad enable, which the raw model leaves out, so the
# enable and release paths are measured here for miso_three_state.py.
# write_timing_model leaves out the derates and indexes its tables by the total capacitance on the
# pad, so the derates are set to 1 and the pad's own pin capacitance is taken off each load.
foreach early_late {-early -late} {
    set_timing_derate $early_late 1.0 -cell_delay
    set_timing_derate $early_late 1.0 -net_delay
}

set source [open $raw_model]
set raw_text [read $source]
close $source
if {![regexp {pin\("spi_miso"\)\s*\{[^\}]*index_1\("([^"]+)"\)} $raw_text -> index]} {
    fail "$raw_model: spi_miso has no timing arc on a load table"
}
set loads [lmap load [split $index ","] {string trim $load}]

proc report_of {args} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $args} message]
    set report [sta::redirect_string_end]
    if {$code} {
        fail "$args: $message"
    }
    return $report
}

# Total capacitance on the pad and delay from spi_cs_n at its pin
proc miso_path {cs_edge miso_edge through} {
    set report [report_of report_checks -${cs_edge}_from [get_ports spi_cs_n] \
        -through [get_pins u_pad_spi_miso/$through] -${miso_edge}_to [get_ports spi_miso] \
        -format full_clock_expanded -fields {cap} -digits 5]
    set edge_mark [dict create rise ^ fall v]
    if {![regexp -line {(-?[\d.]+)\s+([v^]) spi_cs_n \(in\)} $report -> start cs_mark]
            || ![regexp -line {^\s*([\d.]+)\s+-?[\d.]+\s+-?[\d.]+\s+[v^] u_pad_spi_miso/pad } $report -> cap]
            || ![regexp -line {(-?[\d.]+)\s+([v^]) spi_miso \(out\)} $report -> arrival miso_mark]
            || $cs_mark ne [dict get $edge_mark $cs_edge] || $miso_mark ne [dict get $edge_mark $miso_edge]} {
        fail "no path from the $cs_edge of spi_cs_n through u_pad_spi_miso/$through to the $miso_edge of\
            spi_miso at $::corner:\n$report"
    }
    return [list $cap [expr {$arrival - $start}]]
}

# The slew at the pad pin is the worst over all its arcs, and the kit's disable arcs carry their
# delays as transitions, so each arc's own output slew is read from report_dcalc.
proc arc_slew {from_pin to_label} {
    set report [report_of report_dcalc -from [get_pins u_pad_spi_miso/$from_pin] \
        -to [get_pins u_pad_spi_miso/pad] -digits 5]
    set in_arc 0
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+) [v^] -> pad (\S+)$} $line -> from to]} {
            set in_arc [expr {$from eq $from_pin && $to eq $to_label}]
        } elseif {$in_arc && [regexp {^Slew = ([\d.]+)$} $line -> slew]} {
            return $slew
        }
    }
    fail "no slew of the arc from $from_pin to pad $to_label in report_dcalc at $::corner:\n$report"
}

set lines {}
foreach {arc miso_edge cs_edge through to_label} {
    enable rise fall c2p_en Z1
    enable fall fall c2p_en Z0
    release rise rise c2p_en 0Z
    release fall rise c2p_en 1Z
} {
    set_load 0.0 [get_ports spi_miso]
    set own_cap [lindex [miso_path $cs_edge $miso_edge $through] 0]
    foreach load $loads {
        set_load [expr {$load - $own_cap}] [get_ports spi_miso]
        lassign [miso_path $cs_edge $miso_edge $through] cap delay
        if {abs($cap - $load) > 1e-4} {
            fail "spi_miso's pad sees $cap pF for a load of $load pF at $corner"
        }
        lappend lines [format "%s %s %s load %.5f delay %.5f transition %.5f" \
            $corner $arc $miso_edge $load $delay [arc_slew $through $to_label]]
    }
}
set table [open $views_dir/logs/miso_arcs_$corner.txt w]
puts $table [join $lines "\n"]
close $table
puts [join $lines "\n"]
