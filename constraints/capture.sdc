# dbf_chip scan capture mode

# Mode pins
# Capture holds test_mode high and scan_en low, so every scan flop takes its functional input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# BIST is off in capture.
set_case_analysis 0 [get_ports bist_mode]

# Tester clocks, all at 25 MHz
# A capture cycle pulses one tester clock and holds the other two low, so a path between two
# clocks is launched in one capture cycle and captured in a later one, at least 40 ns on.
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

# Tester inputs
# Each input is timed against the clock of the registers that capture it.
set rx_inputs [get_ports {rx_frame rx_data[*]}]
set_input_delay -max 10.0 -clock rx_clk $rx_inputs
set_input_delay -min 0.0 -clock rx_clk $rx_inputs
set_input_delay -max 10.0 -clock spi_sclk [get_ports spi_mosi]
set_input_delay -min 0.0 -clock spi_sclk [get_ports spi_mosi]

# Tester outputs
# The outputs carry the chain ends under test_mode, and each is timed against its chain's clock:
# clk for tx_data and tx_frame, spi_sclk for spi_miso and rx_clk for irq.
set clk_outputs [get_ports {tx_frame tx_data[*]}]
set_output_delay -max 10.0 -clock clk $clk_outputs
set_output_delay -min 0.0 -clock clk $clk_outputs
set_output_delay -max 10.0 -clock spi_sclk [get_ports spi_miso]
set_output_delay -min 0.0 -clock spi_sclk [get_ports spi_miso]
set_output_delay -max 10.0 -clock rx_clk [get_ports irq]
set_output_delay -min 0.0 -clock rx_clk [get_ports irq]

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
# The crossings keep their functional bounds. The capture clock pulses alone, so a crossing's
# launch and capture lie in different tester cycles and its hold is not timed.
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

# The FIFO words are written on rx_clk and read on clk, which pulse in different capture cycles.
set fifo_words [get_cells {u_core.u_rx_fifo.g_word*stored*}]
set_max_delay 10.0 -ignore_clock_latency -from $fifo_words -to $clk_inputs
# rx_clk is low while clk captures, so the words hold still and their hold is not timed.
set_false_path -hold -from $fifo_words -to $clk_inputs

# The SPI holding registers are written on spi_sclk and read on clk.
set spi_holding [get_cells {u_core.u_spi_slave.req_*}]
set_max_delay 10.0 -ignore_clock_latency -from $spi_holding -to $clk_inputs
# spi_sclk is low while clk captures, so their hold is not timed.
set_false_path -hold -from $spi_holding -to $clk_inputs

# The read-return register is loaded on clk and read on spi_sclk. armed and the synchronized
# spi_cs_n reach the SPI registers only outside test_mode.
set spi_return [get_cells {u_core.u_spi_slave.read_return*}]
set_max_delay 10.0 -ignore_clock_latency -from $spi_return -to $spi_inputs
# clk is low while spi_sclk captures, so their hold is not timed.
set_false_path -hold -from $spi_return -to $spi_inputs

# rst_n resets the rx_clk reset synchronizer asynchronously, and the rx_reset bit is blocked under test_mode.
set rx_reset_sync [get_pins {u_core.u_rst_rx.stage*/RESET_B}]
set_max_delay 10.0 -ignore_clock_latency -to $rx_reset_sync
# Asynchronous assertion has no hold relation to any clock.
set_false_path -hold -to $rx_reset_sync
