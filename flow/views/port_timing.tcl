# Slack at the SPI pins and spi_miso's enable and release times in one mode at one corner, on
# sign-off's parasitics of that corner

source flow/lib.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(VIEW_THREADS)

source flow/views/corners.tcl
foreach lef $lef_files {
    read_lef $lef
}
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $build_dir/6_final.odb
read_spef $views_dir/dbf_chip_$corner.spef

set ::clock_tree_built 1
read_constraints $::constraints_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Worst slack of each check
# A pin with no timed path in the mode fails, since its figure would be missing. The slack is
# taken at once, because the next search frees the paths of this one.
proc worst_slack_at {side direction port} {
    set paths [find_timing_paths -path_delay $side -$direction [get_ports $port]]
    if {![llength $paths]} {
        fail "no $side path $direction $port in the $::mode mode at $::corner"
    }
    return [get_property [lindex $paths 0] slack]
}

set table [open $views_dir/logs/port_timing_${mode}_$corner.txt w]
foreach {port direction} {spi_mosi from spi_miso to} {
    set setup [worst_slack_at max $direction $port]
    set hold [worst_slack_at min $direction $port]
    set line [format "%s %s %s setup_slack_ns %.3f hold_slack_ns %.3f" $mode $corner $port $setup $hold]
    puts $table $line
    puts $line
    report_checks -path_delay max -$direction [get_ports $port] -format full_clock_expanded -digits 3
    report_checks -path_delay min -$direction [get_ports $port] -format full_clock_expanded -digits 3
}

# spi_miso enable and release times
# Both count from spi_cs_n at its pin, after the board driver, the late times on the maximum path
# and the early ones on the minimum path. Since release 1.3 spi_miso's data
# comes from its register alone, which the synchronized spi_cs_n clears a clk period or more
# after the rise, so spi_cs_n reaches the pin only through the pad's enable: the enable time is
# the pad's enable after spi_cs_n falls and the release time its disable after spi_cs_n rises.
# A path from spi_cs_n through the pad's data input fails the view, since the times would then
# leave it out.
proc miso_delay {path_delay cs_edge through miso_edge} {
    sta::redirect_string_begin
    set code [catch {report_checks -path_delay $path_delay -${cs_edge}_from [get_ports spi_cs_n] \
        -through [get_pins u_pad_spi_miso/$through] -${miso_edge}_to [get_ports spi_miso] \
        -format full_clock_expanded -digits 3} message]
    set report [sta::redirect_string_end]
    set edge_mark [dict create rise ^ fall v]
    if {$code || ![regexp -line {(-?[\d.]+)\s+([v^]) spi_cs_n \(in\)} $report -> start cs_mark]
            || ![regexp -line {(-?[\d.]+)\s+([v^]) spi_miso \(out\)} $report -> arrival miso_mark]
            || $cs_mark ne [dict get $edge_mark $cs_edge] || $miso_mark ne [dict get $edge_mark $miso_edge]} {
        fail "no $path_delay path from the $cs_edge of spi_cs_n through u_pad_spi_miso/$through to the\
            $miso_edge of spi_miso in the $::mode mode at $::corner:\n$report"
    }
    puts $report
    return [expr {$arrival - $start}]
}

# The constraints end spi_cs_n's enable path at the pad, cut its data path to the pin and leave
# its hold untimed, so these exceptions are taken out to time spi_cs_n to the pin.
unset_path_exceptions -from [get_ports spi_cs_n] -to [get_pins u_pad_spi_miso/c2p_en]
unset_path_exceptions -from [get_ports spi_cs_n] -to [get_ports spi_miso]
unset_path_exceptions -hold -from [get_ports spi_cs_n]

set miso_limit_ns 10.0
sta::redirect_string_begin
catch {report_checks -path_delay max -from [get_ports spi_cs_n] -through [get_pins u_pad_spi_miso/c2p] \
    -to [get_ports spi_miso] -format end}
set data_report [sta::redirect_string_end]
if {![string match "*No paths found*" $data_report]} {
    fail "spi_cs_n reaches spi_miso through u_pad_spi_miso/c2p in the $mode mode at $corner:\n$data_report"
}
set enable [tcl::mathfunc::max [miso_delay max fall c2p_en rise] [miso_delay max fall c2p_en fall]]
set release [tcl::mathfunc::max [miso_delay max rise c2p_en rise] [miso_delay max rise c2p_en fall]]
set early_enable [tcl::mathfunc::min [miso_delay min fall c2p_en rise] [miso_delay min fall c2p_en fall]]
set early_release [tcl::mathfunc::min [miso_delay min rise c2p_en rise] [miso_delay min rise c2p_en fall]]
set line [format "%s %s spi_miso enable_ns %.3f release_ns %.3f early_enable_ns %.3f early_release_ns %.3f" \
    $mode $corner $enable $release $early_enable $early_release]
puts $table $line
puts $line
close $table
if {$enable > $miso_limit_ns || $release > $miso_limit_ns} {
    fail "spi_miso enable time [format %.3f $enable] ns or release time [format %.3f $release] ns is over\
        $miso_limit_ns ns in the $mode mode at $corner"
}
if {$early_enable <= 0 || $early_release <= 0 || $early_enable > $enable || $early_release > $release} {
    fail "spi_miso early enable time [format %.3f $early_enable] ns or early release time\
        [format %.3f $early_release] ns is not positive or above the late time in the $mode mode at $corner"
}
