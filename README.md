# Bobwhite-DBF

Bobwhite-DBF is the receive digital beamformer of a small-satellite SAR
instrument. It takes eight feed elements of 12-bit I/Q at 12.5 MSPS, picks the
five adjacent elements that the echo's elevation angle points at, filters each
with an 8-tap complex FIR whose weights follow that angle, and sends one 16-bit
I/Q beam sample every 8 core cycles. The angle follows the terrain height,
which is interpolated from a DEM held on chip. The chip is one flat level,
`dbf_chip`, in IHP SG13G2 at 100 MHz, with 11 SRAM macros and 66 pads.

![dbf_chip final layout](runs/chip_layout.png)

*Final layout of the twenty-fifth clean `make signoff` run (bdcbb1f), drawn
by `make readme-image`: the macro spine with its two crossing
channels, the angle macros at the north edge and the pad ring with bond pads.*

## Status

The main line's last finished layout is that of `make signoff` of bdcbb1f, the
twenty-fifth clean run (record of release 1.5, Twenty-fifth clean run).
Sign-off passed on it: **SIGNOFF PASS dbf_chip: 30 passed**, with setup +0.561
ns at slow and hold +0.142 ns at fast. Its figures lie within the record's
bounds (`runs/signoff.csv`, from the twenty-second clean run), which is not
renewed, since the run did not pass as a whole. One own check of the back end
failed, so `make signoff` did not end with status 0: `make check-slew` found
six buffers of the south clock tree that drive no load, left so by the tree
stage's band balance, and whose nets therefore have no wire and no parasitics
in sign-off's extraction (`data_slew` in `signoff/pending`). The tree stage
now removes such buffers and stops if one is left (66bb5b4); no layout of that
commit has finished yet, so the layout is not yet closed. Every other own
check of the run passed, the south band's spread (0.306 ns) and the capture
check among them.

Release 1.4.1 (1b397d7) is the last released and fully signed-off layout. It
has the three defects that release 1.5's RTL mends (design review, Release
1.5 RTL mends): a pulse or tile strobe held high across the release of
`rst_n` or `CTRL.CORE_RESET` was taken as a new edge, a re-centering or
`CORE_RESET` could move the receive FIFO's Gray read pointer several steps at
once, and a `GEOM` write during a window could round a word with parts of two
`OUT_SHIFT` values. `make check-strobe-reset`, `make check-rx-fifo` and `make
check-geom-write` cover the mends in `make ci`; each fails on the RTL before
them. `make check-weight-map` (also an extra bench of sign-off) writes and
reads the weight words at each slot's ends and in the slot codes past the
last slot, with the combiner idle and enabled; a decode that takes slot 5
into the map fails it, which sign-off plants as a fault
(`tests/faults/wgt_space_bound.patch`).

In the back end every clock net above the leaf level is routed at twice the
minimum spacing, the routed ECO rounds repair setup on the project's
crosstalk bound and keep an electrical load buffer at its driver when the net
has a load within `repeater_distance` of it, and the tree stage balances each
band's register arrivals, holds the bands' offset and removes tree buffers
left without a load (record of release 1.5).

Open: the layout of 66bb5b4 and its `make signoff`, no release run of 1.5, no
ATPG patterns, no IBIS models, glitch noise and signal-net electromigration
not analysed, the gate-level BIST check without the flop's 10 ps delay, and
the `rtl/rx_fifo.sv:83` mutant survivor. No noise analysis is installed, so
the crosstalk bound is an estimate. The locked bench checks `spi_miso`'s
level only in the turnaround, and `make check-spi-release` checks it from the
enable after a read that ended high. What the checks leave out is in the
notes on the checks (Notes on the checks).

Files kept outside the build and CI, with the commit at which each runs:

| File | Use | Runs at |
|---|---|---|
| `runs/release_1_5/rx_register_tree.patch` | tree-stage trial of the rx_clk register tree one level down | 46affad (the main line carries the change from 6017d2a) |
| `scripts/measure_spine.tcl` | nets across the macro spine, their lengths and channel tracks | 143b527 |
| `scripts/gds_md5.py` | GDS files compared with their dates masked | 143b527 |
| `flow/backend/render_routed.py` | picture of a routed DEF without the TopMetal grid | 143b527 |

Release 1.2's functional ECO and its patches are not in the main line; they
run at 9e9f866 (release 1.2.1).

## Targets

Release 1.5's targets, from the twenty-fifth clean run (bdcbb1f), against
release 1.4.1's release run (sixteenth clean run, build inputs of 1b397d7):

| Release 1.5 target | Release 1.4.1 | Main line, bdcbb1f |
|---|---|---|
| Crosstalk bound, setup at slow on sign-off's parasitics, every mode, at least 0 (own report, an estimate) | -1.311 ns on 102 endpoints | +0.031 ns |
| Crosstalk bound, hold at slow / fast, at least 0 | -0.076 / -0.075 ns | +0.276 / +0.092 ns |
| Clock nets above the leaf level at twice the minimum spacing (own report) | 0 of 458 | 479 nets on the rule, every one |
| Strobe held across reset, `GEOM` write during a window, FIFO read pointer after a flush (`make ci`) | the three defects present | the three checks pass (each fails on the RTL before the mends) |
| Capture cycle simulated on the final netlist (own check) | seed 1: 34,650 bits compared, 0 wrong | seeds 1 to 5: 34,452 to 34,820 bits each, 0 wrong; seed 5 moved the falling-edge register's `D` |
| Capture check on its three planted faults (`make check-scan-capture-faults`) | not run | each fault seen (run on this netlist outside `make signoff`) |
| Setup, every mode, slow, at least +0.25 ns (goal) | +0.500 ns | +0.561 ns, `rx_data[2]` into a tap weight register's scan input; the worst functional path +1.100 ns |
| Hold, every mode and corner, at least +0.10 ns (goal) | +0.141 ns | +0.142 ns at fast, between two address registers of weight slot 0 |
| Each band's register clk arrivals at slow within 0.50 ns (own script) | north 0.276 ns, south 0.455 ns | north 0.276 ns, south 0.306 ns |
| Bands' clk offset at slow, at most 0.25 ns (own script) | +0.197 ns | +0.183 ns |
| Hold buffers, at most 764 (own check) | 692 | 456 |
| Weight address nets, routed over driver-to-sink distance, at most 1.5 (own script) | 1.16 | 1.14 |
| Data transition at slow, core pins, at most 1.0 ns (own check) | 0.905 ns | failed: six clock buffers without a load have no parasitics; 0.845 ns on the other 162,722 pins (the check's measure, run with those nets set aside outside the project) |
| Power at typ on the locked workload, at most 90.0 mW (goal) | 74.57 mW | 74.12 mW |
| Power at slow / typical / fast, workload and peak (own report) | 61.19 / 74.57 / 91.52 mW and 81.55 / 99.91 / 123.88 mW | 60.79 / 74.12 / 91.04 mW and 81.17 / 99.47 / 123.41 mW |
| Every logic cell within 250 um of a spare group (own check) | 225.1 um, 54 groups | within 250 um, 54 groups |
| Pad ring and die area | pad map of release 1.2.1, 6,842,444 um2 | unchanged, `make check-pad-map` PASS, 6,842,444 um2 |
| Sign-off | SIGNOFF PASS 30 / `--release` SIGNOFF PASS 31 | SIGNOFF PASS 30 / no `--release` run |
| Exit status of `make signoff` | 0 | 2 (the data transition check failed) |

The specification's targets in the same run:

| Target (specification) | Measured (twenty-fifth clean run) | Check |
|---|---|---|
| One sample per 8 core cycles | 8.000 | bench `test=workload` |
| Latency pin to pin fixed, at most 40 cycles | 27 under frequency lock, 32 at most with rx_clk 100 ppm fast | bench |
| Setup and hold at slow with 5% OCV, hold at fast as well | setup +0.561 ns and hold +0.142 ns, the worst over func, shift, bist and capture at three corners | slack |
| Clock uncertainty 0.3 ns setup, 50 ps hold | in every mode's SDC | sdc |
| Receive bus 4.5 / 1.0 ns against rx_clk, output bus 4.0 / 1.0 ns against tx_clk at 8 pF, SPI 40 ns | every path to and from these ports met in sign-off's slack check, every mode and corner; `spi_mosi` +3.834 ns and `spi_miso` +2.500 ns of setup slack at slow (`make views`); the bus margins were not read out of this run | slack, `make views` |
| Core utilization 56% at RTL freeze, rectangular core fixed then | 55.7% placed at freeze (706a5da); 62.0% final; core 2222.40 x 1595.16 um | placement, own outline check |
| Die area within the outline fixed at RTL freeze (at most 6,842,500 um2) | 6,842,444 um2 | goals |
| Signals on Metal1 to Metal5; ring and grid on TopMetal1 and TopMetal2, Metal5 straps | signal wires on Metal2 to Metal5 (3.169 m); supply on TopMetal1/2 and Metal5 straps over the macros | routing, grid |
| Static IR drop 2% per rail at 1.25 x peak power, from the 12 core supply pads | at the workload's power 0.348% (4.17 mV); own check at 1.25 x the typical peak (99.47 mW): VDD 0.62%, VSS 0.67%; at 1.25 x the fast corner's peak `VDD` current: VDD 0.70%, VSS 0.76% | ir, own supply checks |
| Current density under 70% of the DC limit at 125 C, 1.25 x peak | worst of each rail: VDD Metal1 30.1%, VSS Metal1 35.6%; at the fast corner's peak, VDD Metal1 34.0%, VSS Metal1 40.2% | own supply checks |
| Seal ring and fill in the final GDS | seal ring, metal and active fill drawn; 0 markers of the kit's deck with density | drc |
| Pads: 44 signal, 6 + 6 core supply, 5 + 5 I/O supply, sides as planned | 66 pads, as the pad map (unchanged, `make check-pad-map` PASS) | `make check-pad-map` |
| Modes: functional, scan shift at 25 MHz, BIST | timed in func, shift and capture (40 ns clocks) and bist; scan shift through all six chains of the final netlist, 0 bits wrong; capture, 0 bits wrong on five seeds | slack, own scan checks |
| MBIST passes in simulation of the final netlist | sign-off's gatesim of `test=bist` and `test=bist_fault` on the final netlist, and the own run of both (PASS) | gatesim, `make check-bist-gate` |
| About 31,000 standard cells, 10 SRAM macros | 36,591 logic cells and 972 spare cells; 11 macros (9 of 1024x32, 2 of 256x32) | size, own spare check |

The kit's SRAM models are behavioural, so BIST and timing through the macros
rest on the kit's views as given.

## Building and testing

    make ci                  # the landing test: sign-off's lock, design, bench, coverage and mutants,
                             # the weight cache, spi_miso release, strobe reset, GEOM write,
                             # receive FIFO and weight map tests, the flow through placement,
                             # the early sign-off on the placed database, the floorplan check and the
                             # spare cell check
    make place               # synthesis, pad ring and floorplan, scan replacement, power grid, placement
    make gds                 # scan stitching, clock trees, routing, the routed ECO rounds, fill, GDS
    make signoff             # every stage, sign-off (SIGNOFF_FLAGS=--record renews runs/signoff.csv),
                             # the own checks and reports, the hand-off views and the pictures
    make views               # the hand-off views of the final layout, after make signoff
    make power-breakdown     # power by clock tree level and gate, unit and macro access, after sign-off
    make check-scan-capture-faults  # the capture check on three planted faults, after make signoff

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
| `tb/`, `model/`, `tests/` | top-level testbench, bit-exact reference model, vectors generated by the model, the weight cache, spi_miso release, strobe reset, GEOM write, receive FIFO and weight map tests, and the planted faults |
| `constraints/` | SDC by mode: `func`, `shift`, `bist`, `capture` |
| `flow/` | ORFS synthesis settings, our own Tcl stages after it (spare cells among them), the hand-off views |
| `scripts/` | the project's own checks, reports and generators (floorplan targets, layout and spare checks, clock tree, `scan_en` window, functional paths, power breakdown, pad map, pictures, scan capture, paths between clocks, power by corner, crosstalk bound) |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | the plan, the interface specification, the design review, the integration notes and the pad map |
| `runs/` | the releases, a table of runs and a record of each run that decided something |
