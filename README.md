# Bobwhite-DBF

Bobwhite-DBF is the receive digital beamformer of a small-satellite SAR
instrument. It takes eight feed elements of 12-bit I/Q at 12.5 MSPS, picks the
five adjacent elements that the echo's elevation angle points at, filters each
with an 8-tap complex FIR whose weights follow that angle, and sends one 16-bit
I/Q beam sample every 8 core cycles. The angle follows the terrain height,
which is interpolated from a DEM held on chip. The chip is one flat level,
`dbf_chip`, in IHP SG13G2 at 100 MHz, with 11 SRAM macros and 66 pads.

![dbf_chip final layout](runs/chip_layout.png)

*Final layout of release 1.3 (thirteenth clean `make signoff` run, build
inputs of ef73914), drawn by `make readme-image`: the macro spine with its two
crossing channels, the angle macros at the north edge and the pad ring with
bond pads.*

## Status

**Signed off: release 1.3**, from the thirteenth clean run (build inputs of
ef73914): `make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=12
BACKEND_THREADS=0-11 SIGNOFF_CORES=12` on a fresh clone with an empty
`build/` and `HOME` gave SIGNOFF PASS (30 checks) and exit status 0, and
`signoff run signoff/dbf_chip.toml --release` on the same build gave
SIGNOFF PASS (31 checks: lock and record compared; frozen, rebuilt and levels not applicable), 22 min. Release 1.3 is a new implementation of release 1.2's RTL in the
die, core outline and pad ring of release 1.2.1, for power: 72.88 mW on the
locked workload against 96.46 mW. A board built for release 1.2.1 takes it
unchanged (`make check-pad-map`: `doc/pad_map.rst` unchanged).

What it changed: a weight cache that leaves the weight macros idle while a
slot's bin repeats (reviewed, `doc/design_review.rst` R39 to R48); one
address register beside each weight macro, FIRM in a row under the macro
with its BIST address register, each with its pin's antenna diode and, where
the hold repair gives it one, its hold cell beside it; `spi_miso`'s data
independent of `spi_cs_n`, which removes the race with the pad's release; a
clk tree split at the crossing channel's south mouth, with clock gate clones
and smaller buffers. The work,
its trials and each run that decided something are in `runs/power_1_3.rst`;
every release, its commit, clean run and verdict in `runs/releases.rst`.

Still open and listed in `doc/integration.rst`: no ATPG patterns, the
gate-level BIST check without the flop's 10 ps delay, and the `rx_fifo.sv:82`
mutant survivor. The locked bench checks `spi_miso`'s level only in the
turnaround, and `make check-spi-release` checks it from the enable after a
read that ended high. The bound from
`spi_cs_n` ends at the pad's enable pin with the timer's accepted warning
(ended at the port, the timer subtracts `spi_miso`'s 40 ns output delay).
What the checks leave out is in `runs/checks.rst`.

## Targets

Release 1.3's targets, from the thirteenth clean run (build inputs of
ef73914) against release 1.2.1 (eleventh clean run, build inputs of 9e9f866):

| Release 1.3 target | Release 1.2.1 | Release 1.3 |
|---|---|---|
| Power at typ on the locked workload, at most 90.0 mW (goal) | 96.46 mW | **72.88 mW** |
| Power outside the pads (clock, registers, logic, SRAM) | 68.39 mW (12.42, 14.59, 15.45, 25.94) | 44.80 mW (10.20, 14.84, 16.38, 3.39) |
| Bands' clk offset at slow, at most 0.25 ns (own script) | +1.004 ns | **+0.148 ns** (typ +0.086, fast +0.050) |
| Weight address nets, routed over driver-to-sink distance, at most 1.5 (own script) | 2.27 (21 of 88 nets over) | **1.19**, all 100 within |
| Setup, every mode, slow, at least +0.25 ns (goal) | +0.438 ns | **+0.313 ns** (func, bist; shift +2.567) |
| Hold, every mode and corner, at least +0.10 ns (goal) | +0.121 ns | **+0.141 ns** (fast) |
| Data transition at slow, core pins, at most 1.0 ns | 0.842 ns | **0.836 ns** |
| Pad ring | pad map of release 1.2.1 | unchanged |
| Die area | 6,842,444 um2 | 6,842,444 um2 |
| Logic cells (buffers and ties aside) | 33,440 | 35,719 (synthesis 43,847 with buffers) |
| Hold buffers | 696 | 764 (scan 178, ports 93, macros 89, crossings 26, within a band 378) |
| Sign-off | SIGNOFF PASS 30 / `--release` 32 | SIGNOFF PASS 30 / `--release` 31 |
| Exit status of `make signoff` | 0 | 0 |

The specification's targets in the same run:

| Target (specification) | Measured (thirteenth clean run) | Check |
|---|---|---|
| One sample per 8 core cycles | 8.000 | bench `test=workload` |
| Latency pin to pin fixed, at most 40 cycles | 27 under frequency lock, 32 at most with rx_clk 100 ppm fast | bench |
| Setup and hold at slow with 5% OCV, hold at fast as well | func and bist: setup +0.313 ns (slow), +1.248 (typ), +1.094 (fast); hold +0.344, +0.224, +0.141 ns. shift: setup +2.567, +5.293, +6.655 ns; hold as func. TNS 0 in every mode and corner | slack |
| Clock uncertainty 0.3 ns setup, 50 ps hold | in every mode's SDC | sdc |
| Receive bus 4.5 / 1.0 ns against rx_clk, output bus 4.0 / 1.0 ns against tx_clk at 8 pF, SPI 40 ns | met at every corner in every mode | slack, `make views` |
| Core utilization 56% at RTL freeze, rectangular core fixed then | 55.7% placed at freeze (706a5da); 61.5% final; core 2222.40 x 1595.16 um | placement, own outline check |
| Die area within the outline fixed at RTL freeze (at most 6,842,500 um2) | 6,842,444 um2 (2948.16 x 2320.92 um) | goals |
| Signals on Metal1 to Metal5; ring and grid on TopMetal1 and TopMetal2, Metal5 straps | signal wires and port pins on Metal2 to Metal5 only; supply on TopMetal1/2 and Metal5 straps over the macros | routing, grid |
| Static IR drop 2% per rail at 1.25 x peak power, from the 12 core supply pads | at the workload's power: 0.354% (4.25 mV); own check at 1.25 x the peak (98.22 mW, every weight macro read): VDD 0.56% (6.68 mV), VSS 0.60% (7.16 mV) | ir, own supply check |
| Current density under 70% of the DC limit at 125 C, 1.25 x peak | worst of each rail: VDD Metal1 26.9% (TopMetal2 8.2%, TopVia1 5.5%), VSS Metal1 25.4% (TopVia1 8.6%, TopMetal1 8.3%); every other layer and via under 6% | own supply check |
| Seal ring and fill in the final GDS | seal ring, metal and active fill drawn; 0 markers of the kit's deck with density | drc |
| Pads: 44 signal, 6 + 6 core supply, 5 + 5 I/O supply, sides as planned | 66 pads, as the pad map (`doc/pad_map.rst`) | `make check-pad-map` |
| Modes: functional, scan shift at 25 MHz, BIST | timed in func, shift (40 ns clocks) and bist; scan shift through all six chains of the final netlist | slack, own scan check |
| MBIST passes in simulation of the final netlist | sign-off's gatesim of `test=bist` and `test=bist_fault` on the final netlist, and the own run of both | gatesim, `make check-bist-gate` |
| About 31,000 standard cells, 10 SRAM macros | 35,719 logic cells (buffers and ties aside); 11 macros (9 of 1024x32, 2 of 256x32) | size |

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
                             # the own checks, the hand-off views and the pictures
    make views               # the hand-off views of the final layout, after make signoff
    make power-breakdown     # power by clock tree level and gate, unit and macro access, after sign-off

`FLOW_THREADS=N` sets each OpenROAD session's thread count (6 unless given;
the thirteenth clean run used 12 with `BACKEND_THREADS=0-11`). Each stage
keeps a hash of its inputs and is redone only when their content changes. `build/` holds every result and can be removed at any time. The
hand-off views go to `build/views` (`doc/integration.rst`, Hand-off views).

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
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | ORFS synthesis settings, our own Tcl stages after it, the hand-off views |
| `scripts/` | the project's own checks and generators (floorplan targets, layout checks, power breakdown, pad map, pictures) |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | the plan, the interface specification, the design review, the integration notes and the pad map |
| `runs/` | the releases, a table of runs and a record of each run that decided something |
