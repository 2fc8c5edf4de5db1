# dbf_chip functional mode

# Mode pins
# Functional mode holds the test and BIST pins low.
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]

# Core clock
create_clock -name clk -period 10.0 [get_ports clk]

# Receive forwarded clock
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]

# SPI clock
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# Output forwarded clock
# tx_clk leaves the chip as clk inverted through the core's clock cell, so it is a generated clock on its own port.
create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 1 -invert [get_ports tx_clk]
# Before the tree is built the ideal tx_clk edge leaves out the inverter, the 1.5 ns of delay
# cells and the tx_clk pad (3.9 ns) that the tree stage puts ahead of the pin, while the data
# path counts its own pad, so placement is timed with that planned delay as source latency.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -source 5.5 [get_clocks tx_clk]
}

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

# Output bus
set tx_outputs [get_ports {tx_frame tx_data[*]}]
set_output_delay -max 4.0 -clock tx_clk $tx_outputs
set_output_delay -min -1.0 -clock tx_clk $tx_outputs

# SPI
# In mode 0 the host changes spi_mosi after the falling spi_sclk edge, and the chip samples it on
# the rising edge, so its input delay counts from the falling edge. spi_miso changes after the
# falling edge and the host samples it on the rising edge, which its output delay is against.
set_input_delay -max 40.0 -clock spi_sclk -clock_fall [get_ports spi_mosi]
set_input_delay -min 0.0 -clock spi_sclk -clock_fall [get_ports spi_mosi]
set_output_delay -max 40.0 -clock spi_sclk [get_ports spi_miso]
set_output_delay -min 0.0 -clock spi_sclk [get_ports spi_miso]

# Interrupt
set_output_delay -max 2.0 -clock clk [get_ports irq]
set_output_delay -min 0.0 -clock clk [get_ports irq]

# Asynchronous inputs
set register_inputs [concat [all_registers -data_pins] [all_registers -async_pins]]
set async_inputs [get_ports {pulse_strobe tile_strobe rst_n spi_cs_n}]
set_input_delay 0.0 -clock clk $async_inputs
# The strobes, rst_n and spi_cs_n are asynchronous and synchronized in the core, so their paths are
# bounded by wire delay alone, with no clock latency counted. spi_cs_n also releases the SPI transfer
# reset, and the host holds it low 50 ns before the first spi_sclk edge, so this bound covers that
# recovery with 40 ns to spare.
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs -to $register_inputs
# Asynchronous inputs have no hold relation to any clock.
set_false_path -hold -from $async_inputs

# spi_cs_n enables spi_miso's pad. The host samples spi_miso 50 ns after spi_cs_n falls and needs
# it 40 ns early, which leaves the chip 10 ns to drive or release the pin. spi_miso's budget counts
# from spi_sclk, so the enable path ends at the pad's enable pin instead, which the timer warns of
# as an endpoint of its own. The pad then takes up to 4.3 ns into the 8 pF board load at slow.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_pins u_pad_spi_miso/c2p_en]
# spi_cs_n reaches spi_miso only through the pad's enable, bounded above: spi_miso's data comes
# from its register alone since release 1.3, so no path from spi_cs_n to the port is left to cut
# (sign-off's exceptions check failed on the false path that release 1.2 had here).

# Clock-domain crossings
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

# The read-return register is loaded in clk and taken by spi_sclk a byte later, armed releases the
# transfer reset, and the synchronized spi_cs_n clears spi_miso's register while spi_sclk is stopped.
set spi_return [get_cells {u_core.u_spi_slave.read_return* u_core.u_spi_slave.armed* u_core.u_spi_slave.u_sync_cs.q*}]
set_max_delay 10.0 -ignore_clock_latency -from $spi_return -to $spi_inputs
# These registers hold still while spi_sclk uses them, so their hold is not timed.
set_false_path -hold -from $spi_return -to $spi_inputs

# The rx_reset register bit resets the rx_clk reset synchronizer asynchronously.
set rx_reset_sync [get_pins {u_core.u_rst_rx.stage*/RESET_B}]
set_max_delay 10.0 -ignore_clock_latency -to $rx_reset_sync
# Asynchronous assertion has no hold relation to clk.
set_false_path -hold -to $rx_reset_sync
