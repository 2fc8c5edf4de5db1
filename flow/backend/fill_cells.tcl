# Fill cells in the empty row sites

source flow/backend/lib.tcl
load_stage 5_3_eco4.odb

filler_placement $fill_cells
check_placement
connect_all_supplies

write_stage 5_4_fill
