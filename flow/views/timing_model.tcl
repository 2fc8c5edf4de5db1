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
