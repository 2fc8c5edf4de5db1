# dbf_chip flow settings for every stage

# Run
# Threads of each OpenROAD session: 6 unless FLOW_THREADS names another count, given on make's
# command line (the Makefile passes it on) and recorded with the run that used it
set thread_count 6
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
    set thread_count $::env(FLOW_THREADS)
}
set design_name dbf_chip

# Libraries
set platform_dir $::env(PLATFORM_DIR)
set sram_1024 RM_IHPSG13_1P_1024x32_c2_bm_bist
set sram_256 RM_IHPSG13_1P_256x32_c2_bm_bist
set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $platform_dir/lef/$sram_1024.lef \
    $platform_dir/lef/$sram_256.lef]
set lib_files(slow) [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $platform_dir/lib/${sram_1024}_slow_1p08V_125C.lib \
    $platform_dir/lib/${sram_256}_slow_1p08V_125C.lib]
set lib_files(fast) [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $platform_dir/lib/${sram_1024}_fast_1p32V_m55C.lib \
    $platform_dir/lib/${sram_256}_fast_1p32V_m55C.lib]
# Constraints by mode
set constraints_dir constraints
set flow_sdc $constraints_dir/func.sdc

# The one warning that an SDC reader accepts: the bound from spi_cs_n to spi_miso's pad enable,
# which the timer takes with a warning that the pin is no endpoint of its own
set expected_sdc_warnings {{(STA-1551\]|Warning 1551:) .* 'u_pad_spi_miso/c2p_en' is not a valid endpoint\.$}}

# Routing layers
set signal_layers {Metal2 Metal5}
set supply_layers {TopMetal1 TopMetal2}

# Cells kept out of mapping and repair; the clock gate sg13g2_slgcp_1 stays usable for the RTL's wrapper
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
