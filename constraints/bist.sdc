# dbf_chip memory BIST mode

# Mode pins
# BIST mode runs the March sequencer from reset release with scan off.
set_case_analysis 1 [get_ports bist_mode]
# BIST mode runs the March sequencer from reset release with scan off.
set_case_analysis 0 [get_ports test_mode]
# BIST mode runs the March sequencer from reset release with scan off.
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name clk -period 10.0 [get_ports clk]

# Receive forwarded clock
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]

# SPI clock
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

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

# Receive bus
set rx_inputs [get_ports {rx_frame rx_data[*]}]
set_input_delay -max 4.5 -clock rx_clk $rx_inputs
set_input_delay -min 1.0 -clock rx_clk $rx_inputs

# Output bus, which shows BIST done and fail on tx_data[1:0]
set tx_outputs [get_ports {tx_frame tx_data[*]}]
set_output_delay -max 4.0 -clock tx_clk $tx_outputs
set_output_delay -min -1.0 -clock tx_clk $tx_outputs

# SPI
set_input_delay -max 40.0 -clock spi_sclk [get_ports {spi_cs_n spi_mosi}]
set_input_delay -min 0.0 -clock spi_sclk [get_ports {spi_cs_n spi_mosi}]
set_output_delay -max 40.0 -clock spi_sclk [get_ports spi_miso]
set_output_delay -min 0.0 -clock spi_sclk [get_ports spi_miso]

# Interrupt
set_output_delay -max 2.0 -clock clk [get_ports irq]
set_output_delay -min 0.0 -clock clk [get_ports irq]

# Asynchronous inputs
set async_inputs [get_ports {pulse_strobe tile_strobe rst_n}]
set_input_delay 0.0 -clock clk $async_inputs
# The strobes and rst_n are asynchronous and synchronized in the core, so their paths are bounded
# by wire delay alone, with no clock latency counted.
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs
# Asynchronous inputs have no hold relation to any clock.
set_false_path -hold -from $async_inputs
