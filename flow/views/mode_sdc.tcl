# Constraints of one mode as the final timing sessions read them

source flow/lib.tcl
set views_dir $::env(VIEWS_DIR)
set mode $::env(MODE)
set_thread_count $::env(VIEW_THREADS)
load_stage 6_final.odb

set ::clock_tree_built 1
read_constraints $::constraints_dir/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views_dir/dbf_chip_$mode.sdc
