# Functional constraints for the timing model and its comparison
#
# write_timing_model adds the driving cell's delay to every arc of the model, so the
# set_driving_cell lines are dropped from a copy of the mode's SDC.
#
# tx_clk is a generated clock on its own port in the SDC, and write_timing_model relates that
# port's arcs to tx_clk itself, which a reader drops (Warning 1212). Here tx_clk is an ordinary
# output timed against clk, so the model carries the delay from clk to tx_clk, and the output bus
# is timed against clk as well. The output delays are 0, since the model's arcs do not use them.
#
# The derate lines are kept in model_derates, so that a session that sets the derates to 1 can
# put sign-off's back.

proc read_model_constraints {model_sdc} {
    set source [open $::constraints_dir/func.sdc]
    set lines {}
    set dropped 0
    set ::model_derates {}
    foreach line [split [read $source] "\n"] {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            incr dropped
            continue
        }
        if {[regexp {^\s*set_timing_derate\M} $line]} {
            lappend ::model_derates [string trim $line]
        }
        lappend lines $line
    }
    close $source
    if {!$dropped} {
        fail "$::constraints_dir/func.sdc has no set_driving_cell line to drop"
    }
    if {![llength $::model_derates]} {
        fail "$::constraints_dir/func.sdc has no set_timing_derate line"
    }
    set sink [open $model_sdc w]
    puts $sink [join $lines "\n"]
    close $sink
    set ::clock_tree_built 1
    read_constraints $model_sdc
    set_propagated_clock [all_clocks]

    # Output bus and forwarded clock against clk
    if {[get_clocks -quiet tx_clk] eq ""} {
        fail "$::constraints_dir/func.sdc has no tx_clk clock"
    }
    delete_generated_clock [get_clocks tx_clk]
    set_output_delay 0.0 -clock clk [get_ports {tx_clk tx_frame tx_data[*]}]
}
