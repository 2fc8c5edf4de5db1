# dbf_chip scan shift mode

# Mode pins
# Shift mode holds test_mode and scan_en high, so the chains run from rx_data[5:0] to the outputs.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# BIST is off in shift mode.
set_case_analysis 0 [get_ports bist_mode]

# Tester clocks, all at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name rx_clk -period 40.0 [get_ports rx_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# Output forwarded clock
# tx_clk leaves the chip as clk inverted through the core's clock cell, so it is a generated clock on its own port.
create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 1 -invert [get_ports tx_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# Tester inputs and outputs
set tester_inputs [get_ports {rx_frame rx_data[*] spi_mosi}]
set_input_delay -max 10.0 -clock clk $tester_inputs
set_input_delay -min 0.0 -clock clk $tester_inputs
set tester_outputs [get_ports {tx_frame tx_data[*] spi_miso irq}]
set_output_delay -max 10.0 -clock clk $tester_outputs
set_output_delay -min 0.0 -clock clk $tester_outputs

# Asynchronous inputs
set register_inputs [concat [all_registers -data_pins] [all_registers -async_pins]]
set async_inputs [get_ports {pulse_strobe tile_strobe rst_n spi_cs_n}]
set_input_delay 0.0 -clock clk $async_inputs
# The strobes, rst_n and spi_cs_n are asynchronous, and rst_n resets every flop directly under test_mode,
# so their paths are bounded by wire delay alone, with no clock latency counted.
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs -to $register_inputs
# Asynchronous inputs have no hold relation to any clock.
set_false_path -hold -from $async_inputs

# Clock-domain crossings
# The functional crossings keep their functional bounds here, because in shift the three tester
# clocks are timed as one and their D paths would otherwise be judged as synchronous.
# Gray pointers, toggles and spi_cs_n enter their new domain through two-flop synchronizers,
# so only the wire to the first stage is bounded, with no clock latency counted.
set sync_inputs [get_pins {u_core.*sync*.stage1*/D}]
set_max_delay 10.0 -ignore_clock_latency -to $sync_inputs
# A synchronizer's first stage has no hold relation to the launching clock.
set_false_path -hold -to $sync_inputs

# Clock gates' enables
# all_registers names no clock gate pin, so each gate's enable is found by the clock at its clock
# pin and joins that clock's register inputs below. The SPI holding registers reach eight enables
# on clk, each through a decode that req_valid qualifies.
set clk_gate_enables {}
set spi_gate_enables {}
foreach gate [get_cells -filter "ref_name =~ sg13g2_*lgcp_*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
    foreach gate_clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks] {
        switch [get_name $gate_clock] {
            clk {lappend clk_gate_enables $enable}
            spi_sclk {lappend spi_gate_enables $enable}
        }
    }
}

set clk_inputs [concat [all_registers -clock clk -data_pins] [all_registers -clock clk -async_pins] $clk_gate_enables]
set spi_inputs [concat [all_registers -clock spi_sclk -data_pins] [all_registers -clock spi_sclk -async_pins] $spi_gate_enables]

# The FIFO words are read in clk only after their write pointer has crossed, so they are bounded like a synchronizer input.
set fifo_words [get_cells {u_core.u_rx_fifo.g_word*stored*}]
set_max_delay 10.0 -ignore_clock_latency -from $fifo_words -to $clk_inputs
# The FIFO words hold still while clk reads them, so their hold is not timed.
set_false_path -hold -from $fifo_words -to $clk_inputs

# The SPI holding registers are read in clk only after the request toggle has crossed.
set spi_holding [get_cells {u_core.u_spi_slave.req_*}]
set_max_delay 10.0 -ignore_clock_latency -from $spi_holding -to $clk_inputs
# The holding registers hold still while clk reads them, so their hold is not timed.
set_false_path -hold -from $spi_holding -to $clk_inputs

# The read-return register is loaded in clk and taken by spi_sclk a byte later, and armed releases the transfer reset.
set spi_return [get_cells {u_core.u_spi_slave.read_return* u_core.u_spi_slave.armed*}]
set_max_delay 10.0 -ignore_clock_latency -from $spi_return -to $spi_inputs
# These registers hold still while spi_sclk uses them, so their hold is not timed.
set_false_path -hold -from $spi_return -to $spi_inputs

# The rx_reset register bit resets the rx_clk reset synchronizer asynchronously.
set rx_reset_sync [get_pins {u_core.u_rst_rx.stage*/RESET_B}]
set_max_delay 10.0 -ignore_clock_latency -to $rx_reset_sync
# Asynchronous assertion has no hold relation to clk.
set_false_path -hold -to $rx_reset_sync
