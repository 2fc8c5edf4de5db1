# Early and late Liberty models of the chip at one corner, from sign-off's parasitics of that corner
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

# Raw model
# write_timing_model leaves out set_timing_derate (it writes the same file at derates of 1 and of
# 0.5 and 1.5), and it gives each clock-to-output arc the late path alone, which can be 65 ps
# longer than the early one without any derate. derated_model.py therefore writes the early and
# the late model from the arcs measured below at sign-off's derates, and first requires the same
# measurements without derate to give the raw model's own tables.
set raw_model $views_dir/logs/dbf_chip_${corner}_raw.lib
write_timing_model -library_name dbf_chip_$corner -cell_name dbf_chip $raw_model
set source [open $raw_model]
set raw_text [read $source]
close $source

proc report_of {args} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $args} message]
    set report [sta::redirect_string_end]
    if {$code} {
        fail "$args: $message"
    }
    return $report
}

proc pattern_of {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Clock of each clock port
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_name $clock] [get_full_name $source]
    }
}

# Output arcs
# The raw model's tables of a port are on the load axis of its pad, the total capacitance there.
proc port_loads {port} {
    set pattern [format {pin\("%s"\)\s*\{[^\}]*index_1\("([^"]+)"\)} [pattern_of $port]]
    if {![regexp $pattern $::raw_text -> index]} {
        fail "$::raw_model: $port has arcs from a clock but no table on its load"
    }
    return [lmap load [split $index ","] {string trim $load}]
}

# Output slew of one arc of a cell, read from report_dcalc. The slew at a pin is the worst over
# all the arcs to it, and the kit's three-state pad carries the delays of its disable arcs as
# transitions, so each arc's own slew is taken.
proc arc_slew {path_delay from_pin to_pin to_label} {
    set report [report_of report_dcalc -$path_delay -from [get_pins $from_pin] -to [get_pins $to_pin] -digits 5]
    set from_port [get_property [get_pins $from_pin] lib_pin_name]
    set to_port [get_property [get_pins $to_pin] lib_pin_name]
    set in_arc 0
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+) [v^] -> (\S+) (\S+)$} $line -> from to label]} {
            set in_arc [expr {$from eq $from_port && $to eq $to_port && $label eq $to_label}]
        } elseif {$in_arc && [regexp {^Slew = ([\d.]+)$} $line -> slew]} {
            return $slew
        }
    }
    fail "no $path_delay slew of the arc from $from_pin to $to_pin $to_label in report_dcalc at $::corner:\n$report"
}

# Launch time, arrival, and capacitance and slew at the pad pin of the worst path of one side from
# one edge of a clock to one edge of an output. A register behind an inverted clock is shown as
# launched by the rise of the inverted clock (spi_sclk'), so the first clock line is the launch.
proc output_path {path_delay clock launch port edge} {
    set report [report_of report_checks -path_delay $path_delay -${launch}_from [get_clocks $clock] \
        -${edge}_to [get_ports $port] -format full_clock_expanded -fields {cap slew input_pin} -digits 5]
    set mark [dict get {rise ^ fall v} $edge]
    set mark_pattern [dict get {rise {\^} fall v} $edge]
    set clock_line [format {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock %s'? \((?:rise|fall) edge\)} $clock]
    set pad_lines [format {^\s+[\d.]+\s+-?[\d.]+\s+-?[\d.]+ [v^] (\S+) \(\w+\)\n\s*([\d.]+)\s+[\d.]+\s+-?[\d.]+\s+-?[\d.]+ %s (\S+) \(\w+\)\n\s+[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) %s %s \(out\)$} \
        $mark_pattern $mark_pattern [pattern_of $port]]
    if {![regexp -line $clock_line $report -> start] || ![regexp -line $pad_lines $report -> pad_input cap pad arrival]} {
        fail "no $path_delay path from the $launch of $clock to the $edge of $port at $::corner:\n$report"
    }
    return [list $start $arrival $cap [arc_slew $path_delay $pad_input $pad $mark]]
}

set output_arcs {}
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    set arcs {}
    foreach clock [dict keys $clock_ports] {
        foreach launch {rise fall} {
            foreach edge {rise fall} {
                if {[llength [find_timing_paths -path_delay max -${launch}_from [get_clocks $clock] -${edge}_to [get_ports $port]]]} {
                    lappend arcs [list $clock $launch $edge]
                }
            }
        }
    }
    if {[llength $arcs]} {
        lappend output_arcs $port [port_loads $port] $arcs
    }
}

# Each side is a label and the path delay it takes. The pad's pin capacitance differs between
# rise and fall, so it is taken off each load for the edge of the arc.
proc measure_outputs {sides} {
    foreach {port loads arcs} $::output_arcs {
        foreach arc $arcs {
            lassign $arc clock launch edge
            set_load 0.0 [get_ports $port]
            set own_cap [lindex [output_path max $clock $launch $port $edge] 2]
            foreach load $loads {
                set_load [expr {$load - $own_cap}] [get_ports $port]
                foreach {label path_delay} $sides {
                    lassign [output_path $path_delay $clock $launch $port $edge] start arrival cap slew
                    if {abs($cap - $load) > 1e-4} {
                        fail "$port's pad sees $cap pF for a load of $load pF at $::corner"
                    }
                    lappend ::model_lines [format "output %s %s %s %s %s load %.5f delay %.5f transition %.5f" \
                        $port [dict get $::clock_ports $clock] $launch $edge $label $load [expr {$arrival - $start}] $slew]
                }
            }
        }
    }
}

# Setup and hold arcs
# As in write_timing_model, each is the worst over the endpoints of one clock edge reached from
# one edge of the input: data delay less clock delay plus setup or recovery, or clock delay plus
# hold or removal less data delay. Each clock in turn times the input with no input delay, and
# only the ends that the same clock captures are taken, so that the data delay is the arrival.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni [dict values $clock_ports]} {
        lappend data_inputs [get_full_name $port]
    }
}

proc measure_checks {label} {
    foreach port $::data_inputs {
        foreach clock [dict keys $::clock_ports] {
            unset_input_delay [get_ports $port]
            set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
            foreach edge {rise fall} {
                foreach {path_delay role} {max setup min hold} {
                    set worst {}
                    foreach path_end [find_timing_paths -path_delay $path_delay -${edge}_from [get_ports $port] \
                            -group_path_count 100000 -endpoint_path_count 1] {
                        set target [$path_end target_clk]
                        if {$target eq "NULL" || [get_name $target] ne $clock || [$path_end is_output_delay]} continue
                        set clock_edge [[$path_end target_clk_edge] transition]
                        set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
                        set clock_delay [$path_end target_clk_delay]
                        set margin [$path_end margin]
                        if {$role eq "setup"} {
                            set value [expr {($data - $clock_delay + $margin) * 1e9}]
                        } else {
                            set value [expr {($clock_delay + $margin - $data) * 1e9}]
                        }
                        if {![dict exists $worst $clock_edge] || $value > [dict get $worst $clock_edge]} {
                            dict set worst $clock_edge $value
                        }
                    }
                    dict for {clock_edge value} $worst {
                        lappend ::model_lines [format "check %s %s %s %s %s %s value %.5f" $port $edge $role \
                            [dict get $::clock_ports $clock] [dict get {^ rise v fall} $clock_edge] $label $value]
                    }
                }
            }
        }
    }
}

# Clock tree delays
# The earliest and latest clock arrival at a register, for each edge at the port and at the register.
proc measure_clock_trees {label} {
    foreach clock [dict keys $::clock_ports] {
        set report [report_of report_clock_latency -clock [get_clocks $clock] -digits 5]
        set found 0
        foreach line [split $report "\n"] {
            if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
                set pair "$from $to"
            } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
                foreach {side value} [list min $early max $late] {
                    lappend ::model_lines [format "tree %s %s %s %s value %.5f" \
                        [dict get $::clock_ports $clock] $pair $side $label $value]
                }
                incr found
            }
        }
        if {!$found} {
            fail "no clock latency of $clock at $::corner:\n$report"
        }
    }
}

# The arcs without derate, which must give the raw model, then at sign-off's derates
set model_lines {}
foreach early_late {-early -late} {
    set_timing_derate $early_late 1.0 -cell_delay
    set_timing_derate $early_late 1.0 -net_delay
}
measure_outputs {raw max}
measure_checks raw
measure_clock_trees raw

foreach derate $model_derates {
    {*}$derate
}
measure_outputs {early min late max}
measure_checks derated
measure_clock_trees derated

set table [open $views_dir/logs/model_arcs_$corner.txt w]
puts $table [join $model_lines "\n"]
close $table
puts "[llength $model_lines] arcs measured at $corner, without derate and at [join $model_derates {, }]"

# The constraints end spi_cs_n's enable path at the pad, cut it from the pin and leave its hold
# untimed, so these exceptions are taken out to time spi_cs_n to the pin.
unset_path_exceptions -from [get_ports spi_cs_n] -to [get_pins u_pad_spi_miso/c2p_en]
unset_path_exceptions -from [get_ports spi_cs_n] -to [get_ports spi_miso]
unset_path_exceptions -hold -from [get_ports spi_cs_n]

# spi_cs_n to spi_miso
# spi_cs_n reaches spi_miso only through the pad enable, which the raw model leaves out, so the
# early and late enable and release paths are measured here for miso_three_state.py, on the
# loads of spi_miso's data arc. Those are the total capacitance on the pad, so the pad's own pin
# capacitance is taken off each load.
set loads [port_loads spi_miso]

# Total capacitance on the pad and delay from spi_cs_n at its pin
proc miso_path {path_delay cs_edge miso_edge through} {
    set report [report_of report_checks -path_delay $path_delay -${cs_edge}_from [get_ports spi_cs_n] \
        -through [get_pins u_pad_spi_miso/$through] -${miso_edge}_to [get_ports spi_miso] \
        -format full_clock_expanded -fields {cap} -digits 5]
    set edge_mark [dict create rise ^ fall v]
    if {![regexp -line {(-?[\d.]+)\s+([v^]) spi_cs_n \(in\)} $report -> start cs_mark]
            || ![regexp -line {^\s*([\d.]+)\s+-?[\d.]+\s+-?[\d.]+\s+[v^] u_pad_spi_miso/pad } $report -> cap]
            || ![regexp -line {(-?[\d.]+)\s+([v^]) spi_miso \(out\)} $report -> arrival miso_mark]
            || $cs_mark ne [dict get $edge_mark $cs_edge] || $miso_mark ne [dict get $edge_mark $miso_edge]} {
        fail "no $path_delay path from the $cs_edge of spi_cs_n through u_pad_spi_miso/$through to the\
            $miso_edge of spi_miso at $::corner:\n$report"
    }
    return [list $cap [expr {$arrival - $start}]]
}

set lines {}
foreach {side path_delay} {early min late max} {
    foreach {arc miso_edge cs_edge through to_label} {
        enable rise fall c2p_en Z1
        enable fall fall c2p_en Z0
        release rise rise c2p_en 0Z
        release fall rise c2p_en 1Z
    } {
        set_load 0.0 [get_ports spi_miso]
        set own_cap [lindex [miso_path $path_delay $cs_edge $miso_edge $through] 0]
        foreach load $loads {
            set_load [expr {$load - $own_cap}] [get_ports spi_miso]
            lassign [miso_path $path_delay $cs_edge $miso_edge $through] cap delay
            if {abs($cap - $load) > 1e-4} {
                fail "spi_miso's pad sees $cap pF for a load of $load pF at $corner"
            }
            set slew [arc_slew $path_delay u_pad_spi_miso/$through u_pad_spi_miso/pad $to_label]
            lappend lines [format "%s %s %s %s load %.5f delay %.5f transition %.5f" \
                $corner $side $arc $miso_edge $load $delay $slew]
        }
    }
}
set table [open $views_dir/logs/miso_arcs_$corner.txt w]
puts $table [join $lines "\n"]
close $table
puts [join $lines "\n"]
