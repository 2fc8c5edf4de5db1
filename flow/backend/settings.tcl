# Settings of the stages after global placement

# Cells
# Pads would serve ABC and the resizer as buffers, and the platform bars three more cells.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Scan
# Chains are numbered by their scan output; chain k starts at rx_data[k].
set scan_chains {
    {0 clk      rx_data[0] tx_data[0]}
    {1 clk      rx_data[1] tx_data[1]}
    {2 clk      rx_data[2] tx_data[2]}
    {3 clk      rx_data[3] tx_data[3]}
    {4 spi_sclk rx_data[4] spi_miso}
    {5 rx_clk   rx_data[5] irq}
}
set scan_flop_pattern sg13g2_sdf*
set scan_lockup_cell sg13g2_dllrq_1
# Registers that drive the weight macros' address pins shift out from an inverted output of their
# own, so that each address net has the macro pin as its only load. The scan branch on Q had been
# the second load of every address net, and in a routed trial 37 of 100 nets ran over 1.5 times
# the distance to their farthest load, most of them to a next scan flop on the far side.
set scan_separate_output_macros {^u_core\.u_weight_store\.g_slot\[\d+\]\.u_wgt\.u_macro$}
set scan_separate_output_pins {^A_(BIST_)?ADDR\[\d+\]$}
set scan_separate_output_cell sg13g2_sdfrbp_1
# Cells of the address rows that placement holds under each weight macro (flow/place.tcl): ten
# address registers and two clock gates, ten BIST address registers, for each of five macros
set address_row_cells {^u_core\.u_weight_store\.g_slot\[\d+\]\.((addr\[\d+\]|u_collar\.bist_addr\[\d+\])\$_[A-Z0-9_]+|(u_gate_addr|u_gate_bin)\.u_cell)$}
set address_row_count 110
# Spare cells that placement puts in groups over the core (flow/spares.tcl), kept off the chains
set spare_cell_names {^spare_\d+_[a-z]+_\d+$}
# Widest repeater that the room after each address register's diode takes (flow/place.tcl keeps
# room for this cell)
set address_hold_cell sg13g2_dlygate4sd3_1
set scan_mux_cell sg13g2_mux2_2
set synchronizer_first_stage *stage1*
# The tester's scan inputs have no minimum delay, so each chain's first scan input is reached
# through delay cells that cover the tree's latency at both corners.
set scan_input_delay_cells 5
set scan_input_delay_cell sg13g2_dlygate4sd3_1
# The tester changes scan_en this long after a falling clock edge (ns), while the clocks are low.
# After the rising edge it would reach spi_miso's falling-edge register within the same cycle.
set scan_enable_min_ns 5.0
set scan_enable_max_ns 10.0

# Reset trees
set reset_tree_fanout 8
set reset_ports {rst_n}
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Clock tree
# The kit's Liberty limits every net to a fanout of 8, clock nets too.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# Leaf buffers drive eight clock pins a few tens of microns apart. The tree builder's default, the
# strongest buffer, put 1,311 buf_16 in release 1.2.1's tree. A buf_4 at the leaves took a fifth
# off the clock network's power at the tree stage, but gave one lane register 0.18 ns of clock
# slew at slow, over the stage's 0.16 ns.
set cts_leaf_buffer sg13g2_buf_8
# Inside the tree a buf_8 in place of the buf_16 took another 0.8 mW off at the tree stage.
set cts_tree_buffer sg13g2_buf_8
# Tree buffers resized by band: {band name-pattern master}. A buf_4 throughout the north band's
# tree put the north band 0.10 ns after the south band at the tree stage of a trial, but in the
# clean run of 626d510 its inner levels drove up to 0.22 pF at 0.36 ns of slew, 0.37 to 0.51 ns a
# stage at slow on sign-off's extraction, and a path from the north band's register tree into a
# register behind a north clock gate missed setup by 0.19 ns. On that run's placement, clock
# arrival on the routed extraction at slow put the bands' offset at -0.151 ns with that tree,
# +0.325 ns with none resized, and -0.131 ns with a buf_4 at the north band's leaves alone, whose
# inner levels then keep their buf_8 and the path above +4.5 ns at route. The register tree's
# leaves take it. The gates' tree leaves keep their buf_8: with a buf_4 each drove about 675 um of
# wire to the north clock gates, and the angle store's gated registers came last in the band.
# In the south band the register tree's two first-level buffers take a buf_4: on the fourteenth
# clean run's final layout its ungated lane registers came first, 0.25 ns ahead of the gated
# registers' mean at slow, and the band spread 0.531 ns. At the tree stage of its placement the
# south band went from 0.519 to 0.404 ns with them, and to 0.719 ns with every level of the
# register tree at buf_4.
set band_tree_sizes {{north clkbuf_leaf_*_regs sg13g2_buf_4} {south clkbuf_1_*_clk_south_regs sg13g2_buf_4}}
# Register clock slew at slow above which a leaf buffer is upsized; the stage stops at 0.16 ns
set leaf_slew_limit 0.13
# Levels that each clock net's register tree moves down the clock gates' tree, by the net's name.
# In a tree-stage trial a second level in the south band put its ungated registers 0.18 ns after
# its gated registers' mean, where one level left them 0.18 ns ahead. On rx_clk one level brought
# the tree stage's hold buffers from 645 to 488, since the receive FIFO's word bits, on gated
# clocks, no longer come about 0.27 ns after the capture registers that feed them at slow; two
# levels put the capture words 0.28 ns after the word bits.
set register_tree_levels {clk_north 1 clk_south 1 rx_clk_pad_buffered 1}
# Slew at slow at the loads of a clock tree net above which its driver gets a twin
set clock_net_slew_limit 0.25
set cts_cluster_size 8
set cts_cluster_diameter 60
# Tree-stage trials on one placement, band offset at slow: 0.62 ns as it was; 0.55 with 500 um
# between the tree builder's wire buffers; 0.51 with the clock gates cloned; 0.32 with both and a
# clock wire limit of 600 um.
set cts_buffer_distance 500
set macro_clock_buffer sg13g2_buf_8
set clock_split_mouth south
# Clock gates with more registers than this are cloned, a clone for each group of at most the size
set clock_gate_pattern sg13g2_slgcp_*
# The lane sum's two gates clock 64 registers each, three levels below the gate, and came 0.17 ns
# after the gates that are cloned, so they are cloned too.
set clock_gate_clone_above 63
set clock_gate_clone_size 48
# Gates of the address rows, whose three or seven registers stand FIRM beside them under each
# weight macro. With a tree of their own below them these gates took 0.36 to 0.40 ns and their
# registers came among the south band's last; without one, the leaf drive step puts a buffer at
# their registers where the slew needs it, and a tree-stage trial had them 0.12 ns earlier.
set untreed_gates {^u_core\.u_weight_store\.g_slot\[\d+\]\.u_gate_(addr|bin)}
# Band balance at the tree stage. A unit of a band's ungated tree whose registers' mean clk arrival
# at slow lies more than the limit ahead of the band's mean moves to a later net of that band's tree
# within the distance (um) where the move is predicted to gain more than the gain (ns), in at most
# so many passes; one more than the limit after it gets a string of at most so many stand-in
# stages on an earlier net within the reach (um).
set band_balance_limit 0.15
set band_balance_distance 400
set band_balance_gain 0.05
set band_balance_passes 3
set band_balance_stages 4
set band_balance_reach 600
# Largest amount by which the south band's mean clk arrival at slow may follow the north band's at
# the tree stage, and the most root buffer stages that the north band takes to hold it
set band_offset_target 0.10
set band_offset_stages 2
# Largest difference between the two bands' mean clk arrivals at slow on the final layout
set band_limit 0.25
# Largest spread of one band's register clk arrivals at slow on the final layout, the registers
# clocked apart on purpose (irq, the tx registers) left out
set band_spread_limit 0.50
set spine_macro_pattern RM_IHPSG13_1P_1024x32*
set tx_clock_inverter u_tx_clk_inv
# Candidates for the buffer ahead of tx_frame and the inverter that stands in for the shift
# register's clock gate; the stage keeps the one whose arrival matches the bits' best.
set tx_match_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set tx_bus_ports {tx_frame tx_data[0] tx_data[1] tx_data[2] tx_data[3]}
# Delay of the string from the output registers' mean rising clock arrival to the tx_clk pad at
# slow, the inverter left out. The falling clk edge passes the clk pad 0.7 ns slower than the
# rising one and the pad falls faster than it rises, which the rising arrivals do not show; at
# 2.02 ns a tree-stage trial measured the smallest margins, fast setup and slow hold, at +0.99
# and +1.05 ns, so the string keeps the cell count nearest 2.0 ns.
set tx_clock_delay 2.0
set tx_delay_cell sg13g2_dlygate4sd3_1
set port_skew_target 0.15
set early_clock_registers {u_core.u_reg_bank.irq$_DFF_PN0_}
# Clock wires longer than this get wire buffers. At 300 um each band's root reached its tree's
# first buffer through one (0.15 ns at slow in the south band) and the south band's level nets
# through more; register clock slew is held by the leaf drive step below.
set clock_wire_limit 600
set electrical_margin 20
# Delay cells are buffers by function, and the electrical repair took them for fanout repair in
# the routed ECO (a dlygate4sd3_1 drove two weight macros' A_ADDR[2] at 1.26 ns of slew), so it
# never gets them; the hold repair still does.
set electrical_barred_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set port_delay_cell sg13g2_dlygate4sd1_1
# Guard band over sign-off's uncertainty and OCV. With 0.05 and 0.08 the seventh clean run came out
# at +0.110 ns of setup and +0.058 ns of hold, so repair stops well clear of zero now. Each routed
# ECO round repairs hold on the extraction before its own edits, and the last round's edits took the
# twelfth clean run from +0.121 to +0.082 ns at fast; the margin covers the 0.10 ns goal and such a
# loss.
set setup_margin 0.3
set hold_margin 0.14
# Data transition limit of the sessions after the tree, a tenth of the clk period. The kit's
# Liberty allows up to 2.5 ns, and the 1.0.1 layout had a 1.96 ns net on its worst setup path.
set data_transition_limit 1.0
# Routed ECO
set eco_capacitance_scale {slow 1.12 fast 0.88}
set eco_barred_buffers {sg13g2_buf_1 sg13g2_buf_2}
# Coupling factors on late and early paths in the setup repair, as in the crosstalk bound
set eco_setup_coupling {2 0}
# The resizer's electrical repair judges a net by its own Steiner estimate, not by the extraction,
# and left nets over their limit on sign-off's parasitics (a weight write-data register at 319 fF
# against 300, a crossing nand2_2 at 2.84 ns of slew). Drivers at this fraction of their limit or
# more on the extraction get a buffer at the driver.
set eco_load_fraction 0.85
set eco_load_buffer sg13g2_buf_8
set repeater_distance 500

# Global route
set port_pin_layer Metal5
# Metal2 is kept loose because detailed routing slows down sharply when it is crowded.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
# Macro input diodes go beside the net's driver when it lies this close to the pin (um)
set diode_driver_reach 100
set antenna_iterations 5
set antenna_margin 15

# Detailed route
set route_end_iteration 64

# Fill cells
# Decap cells break Metal1 spacing (M1.b) here, so the rows take plain fill only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Clock nets above the leaf level: twice the minimum spacing on every routing layer, default width
set clock_ndr clock_double_spacing
set clock_ndr_spacing {*2}
set clock_ndr_width {*1}
