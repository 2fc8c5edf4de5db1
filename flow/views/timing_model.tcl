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

# The raw model goes to the logs, and forward_clock_arc.py writes the hand-off model from it.
write_timing_model -library_name dbf_chip_$corner -cell_name dbf_chip $views_dir/logs/dbf_chip_${corner}_raw.lib
