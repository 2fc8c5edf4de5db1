# Liberty model of the chip at one corner, from the final layout's parasitics
#
# Each corner runs in a session of its own with only its libraries loaded. With several corners
# in one session the model takes the slow corner's delays for every corner.

source flow/lib.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set_thread_count $::env(VIEW_THREADS)

# Libraries of the corner
# The kit characterises its SRAMs at -55 C for the fast corner.
set io_corners {
    slow_1p08V_125C slow_1p08V_3p0V_125C
    typ_1p20V_25C typ_1p2V_3p3V_25C
    fast_1p32V_m40C fast_1p32V_3p6V_m40C
}
set sram_corners {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}
if {![dict exists $io_corners $corner]} {
    fail "unknown corner $corner"
}
foreach lef $lef_files {
    read_lef $lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform_dir/lib/sg13g2_io_[dict get $io_corners $corner].lib
foreach sram [list $sram_1024 $sram_256] {
    read_liberty $platform_dir/lib/${sram}_[dict get $sram_corners $corner].lib
}
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# Functional constraints without the board driver
# write_timing_model adds the driving cell's delay to every arc of the model, so the
# set_driving_cell lines are dropped from a copy of the mode's SDC.
set source [open constraints/func.sdc]
set lines {}
set dropped 0
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    lappend lines $line
}
close $source
if {!$dropped} {
    fail "constraints/func.sdc has no set_driving_cell line to drop"
}
set model_sdc $views_dir/logs/func_model_$corner.sdc
set sink [open $model_sdc w]
puts $sink [join $lines "\n"]
close $sink
set ::clock_tree_built 1
read_constraints $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name dbf_chip_$corner -cell_name dbf_chip $views_dir/dbf_chip_$corner.lib
