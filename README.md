# Bobwhite-DBF

Bobwhite-DBF is the receive digital beamformer of a small-satellite SAR
instrument. It takes eight feed elements of 12-bit I/Q at 12.5 MSPS, picks the
five adjacent elements that the echo's elevation angle points at, filters each
with an 8-tap complex FIR whose weights follow that angle, and sends one 16-bit
I/Q beam sample every 8 core cycles. The angle follows the terrain height,
which is interpolated from a DEM held on chip. The chip is one flat level,
`dbf_chip`, in IHP SG13G2 at 100 MHz, with 11 SRAM macros and 66 pads.

![dbf_chip final layout](runs/chip_layout.png)

*Final layout of release 1.4 (fifteenth clean `make signoff` run, build
inputs of fa21099), drawn by `make readme-image`: the macro spine with its two
crossing channels, the angle macros at the north edge and the pad ring with
bond pads.*

## Status

Release 1.4 is the signed-off release. It is a new implementation of release
1.3's RTL in the same die, core outline and pad ring. Sign-off times scan
capture as a fourth mode, 54 groups of spare cells for metal-only fixes are
placed so that every logic cell has one within 250 um, the clk tree holds each
band's registers within 0.50 ns of each other at slow, and the hand-off views
give an early and a late Liberty model for each corner. A test of `spi_miso`'s
release and reports of the `scan_en` window and of the functional paths were
added. The capture mode and the spare cells were reviewed first (Design
review, R49 to R53).

Its release run is the fifteenth clean run: `make signoff
SIGNOFF_FLAGS=--record` on a fresh clone of fa21099 with an empty `build/` and
`HOME` gave SIGNOFF PASS (30 checks) and exit status 0 in 114 minutes, and
`signoff run signoff/dbf_chip.toml --release` on the same build gave SIGNOFF
PASS (31 checks). `signoff/pending` is empty. The fourteenth clean run
(69e3c67) had passed sign-off but missed two own targets (south band spread
0.531 ns, 779 hold buffers); the run, the trials and the causes are in the
record of release 1.4 (Release 1.4: capture timing, spare cells and the band
spread). Release 1.3 (ef73914) stays buildable from its own commit. Every
release, its commit, clean run and verdict are listed in the record of the
releases (Releases).

Still open and listed in the integration notes: no ATPG patterns, the
gate-level BIST check without the flop's 10 ps delay, the `rx_fifo.sv:82`
mutant survivor, the clock-gate enables reached by the SPI holding registers
kept on a synchronous check rather than a crossing bound (Design review, R51),
and no capture cycle in the scan shift simulation (R49). The locked bench
checks `spi_miso`'s level only in the turnaround, and `make check-spi-release`
checks it from the enable after a read that ended high. The bound from
`spi_cs_n` ends at the pad's enable pin with the timer's accepted warning
(ended at the port, the timer subtracts `spi_miso`'s 40 ns output delay). What
the checks leave out is in the notes on the checks (Notes on the checks).

## Targets

Release 1.4's targets, from its release run, the fifteenth clean run (build
inputs of fa21099), against release 1.3 (thirteenth clean run, build
inputs of ef73914):

| Release 1.4 target | Release 1.3 | Release 1.4 |
|---|---|---|
| Scan capture timed as its own mode at every corner (sign-off) | not a mode | setup +2.559 ns (slow), hold +0.140 ns (fast) |
| Setup, every mode, slow, at least +0.25 ns (goal) | +0.313 ns (a scan-data path) | +0.481 ns, func, the first weight macro's read data into its read register; the worst functional path (scan-data and BIST pins cut, `make functional-paths-report`) is the same |
| Hold, every mode and corner, at least +0.10 ns (goal) | +0.141 ns | +0.140 ns at fast, into a DEM macro's BIST address; the worst functional path +0.140 ns, a receive word into the FIFO |
| Every logic cell within 250 um of a spare group (own check) | no spare cells | 225.1 um, 54 groups |
| Each band's register clk arrivals at slow within 0.50 ns (own script) | north 0.650 ns, south 0.818 ns | north 0.296 ns, south 0.413 ns |
| Hold buffers, at most 764 (own check) | 764 | 689 |
| Bands' clk offset at slow, at most 0.25 ns (own script) | +0.148 ns | +0.203 ns |
| Weight address nets, routed over driver-to-sink distance, at most 1.5 (own script) | 1.19 | 1.41 |
| Power at typ on the locked workload, at most 90.0 mW (goal) | 72.88 mW | 74.53 mW: clock network +1.12 mW (spare flops' clock pins and trees, twins), registers +0.62 mW (spare flops), combinational -0.09 mW (fewer hold buffers), pads and macros unchanged |
| Data transition at slow, core pins, at most 1.0 ns | 0.836 ns | 0.835 ns |
| Early and late Liberty model for each corner, equal to the layout's paths | one model a corner, late paths only | every early and late arc within 0.40 ps of the layout (36 clk and 12 spi_cs_n arcs a side; tolerance 2 ps) |
| Pad ring | pad map of release 1.2.1 | unchanged, make check-pad-map PASS |
| Die area | 6,842,444 um2 | 6,842,444 um2 |
| Logic cells (buffers and ties aside) and spare cells, counted apart | 35,719, no spare cells | 35,719 and 972 spare cells |
| Sign-off | SIGNOFF PASS 30 / `--release` 31 | SIGNOFF PASS 30 / `--release` SIGNOFF PASS 31 |
| Exit status of `make signoff` | 0 | 0 |

The specification's targets in the same run:

| Target (specification) | Measured (fifteenth clean run) | Check |
|---|---|---|
| One sample per 8 core cycles | 8.000 | bench `test=workload` |
| Latency pin to pin fixed, at most 40 cycles | 27 under frequency lock, 32 at most with rx_clk 100 ppm fast | bench |
| Setup and hold at slow with 5% OCV, hold at fast as well | setup +0.481 ns and hold +0.140 ns, the worst over func, shift, bist and capture at three corners | slack |
| Clock uncertainty 0.3 ns setup, 50 ps hold | in every mode's SDC | sdc |
| Receive bus 4.5 / 1.0 ns against rx_clk, output bus 4.0 / 1.0 ns against tx_clk at 8 pF, SPI 40 ns | receive 1.94 / 1.33 ns, output 1.09 / 1.12 ns, `spi_mosi` +3.852 ns, `spi_miso` +2.370 ns of slack at worst | slack, `make views` |
| Core utilization 56% at RTL freeze, rectangular core fixed then | 55.7% placed at freeze (706a5da); 61.9% final; core 2222.40 x 1595.16 um | placement, own outline check |
| Die area within the outline fixed at RTL freeze (at most 6,842,500 um2) | 6,842,444 um2 | goals |
| Signals on Metal1 to Metal5; ring and grid on TopMetal1 and TopMetal2, Metal5 straps | signal wires on Metal2 Metal3 Metal4 Metal5 (layers with signal wire in report.json); supply on TopMetal1/2 and Metal5 straps over the macros | routing, grid |
| Static IR drop 2% per rail at 1.25 x peak power, from the 12 core supply pads | at the workload's power 0.364% (4.37 mV); own check at 1.25 x the peak (99.87 mW): VDD 0.57%, VSS 0.61% | ir, own supply check |
| Current density under 70% of the DC limit at 125 C, 1.25 x peak | worst of each rail: VDD Metal1 27.3%, VSS Metal1 30.6% | own supply check |
| Seal ring and fill in the final GDS | seal ring, metal and active fill drawn; 0 markers of the kit's deck with density | drc |
| Pads: 44 signal, 6 + 6 core supply, 5 + 5 I/O supply, sides as planned | 66 pads, as the pad map (unchanged, make check-pad-map PASS) | `make check-pad-map` |
| Modes: functional, scan shift at 25 MHz, BIST | timed in func, shift and capture (40 ns clocks) and bist; scan shift through all six chains of the final netlist (0 bits wrong in all chains (6 passed, 0 failed)) | slack, own scan check |
| MBIST passes in simulation of the final netlist | sign-off's gatesim of `test=bist` and `test=bist_fault` on the final netlist (pass on 2 runs), and the own run of both (PASS) | gatesim, `make check-bist-gate` |
| About 31,000 standard cells, 10 SRAM macros | 35,719 logic cells (buffers and ties aside) and 972 spare cells; 11 macros (9 of 1024x32, 2 of 256x32) | size, own spare check |

The kit's SRAM models are behavioural, so BIST and timing through the macros
rest on the kit's views as given.

## Building and testing

    make ci                  # the landing test: sign-off's lock, design, bench, coverage and mutants,
                             # the weight cache and spi_miso release tests, the flow through placement,
                             # the early sign-off on the placed database, the floorplan check and the
                             # spare cell check
    make place               # synthesis, pad ring and floorplan, scan replacement, power grid, placement
    make gds                 # scan stitching, clock trees, routing, the routed ECO rounds, fill, GDS
    make signoff             # every stage, sign-off (SIGNOFF_FLAGS=--record renews runs/signoff.csv),
                             # the own checks and reports, the hand-off views and the pictures
    make views               # the hand-off views of the final layout, after make signoff
    make power-breakdown     # power by clock tree level and gate, unit and macro access, after sign-off

`FLOW_THREADS=N` sets the thread count of each OpenROAD run (6 unless given),
and `BACKEND_THREADS` the cores that the back end's runs use. Each stage
keeps a hash of its inputs and is redone only when their content changes.
`build/` holds every result and can be removed at any time. The hand-off views
go to `build/views` (integration notes, Hand-off views).

The test command for CI is `make ci`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with its slang front end, Verilator, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `design.json` lists the files |
| `tb/`, `model/`, `tests/` | top-level testbench, bit-exact reference model, vectors generated by the model, the weight cache and spi_miso release tests, and the planted faults |
| `constraints/` | SDC by mode: `func`, `shift`, `bist`, `capture` |
| `flow/` | ORFS synthesis settings, our own Tcl stages after it (spare cells among them), the hand-off views |
| `scripts/` | the project's own checks, reports and generators (floorplan targets, layout and spare checks, clock tree, `scan_en` window, functional paths, power breakdown, pad map, pictures) |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | the plan, the interface specification, the design review, the integration notes and the pad map |
| `runs/` | the releases, a table of runs and a record of each run that decided something |
