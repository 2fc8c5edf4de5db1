# Abstract and netlists of the final layout

source flow/lib.tcl
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(VIEW_THREADS)
load_stage 6_final.odb

# Abstract
# The writer gives every output as a plain output, so the ports on three-state pads (a pad master
# with an enable pin, c2p_en) are marked OUTPUT TRISTATE afterwards.
write_abstract_lef $views_dir/logs/dbf_chip_raw.lef
set three_state {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isPad] && [[$iterm getMTerm] getName] eq "pad" && [$master findMTerm c2p_en] ne "NULL"} {
            lappend three_state [$bterm getName]
        }
    }
}
puts "three-state ports: $three_state"
if {[catch {exec python3 flow/views/lef_three_state.py $views_dir/logs/dbf_chip_raw.lef $views_dir/dbf_chip.lef \
        {*}$three_state} message]} {
    fail "lef_three_state.py: $message"
}
puts $message

# Netlists
# Fill, corner and bond-pad cells have no logic and no Verilog model, so they are left out of both.
set physical_only {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_Corner bondpad_70x70
    sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000}
write_verilog -remove_cells $physical_only $views_dir/dbf_chip.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $views_dir/dbf_chip_pg.v
