# Read-back of the netlist, parasitics, one mode's constraints and the models in one sta session

source flow/settings/common.tcl
set views_dir $::env(VIEWS_DIR)
set mode $::env(MODE)

proc fail {message} {
    puts stderr "\[FAIL\] $message"
    exit 1
}

proc report_of {args} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $args} message]
    set report [sta::redirect_string_end]
    if {$code} {
        fail "$args: $message"
    }
    return $report
}

proc checked {command} {
    if {[catch {uplevel 1 $command} message]} {
        fail "$command: $message"
    }
}

# Libraries and netlist
source flow/views/corners.tcl
define_corners {*}$view_corners
foreach corner $view_corners {
    foreach lib [corner_libraries $corner] {
        checked [list read_liberty -corner $corner $lib]
    }
}
checked [list read_verilog $views_dir/dbf_chip.v]
checked [list link_design dbf_chip]

# Parasitics of each corner
# A truncated SPEF can load without an error, so every driver without parasitics must be one
# that has no wire: a port or pad pin on the short net between them, or a dummy clock load.
proc check_annotation {spef} {
    set annotation [report_of report_parasitic_annotation -name $spef -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        fail "no summary from report_parasitic_annotation for $spef"
    }
    set unwired 0
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            fail "unannotated driver $name not found in the netlist"
        }
        if {[$pin is_top_level_port]} {
            set loads [get_pins -quiet -of_objects [get_nets $name]]
        } elseif {[get_property $pin lib_pin_name] eq "pad" && [string match sg13g2_IOPad* [get_property [$pin instance] ref_name]]} {
            set loads {}
        } else {
            set net [$pin net]
            set loads {}
            if {$net ni {"" NULL}} {
                foreach load [get_pins -quiet -of_objects $net] {
                    if {[get_full_name $load] ne $name} {
                        lappend loads $load
                    }
                }
            }
        }
        foreach load $loads {
            if {[get_property $load lib_pin_name] ne "pad" || ![string match sg13g2_IOPad* [get_property [$load instance] ref_name]]} {
                fail "driver $name of a wired net has no parasitics in $spef"
            }
        }
        incr unwired
    }
    if {$unwired != $count} {
        fail "$count unannotated drivers reported, $unwired listed, in $spef"
    }
    puts "parasitics on every wired net in $spef, $unwired drivers without a wire"
}

foreach corner $view_corners {
    set spef dbf_chip_$corner.spef
    checked [list read_spef -name $spef -corner $corner $views_dir/$spef]
    check_annotation $spef
}

# Constraints and a path
set log [report_of read_sdc $views_dir/dbf_chip_$mode.sdc]
foreach line [regexp -all -inline -nocase -line {^.*(?:warning|error).*$} $log] {
    set expected 0
    foreach pattern $expected_sdc_warnings {
        if {[regexp $pattern $line]} {
            set expected 1
        }
    }
    if {!$expected} {
        fail "dbf_chip_$mode.sdc: $line"
    }
}
foreach corner $view_corners {
    foreach side {max min} {
        set report [report_of report_checks -corner $corner -path_delay $side -digits 3]
        puts $report
        if {![regexp {slack \((MET|VIOLATED)\)} $report]} {
            fail "no $side path reported at $corner in the $mode mode"
        }
    }
}

# Models against the netlist's ports
# Every warning fails, and tx_clk must have its arc from clk. Each corner's early model is read as
# its minimum library and the late one as its maximum, as an integrator's timer takes them.
set port_names {}
foreach port [get_ports *] {
    lappend port_names [get_full_name $port]
}
foreach corner $view_corners {
    foreach {side min_max} {early -min late -max} {
        set library dbf_chip_${corner}_$side
        set model $views_dir/$library.lib
        set log [report_of read_liberty -corner $corner $min_max $model]
        foreach line [split $log "\n"] {
            if {[regexp -nocase {warning|error} $line]} {
                fail "$model: $line"
            }
        }
        if {[get_lib_cells -quiet $library/dbf_chip] eq ""} {
            fail "$model has no cell dbf_chip in a library $library"
        }
        foreach name $port_names {
            set pin [get_lib_pins -quiet $library/dbf_chip/$name]
            set port [get_ports $name]
            if {$pin eq ""} {
                fail "port $name has no pin in $model"
            }
            # spi_miso is a plain output in the netlist and a three-state one in the model
            set model_direction [get_property $pin direction]
            if {$name eq "spi_miso" && $model_direction eq "tristate"} {
                set model_direction output
            }
            if {$model_direction ne [get_property $port direction]} {
                fail "port $name is [get_property $port direction] in the netlist and [get_property $pin direction] in $model"
            }
        }
        puts "[llength $port_names] ports of the netlist found in $model"
        set roles {}
        foreach arc_set [[get_lib_cells $library/dbf_chip] timing_arc_sets] {
            set from [$arc_set from]
            if {$from ne "NULL" && [$from name] eq "clk" && [[$arc_set to] name] eq "tx_clk"} {
                lappend roles [$arc_set role]
            }
        }
        if {$roles ne "combinational"} {
            fail "$model: arcs from clk to tx_clk are '$roles', expected one combinational arc"
        }
        puts "tx_clk arc from clk at $corner, $side: $roles"
    }
}
