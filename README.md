# Bobwhite-DBF

Bobwhite-DBF is the receive digital beamformer of a small-satellite SAR
instrument. It takes eight feed elements of 12-bit I/Q at 12.5 MSPS, picks the
five adjacent elements that the echo's elevation angle points at, filters each
with an 8-tap complex FIR whose weights follow that angle, and sends one 16-bit
I/Q beam sample every 8 core cycles. The angle follows the terrain height,
which is interpolated from a DEM held on chip. The chip is one flat level,
`dbf_chip`, in IHP SG13G2 at 100 MHz, with 11 SRAM macros and 66 pads.

![dbf_chip final layout](runs/chip_layout.png)

*Final layout of release 1.2.1 (eleventh clean `make signoff` run, build
inputs of 9e9f866), drawn by `make readme-image`: the macro spine with its two
crossing channels, the angle macros at the north edge and the pad ring with
bond pads.*

## Status

**Signed off: release 1.2.1**, from the eleventh clean run (build inputs of
9e9f866): `make signoff SIGNOFF_FLAGS=--record` on a fresh clone exited 0 with
SIGNOFF PASS (30 checks), and `signoff run --release` on the same build gave
SIGNOFF PASS (32 checks). It is release 1.1's layout with release 1.2's
functional ECO. Every release, its commit, clean run and verdict are in
`runs/releases.rst`.

**In work: release 1.3**, a new implementation of release 1.2's RTL in the same
outline and pad ring, for power (`runs/power_1_3.rst`). Done on main:

- Release 1.2's RTL, constraints and bench are the design (the bench is the
  locked one), and `signoff/dbf_chip.toml` is release 1.3's configuration with
  its goals (power at most 90.0 mW, setup +0.25 ns, hold +0.10 ns).
- The power breakdown of release 1.2.1 (`make power-breakdown`): the five
  weight macros take 24.2 of the core's 68.4 mW, read in every cycle while
  the bin changes in 6% of the slots.
- A weight cache that leaves the weight macros idle when a slot's bin
  repeats, one address register beside each weight macro, and `spi_miso`'s
  data independent of `spi_cs_n`, which removes the race with the pad's
  release. Both changes were reviewed (`doc/design_review.rst`, R39 to R48),
  and a random test checks the weight store against release 1.2's
  (`make check-weight-cache`).
- Clock tree: the clk split at the crossing channel's south mouth, clock
  gates over 64 registers cloned by location, wire buffers only on clock
  wires over 600 um, smaller clock buffers; drop and current density judged
  at 1.25 times the peak power with every weight macro read; checks of the
  band offset and of the weight address nets' routed length.
- The address registers shift out from their inverted output, so each
  address net has the macro pin as its only load; the scan shift check
  counts each chain's inverting links.
- Placement for the new logic in the frozen outline: each address copy fixed
  under its macro, the output datapath held beside the tx pads, the stretch
  of the DEM row over the last weight macro blocked.

**The twelfth clean run (build inputs of 626d510) is not signed off**:
`make signoff SIGNOFF_FLAGS=--record` on a fresh clone gave SIGNOFF FAIL
(26 passed; failed: slack, goals, exceptions, drc) and exit status 2 (its
own data transition and address net checks and the `spi_miso` enable view
failed too). The power goal is met: **72.56 mW** on the workload against
96.46 mW. Commit a97d35a, which corrects the `spi_miso` enable view for the
new data path, was started as a second clean run and stopped once the first
had failed, since its layout is the same. Release 1.3 against its targets in
that run:

| Release 1.3 target | Release 1.2.1 | Twelfth clean run (626d510) |
|---|---|---|
| Power at typ on the locked workload, at most 90.0 mW | 96.46 mW | 72.56 mW, met |
| Power outside the pads (clock, registers, logic, SRAM) | 68.39 mW (12.42, 14.59, 15.45, 25.94) | 44.48 mW (9.93, 14.78, 16.38, 3.39) |
| Bands' clk offset at slow, at most 0.25 ns | +1.004 ns | -0.183 ns, met |
| Weight address nets, routed over distance, at most 1.5 | 2.27 (21 of 88 over) | 2.49 (12 of 100 over), missed |
| Setup, every mode, slow, at least +0.25 ns | +0.438 ns | -0.187 ns (func, bist; one path), missed |
| Hold, every mode and corner, at least +0.10 ns | +0.121 ns | +0.082 ns (fast), missed |
| Data transition at slow, at most 1.0 ns | 0.842 ns | 1.283 ns on 2 pins of one net, missed |
| Pad map unchanged | - | unchanged |
| Die area | 6,842,444 um2 | the same |
| Hold buffers | 696 | 648 |
| DRC with fill and seal ring | 0 | GFil.g: GatPoly 14.96% against 15%, missed |
| Sign-off, exit status | SIGNOFF PASS 30, release 32; 0 | SIGNOFF FAIL; 2 |

Open for release 1.3: a clean run that passes sign-off. Its setup and hold
misses come from the routed ECO rounds (a long net buffered again in each
round; the last round's own edits cost 0.04 ns of fast hold) and from the
`buf_4` north tree's skew, which main now keeps to the north band's leaves.
The bands' clk offset at slow was -0.183 ns on the twelfth run's final layout
and -0.131 ns on a routed trial with the leaves alone (at most 0.25 ns;
release 1.2.1 +1.004 ns). The weight address nets fail: 12 of 100 nets over
1.5 on the final layout, worst 2.49, where the antenna diode of a macro input
lands up to 23 um from its register. The GatPoly fill change has not yet been
through the deck. `runs/power_1_3.rst` gives the causes and the trials.
The bound from `spi_cs_n` still ends at the pad's enable pin with the timer's accepted warning: ended at the port, the timer subtracts
`spi_miso`'s 40 ns output delay, and the specification's longest
`set_max_delay` is 10 ns. Other weaknesses are listed in
`doc/integration.rst`: Liberty models late only without OCV, no ATPG
patterns, the gate-level BIST check without the flop's 10 ps delay, the
`rx_fifo.sv:82` mutant survivor, and the locked bench's checks of
`spi_miso`'s level only in the turnaround. What the checks leave out is in
`runs/checks.rst`.

## Targets

Figures come from the eleventh clean run (release 1.2.1, build inputs of 9e9f866), the last signed-off release, unless the row says otherwise.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| One sample per 8 core cycles | 8.000 | bench `test=workload`, eleventh clean run |
| Latency pin to pin fixed, at most 40 cycles | 27 under frequency lock, 32 at most with rx_clk 100 ppm fast | bench, every run, eleventh clean run |
| Setup and hold at slow with 5% OCV, hold at fast as well | func and bist: setup +0.438 ns (slow), +1.325 (typ), +1.126 (fast); hold +0.340, +0.210, +0.121 ns. shift: setup +2.120, +5.032, +6.499 ns; hold +0.340, +0.210, +0.121 ns. TNS 0 in every mode and corner | slack, eleventh clean run |
| Clock uncertainty 0.3 ns setup, 50 ps hold | in every mode's SDC | sdc check, eleventh clean run |
| Receive bus 4.5 / 1.0 ns against rx_clk | met at every corner | slack, eleventh clean run |
| Output bus 4.0 ns and 1.0 ns hold against tx_clk, 8 pF | setup +1.642, +1.325, +1.126 ns; hold +1.207, +2.002, +2.492 ns (slow, typ, fast; the hold figure is `tx_frame`) | slack, eleventh clean run |
| SPI 40 ns input and output delay (mode 0: `spi_mosi` from the falling edge, `spi_miso` to the rising edge) | func and bist at slow: `spi_mosi` setup +4.688 ns, hold +50.897 ns; `spi_miso` setup +1.551 ns, hold +57.012 ns; setup larger at typ and fast (`runs/hand_off_views.rst`) | `make views`, eleventh clean run |
| Core utilization 56% at RTL freeze, rectangular core fixed then | 55.7% placed at freeze (706a5da); 59.0% final; core 2222.40 x 1595.16 um | eleventh clean run |
| Die area within the outline fixed at RTL freeze (at most 6,842,500 um2) | 6,842,444 um2 (2948.16 x 2320.92 um) | goals, eleventh clean run |
| Signals on Metal1 to Metal5; ring and grid on TopMetal1 and TopMetal2, Metal5 straps | signal wires and port pins on Metal2 to Metal5 only; supply on TopMetal1/2 and Metal5 straps over the macros | routing and grid, eleventh clean run |
| Static IR drop 2% per rail at 1.25 x peak power, from the 12 core supply pads | at the workload's power (limit 1.6%): VDD 0.43% (5.2 mV), VSS 0.46% (5.6 mV); own check at 1.25 x: VDD 0.54% (6.5 mV), VSS 0.58% (7.0 mV) (limit 2%) | ir and own check, eleventh clean run |
| Current density under 70% of the DC limit at 125 C, 1.25 x | worst of each rail: VDD Metal1 29.3% (TopMetal2 8.0%, TopVia1 6.9%), VSS Metal1 28.0% (TopVia1 10.6%, TopMetal2 8.6%); ring, stripes, straps, pad entries and vias all under 11% | own check, eleventh clean run |
| Seal ring and fill in the final GDS | seal ring, metal and active fill drawn; the kit's deck (863 rules with density) gives 0 markers outside the kit's own cells | drc, eleventh clean run |
| Pads: 44 signal, 6 + 6 core supply, 5 + 5 I/O supply, sides as planned | 66 pads, order and sides as the pad map (`doc/pad_map.rst`) | `make check-pad-map`, eleventh clean run |
| Modes: functional, scan shift at 25 MHz, BIST | timed in func, shift (40 ns clocks) and bist | eleventh clean run |
| MBIST passes in simulation of the final netlist | passes: sign-off's gatesim of `test=bist` and `test=bist_fault` on the final netlist, and the own run of both, which checks the March order on all 11 macros and the three stuck bits reported on the pins | gatesim and `make check-bist-gate`, eleventh clean run |
| About 31,000 standard cells, 10 SRAM macros | 32,718 logic cells in the synthesis that the layout comes from (release 1.1's RTL), 33,440 in the synthesis of the ECO's RTL that sign-off compares with; 11 macros (9 of 1024x32, 2 of 256x32) at five slots | size, eleventh clean run |

Power at the typical corner on the peak workload is 96.5 mW, 28.1 mW of it in
the pads (eleventh clean run). The kit's SRAM models are behavioural, so BIST and timing through the
macros rest on the kit's views as given.

## Building and testing

    make ci                  # the landing test: sign-off's lock, design, bench, coverage and mutants,
                             # the weight cache test, the flow through placement, the early sign-off
                             # on the placed database and the floorplan check
    make place               # synthesis, pad ring and floorplan, scan replacement, power grid, placement
    make gds                 # scan stitching, clock trees, routing, the routed ECO rounds, fill, GDS
    make signoff             # every stage, sign-off (SIGNOFF_FLAGS=--record renews runs/signoff.csv),
                             # the own checks, the hand-off views and the pictures
    make views               # the hand-off views of the final layout, after make signoff
    make power-breakdown     # power by clock tree level and gate, unit and macro access, after sign-off

Each stage keeps a hash of its inputs and is redone only when their content
changes. `build/` holds every result and can be removed at any time. The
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
| `tb/`, `model/`, `tests/` | top-level testbench, bit-exact reference model, vectors generated by the model, the weight cache test and the planted faults |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | ORFS synthesis settings, our own Tcl stages after it, the hand-off views |
| `scripts/` | the project's own checks and generators (floorplan targets, layout checks, power breakdown, pad map, pictures) |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | the plan, the interface specification, the design review, the integration notes and the pad map |
| `runs/` | the releases, a table of runs and a record of each run that decided something |
