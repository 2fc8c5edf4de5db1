# Worst transition on the core pins at the slow corner, in one mode

source flow/settings/common.tcl

proc fail {message} {
    puts stderr "\[FAIL\] $message"
    exit 1
}

foreach name {ODB SPEF MODE} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set mode $::env(MODE)
set limit 1.0
if {[info exists ::env(LIMIT)]} {
    set limit $::env(LIMIT)
}

foreach lib $lib_files(slow) {
    read_liberty $lib
}
read_db $::env(ODB)

# Parasitics
# The extractor writes its own hierarchy divider, which the reader must use while it reads the file.
set spef $::env(SPEF)
if {![file exists $spef]} {
    fail "no parasitics $spef"
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::constraints_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Board-side pins of the pad cells and of the bond pads above them
proc is_board_side {pin} {
    if {[get_property $pin lib_pin_name] ni {pad padres}} {
        return 0
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    return [expr {[string match sg13g2_IOPad* $master] || [string match bondpad* $master]}]
}

# Every driven core net annotated
# The clock tree's dummy loads have open outputs, which the report lists too.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found \d+ unannotated drivers\.} $annotation]} {
    fail "no annotation report"
}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        if {[llength [get_ports -quiet $name]]} continue
        fail "unannotated driver $name not found"
    }
    if {[is_board_side $pin] || [get_nets -quiet -of_objects $pin] in {"" NULL}} continue
    fail "net of $name has no parasitics in $spef"
}

# Slew at every pin
set measured 0
set worst 0.0
set worst_pin ""
set over {}
foreach pin [get_pins *] {
    if {[is_board_side $pin]} continue
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]
    if {![string is double -strict $slew]} {
        fail "no slew at $name"
    }
    incr measured
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $limit} {
        lappend over [list $name $slew]
    }
}
if {$measured == 0} {
    fail "no pin measured in the $mode mode"
}

puts [format "data_slew %s slow worst_ns %.3f pin %s over_limit %d" $mode $worst $worst_pin [llength $over]]
foreach entry [lsort -real -decreasing -index 1 $over] {
    lassign $entry name slew
    puts [format "over_limit %s slow %s %.3f" $mode $name $slew]
}
if {[llength $over]} {
    fail "[llength $over] of $measured pins over $limit ns in the $mode mode at slow"
}
puts "PASS: $measured pins at most $limit ns in the $mode mode at slow"
