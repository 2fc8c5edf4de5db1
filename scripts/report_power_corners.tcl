# Power of every instance of the final layout at one corner, on the workload's activity

source flow/lib.tcl
source flow/views/corners.tcl
foreach name {CORNER SPEF SIGNOFF OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner $::env(CORNER)
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/6_final.odb"}]
set ports $::env(SIGNOFF)/power/ports.sdc
set activity $::env(SIGNOFF)/activity/activity.tcl
foreach file [list $odb $::env(SPEF) $ports $activity] {
    if {![file isfile $file]} {
        fail "no file $file"
    }
}
set work [file dirname $::env(OUT)]
file mkdir $work
file delete -force $::env(OUT)

# Libraries
# The kit's SRAM views give A_DOUT a rising_edge arc from A_CLK, so the timer takes the read data for a
# register output and puts its own activity there over the workload's. Sign-off's power run reads the
# views with that arc made combinational, and every corner's copy gets the same change here.
foreach lib [corner_libraries $corner] {
    if {![file isfile $lib]} {
        fail "no library $lib"
    }
    if {[string match RM_IHPSG13_* [file tail $lib]]} {
        set stream [open $lib]
        set text [read $stream]
        close $stream
        set arcs [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]
        if {$arcs != 1} {
            fail "$lib: $arcs rising_edge arcs where the read data's one was expected"
        }
        set lib $work/[file tail $lib]
        set stream [open $lib w]
        puts -nonewline $stream $text
        close $stream
    }
    read_liberty $lib
}

# Layout and parasitics
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# Port loads and drives, then the workload's activity
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
namespace eval ::so {}
source $activity

# Instances
set io_volts [regexp -inline {_(\d+)p(\d+)V_(\d+)p(\d+)V_} $io_corner($corner)]
if {[llength $io_volts] != 5} {
    fail "no core and I/O voltages in $io_corner($corner)"
}
set table [open $::env(OUT) w]
puts $table "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w"
set pins 0
set unannotated 0
set unmodelled 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match PAD* [$master getType]]} {
        set kind pad
    } else {
        set kind cell
    }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell $kind {*}[lrange $power 0 2]] \t]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[$inst liberty_cell] eq "NULL"} {
            if {[get_property $pin direction] eq "output"} {
                incr unmodelled
            }
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr unannotated
        }
    }
}
puts $table [format "# corner %s core_volts %d.%s io_volts %d.%s pins %d unannotated %d unmodelled %d" $corner \
    [lindex $io_volts 1] [lindex $io_volts 2] [lindex $io_volts 3] [lindex $io_volts 4] $pins $unannotated $unmodelled]
close $table
puts "$corner: $pins pins, $unannotated without the workload's activity, $unmodelled driving cells without Liberty"
