# dbf_chip, release 1.4: release 1.3's RTL in a new implementation, judged against the
# specification's locked limits
include = "signoff/dbf_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dbf_chip/1_synth.v"
odb = "build/dbf_chip/6_final.odb"
gds = "build/dbf_chip/6_final.gds"

# pad views for each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Kit macros, simulated by the kit's behavioural core behind a model that can stick one bit for the BIST fault run
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Release 1.3's goals: the power that the release recovers, and the margins of releases 1.1 and 1.2
# (+0.438 ns setup, +0.121 ns hold and 96.46 mW in release 1.2.1)
[[goal]]
figure = "setup_slack_ns"
min = 0.25

[[goal]]
figure = "hold_slack_ns"
min = 0.10

[[goal]]
figure = "power_mw"
max = 90.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Power from the peak workload's window, which the bench prints
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Output pads at the 8 pF board load
[[timing.macro_pin]]
name = ["u_pad_tx_clk/pad", "u_pad_tx_frame/pad", "g_pad_tx_data[0].u_pad/pad", "g_pad_tx_data[1].u_pad/pad",
        "g_pad_tx_data[2].u_pad/pad", "g_pad_tx_data[3].u_pad/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the 30 mA pads' Liberty max_capacitance (2.63 pF at slow for the output pad, 0.70 pF for the three-state pad on spi_miso) lies below the 8 pF board load that the specification sets, while their delay tables reach 30 pF and 10 pF"

# Output bus registers on the forwarded clock's leaf
[[timing.offset]]
name = ["u_core.u_tx_serializer.tx_frame$_DFF_PN0_", "u_core.u_tx_serializer.shift[7]$_DFF_PN0_",
        "u_core.u_tx_serializer.shift[15]$_DFF_PN0_", "u_core.u_tx_serializer.shift[23]$_DFF_PN0_",
        "u_core.u_tx_serializer.shift[31]$_DFF_PN0_"]
reason = "the tx output registers share one clock leaf with the tx_clk inverter, so the tree's insertion delay cancels in the output window, which is timed against tx_clk at the pins; their clock is therefore apart from the tree's mean by the leaf, the clock gate and its subtree"

# Interrupt register on an early branch of the clk tree
[[timing.offset]]
name = ["u_core.u_reg_bank.irq$_DFF_PN0_"]
reason = "irq's 2 ns output budget counts from the clk pin and its 30 mA pad takes 4.1 ns into 8 pF at the slow corner, so its register is clocked from the clk pad buffer ahead of the tree"

# Scan chains
[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops and chain stitching are added after synthesis; the scan outputs share tx_data, spi_miso and irq only under test_mode, and scan_en reaches the scan enables only under test_mode, so it is left free"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the rising-edge and falling-edge flops of the spi_sclk scan chain"

# Outside pins
[[crossing]]
scheme = "synchroniser"
from = ["pulse_strobe", "tile_strobe", "spi_cs_n"]
to = ["u_core.u_geometry.u_pulse_sync.stage1", "u_core.u_geometry.u_tile_sync.stage1", "u_core.u_spi_slave.u_sync_cs.stage1"]
reason = "asynchronous strobes and chip select, two flops into clk"

# Reset bypass in scan capture
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers, so rst_n resets every flop directly; the tester holds rst_n high through shift and capture and pulls it low only with every clock stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reg_bank.rx_reset"]
to = ["u_core.u_rst_clk.*", "u_core.u_rst_rx.*"]
reason = "chip reset and the receive reset bit, asserted at once and released through reset_sync"

# Receive FIFO and SPI handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.wr_gray", "u_core.u_rx_fifo.wr_ptr[2]", "u_core.u_rx_fifo.rd_gray", "u_core.u_rx_fifo.overflow_toggle",
        "u_core.u_spi_slave.request_toggle"]
reason = "Gray pointers (on the write side the top bit is shared with the binary count), the overflow toggle and the SPI request toggle, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.g_word[*].stored"]
reason = "a FIFO word is read in clk only after its write pointer has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_addr", "u_core.u_spi_slave.req_wdata", "u_core.u_spi_slave.req_write"]
reason = "the holding registers are read in clk only after the request toggle has crossed"

# SPI domain, whose clock runs only during transfers
[[crossing]]
scheme = "other"
from = ["u_core.u_spi_slave.read_return"]
to = ["u_core.u_spi_slave.shift"]
reason = "the read-return register is loaded in clk at least 8 spi_sclk periods before the shift register takes it, and holds still while it does"

[[crossing]]
scheme = "other"
from = ["spi_cs_n", "u_core.u_spi_slave.armed", "u_core.u_spi_slave.u_sync_cs.q", "rst_n"]
to = ["u_core.u_spi_slave.*"]
reason = "the SPI transfer reset, the clear of spi_miso's register from the synchronized spi_cs_n and the chip reset act on spi_sclk flops asynchronously; they change only while spi_sclk is stopped (spi_cs_n high, or 50 ns before the first edge), so no synchronizer is used"

# spi_miso's pad enable and the scan_en qualifier of the top: each fault must fail the bench
[[fault]]
patch = "tests/faults/miso_enable_polarity.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/miso_no_test_mode.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/scan_en_unqualified.patch"
fails = "bench"

# Weight slots from NUM_SLOTS on lie outside the map: the fault must fail the weight map test
[[fault]]
patch = "tests/faults/wgt_space_bound.patch"
command = "make check-weight-map"
says = "FAIL: weight map test"

# Weight map bounds at the slot edges, with the combiner idle and enabled
[[extra_bench]]
top = "weight_map_tb"
files = ["tests/weight_map/weight_map_tb.sv"]
plusargs = ["+test=weight_map"]
timescale = "1ns/1ps"
