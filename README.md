# Bobwhite-DBF

Bobwhite-DBF is the receive digital beamformer of a small-satellite SAR
instrument. It takes eight feed elements of 12-bit I/Q at 12.5 MSPS, picks the
five adjacent elements that the echo's elevation angle points at, filters each
with an 8-tap complex FIR whose weights follow that angle, and sends one 16-bit
I/Q beam sample every 8 core cycles. The angle follows the terrain height,
which is interpolated from a DEM held on chip. The chip is one flat level,
`dbf_chip`, in IHP SG13G2 at 100 MHz, with 11 SRAM macros and 66 pads.

![dbf_chip final layout](runs/chip_layout.png)

*Final layout of the ninth clean `make signoff` run (release 1.1, build
inputs of commit 76b9dee), drawn by `make readme-image`: the macro spine with
its two crossing channels, the angle macros at the north edge, the pad ring
with bond pads.*

## Status

**Release 1.1: signed off, one own goal missed.** The ninth clean `make signoff
SIGNOFF_FLAGS=--record` run ran uninterrupted on a fresh clone with an empty
`build/` and `HOME`, at the build inputs of commit 76b9dee. The sign-off
command ended **SIGNOFF PASS: 29 checks passed**, the release goals on setup,
hold and power included, and the release run that followed on the same build,
`signoff run signoff/dbf_chip.toml --release`, ended **SIGNOFF PASS: 30 checks passed**. The
release's own data transition goal was missed after three attempts and stood in
`signoff/pending` with its figure (below). Every figure below is the ninth run's
(`runs/clean_signoff.rst`). Since that run only documents, run records and the
recorded figures changed.

Release 1.1 re-implements the same RTL (frozen at commit 706a5da) in the same
outline, floorplan, pad ring and power grid, with margin:

- The clk trees follow the data flow (`doc/plan.rst`, Clocks and resets). A
  split buffer at the north mouth of the crossing channel nearest the clk pad
  drives both band roots, the south one through the channel, and the spine
  macro rows. No band or macro delay stage is left: the registers' mean clock
  arrival at slow fell from 3.96 to 3.10 ns, and the macros are clocked 0.9 to
  1.9 ns before the registers, where their read paths bind.
- `tx_frame` and the `tx_clk` inverter sit behind a cell matched to the output
  shift register's clock gate on one leaf, so every output bit sees the same
  insertion delay (the bits sit behind the RTL's gate, so no single net can
  clock all five).
- Scan chains are stitched one clock net at a time, which took the scan hold
  buffers from 809 to 78 (696 hold buffers in all, against 1,510).
- Setup is repaired to +0.3 ns and hold to +0.12 ns, data transitions to
  1.0 ns, in four routed ECO rounds with locked legalization.
- The plan's review (`doc/design_review.rst`, Clock trees of release 1.1) found
  three faults, all fixed before the run.

| Target of release 1.1 | 1.0.1 | 1.1 (ninth clean run) |
|---|---|---|
| Setup slack, worst mode and corner (goal >= +0.25 ns) | +0.110 | +0.483 (func and bist, slow) |
| Hold slack, worst mode and corner (goal >= +0.10 ns) | +0.058 | +0.115 (bist, fast) |
| Power at typ on the workload (goal <= 96.7 mW) | 96.7 | 96.49 mW |
| clk register insertion at slow, mean | 3.96 ns, 8 band stages | 3.10 ns, no delay stage |
| Hold buffers (at most 1,485) | 1,510 | 696 |
| Data transition at slow, core pins (at most 1.0 ns) | 1.959 ns, 1,151 pins over | 1.289 ns, 6 pins over (missed) |

The data transition target is missed: after the flow's repair to 1.0 ns and repeaters half-way along nets that go round the spine, six pins still exceed it on sign-off's extraction: two repeaters and their driving registers on weight address nets routed round the spine's west end (up to 1.289 ns), and the clk trunk's two loads at the channel's south mouth (1.06 and 1.07 ns). A hub buffer there, which would sharpen the trunk, made the router take it round the west end. It stands in
`signoff/pending` as the own check's row.

Weaknesses, listed: the data transition miss above; the south band's clock
arrives 1.20 ns after the north band's at slow (0.70 ns at fast), since its
tree is deeper and the channel wire is slower than the tree stage estimates,
and the repair covers the band-to-band paths; each
routed ECO round still loses up to 0.05 ns of hold on its own extraction; and
the items under Notes on the checks below. `doc/integration.rst` lists what is
not delivered. Release 1.0.1 (commit 396de58, build inputs of 2da2771) and the
eighth clean run (6276bef), which failed hold at fast by 0.031 ns, are in
`runs/clean_signoff.rst`.

### Release 1.2, in progress

Release 1.2 fixes two interface defects of release 1.1 by a functional ECO on
its routed database (`doc/plan.rst`, Release 1.2 ECO): `spi_miso` is now
released while `spi_cs_n` is high (three-state pad, enabled by
`test_mode | ~spi_cs_n`), and `scan_en` reaches the core only under
`test_mode`. The same ECO closes the data transition goal with two driver
buffers and a wider rule on the clk trunk. `make` rebuilds release 1.1's final
database from its own top and constraints (`rtl/release_1_1/`,
`constraints/release_1_1/`; `make release-1.1` also writes its GDS), and the
ECO stage (`make eco-1.2`) edits it. Trials on the ninth clean run's database
(`runs/eco_1_2.rst`) passed sign-off's timing, equivalence, crossings and
frozen checks, with 0 pins over the 1.0 ns transition target; no clean run of
release 1.2 has been made yet, so release 1.1 stays the release and its figures
stand below.

## Targets

Figures come from the ninth clean run (release 1.1, build inputs of 76b9dee) unless the row says otherwise.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| One sample per 8 core cycles | 8.000 | bench `test=workload`, ninth clean run |
| Latency pin to pin fixed, at most 40 cycles | 27 under frequency lock, 32 at most with rx_clk 100 ppm fast | bench, every run, ninth clean run |
| Setup and hold at slow with 5% OCV, hold at fast as well | func and bist: setup +0.483 ns (slow), +1.318 (typ), +1.117 (fast); hold +0.318, +0.194, +0.115 ns (bist at fast; func +0.121). shift: setup +2.376, +5.181, +6.601 ns; hold +0.318, +0.194, +0.121 ns. TNS 0 in every mode and corner | slack, ninth clean run |
| Clock uncertainty 0.3 ns setup, 50 ps hold | in every mode's SDC | sdc check, ninth clean run |
| Receive bus 4.5 / 1.0 ns against rx_clk | met at every corner | slack, ninth clean run |
| Output bus 4.0 ns and 1.0 ns hold against tx_clk, 8 pF | setup +1.632, +1.318, +1.117 ns; hold +1.217, +2.010, +2.502 ns (slow, typ, fast; the hold figure is `tx_frame`) | slack, ninth clean run |
| SPI 40 ns input and output delay (mode 0: `spi_mosi` from the falling edge, `spi_miso` to the rising edge) | func and bist at slow: `spi_mosi` setup +4.689 ns, hold +50.897 ns; `spi_miso` setup +1.797 ns, hold +56.734 ns; setup larger at typ and fast (`runs/hand_off_views.rst`) | `make views`, ninth clean run |
| Core utilization 56% at RTL freeze, rectangular core fixed then | 55.7% placed at freeze (706a5da); 59.0% final; core 2222.40 x 1595.16 um | ninth clean run |
| Die area within the outline fixed at RTL freeze (at most 6,842,500 um2) | 6,842,444 um2 (2948.16 x 2320.92 um) | goals, ninth clean run |
| Signals on Metal1 to Metal5; ring and grid on TopMetal1 and TopMetal2, Metal5 straps | signal wires and port pins on Metal2 to Metal5 only; supply on TopMetal1/2 and Metal5 straps over the macros | routing and grid, ninth clean run |
| Static IR drop 2% per rail at 1.25 x peak power, from the 12 core supply pads | at the workload's power (limit 1.6%): VDD 0.43% (5.2 mV), VSS 0.46% (5.6 mV); own check at 1.25 x: VDD 0.54% (6.5 mV), VSS 0.58% (7.0 mV) (limit 2%) | ir and own check, ninth clean run |
| Current density under 70% of the DC limit at 125 C, 1.25 x | worst of each rail: VDD Metal1 29.3% (TopMetal2 8.0%, TopVia1 6.9%), VSS Metal1 28.0% (TopVia1 10.6%, TopMetal2 8.6%); ring, stripes, straps, pad entries and vias all under 11% | own check, ninth clean run |
| Seal ring and fill in the final GDS | seal ring, metal and active fill drawn; the kit's deck (863 rules with density) gives 0 markers outside the kit's own cells | drc, ninth clean run |
| Pads: 44 signal, 6 + 6 core supply, 5 + 5 I/O supply, sides as planned | 66 pads, order and sides as the pad map (`doc/pad_map.rst`) | `make check-pad-map`, ninth clean run |
| Modes: functional, scan shift at 25 MHz, BIST | timed in func, shift (40 ns clocks) and bist | ninth clean run |
| MBIST passes in simulation of the final netlist | passes: sign-off's gatesim of `test=bist` and `test=bist_fault` on the final netlist, and the own run of both, which checks the March order on all 11 macros and the three stuck bits reported on the pins | gatesim and `make check-bist-gate`, ninth clean run |
| About 31,000 standard cells, 10 SRAM macros | 32,718 logic cells after synthesis; 11 macros (9 of 1024x32, 2 of 256x32) at five slots | size, ninth clean run |

Power at the typical corner on the peak workload is 96.5 mW, 28.1 mW of it in
the pads. The kit's SRAM models are behavioural, so BIST and timing through the
macros rest on the kit's views as given.

## Hand-off views

`make views` (also run by `make signoff`) writes into `build/views/`, from the
final layout, and reads every view back once:

| View | File |
|---|---|
| GDS with pad ring, seal ring and fill | `dbf_chip.gds` |
| LEF abstract | `dbf_chip.lef` |
| Liberty models, one session a corner | `dbf_chip_slow_1p08V_125C.lib`, `dbf_chip_typ_1p20V_25C.lib`, `dbf_chip_fast_1p32V_m40C.lib` |
| Netlist without and with supply pins | `dbf_chip.v`, `dbf_chip_pg.v` |
| SPEF per corner, sign-off's own extraction | `dbf_chip_slow_1p08V_125C.spef`, `dbf_chip_typ_1p20V_25C.spef`, `dbf_chip_fast_1p32V_m40C.spef` |
| SDC per mode, as the timing sessions read it | `dbf_chip_func.sdc`, `dbf_chip_shift.sdc`, `dbf_chip_bist.sdc` |

The Liberty models carry the arcs from `clk` to `tx_clk` (one inverting
combinational arc, so a timer can propagate `clk` through it to a generated
clock on `tx_clk`) and from `clk` to `tx_frame` and `tx_data`. They are written
from a session in which `tx_clk` is an ordinary output timed against `clk`,
since `write_timing_model` relates a generated clock's port to that clock
itself and a reader drops such arcs. Each arc, rise and fall, is compared at
every corner with the layout's own path delay and with sign-off's reports
(`runs/hand_off_views.rst`). The models' clock-to-output arcs include the
clock tree, so they are meant for a propagated `clk`. The pad map is
`doc/pad_map.rst`, generated from the final layout by `make pad-map`, and the
integration notes are `doc/integration.rst`.

## Notes on the checks

- The chip is one level, so flat timing is sign-off's own timing check; no
  timing of our own is run across levels.
- Port budgets are timed against the pins (the locked limits give
  `against = "pin"` for every port), so the constraints do not use the
  sign-off command's mean-arrival procedure.
- The one surviving mutant, the lost reset of the receive FIFO's word storage
  (`rtl/rx_fifo.sv:82`), is not observable at a pin in functional or BIST
  mode: a stored word is read only under `rd_valid`, after a write since both
  pointers last left reset together, and no reset clears one side alone. The
  argument is in the plan's Verification section. No test can kill it, so it
  stays listed as a survivor.
- The `irq` register and the five tx output registers are clocked apart (a
  leaf buffer on the clk pad buffer, and the matched leaf of `tx_clk`) and are
  listed under `[[timing.offset]]` in `signoff/dbf_chip.toml` with the
  reasons.
- The locked `cells` figure is 62,000 ("twice the planned 31,000"), so the size
  check's bar (93,000) is twice as loose as the specification's 31,000 would
  give.
- Bench runs other than `workload` and `tables` load their tables with
  `spi_sclk` at 100 MHz to keep the runs short; every transfer of those two runs,
  and every read in all runs, is at 10 MHz.
- The BIST fault run uses our own macro simulation model (`tb/sram_models.sv`),
  which wraps the kit's behavioural core and can stick one bit. The gate-level
  BIST runs of `make check-bist-gate` simulate the cells without the 10 ps
  flop-output delay that the scan shift check uses, since with it Verilator
  runs about 125 times slower.
- `make signoff` also runs the own checks: TopMetal2 wide-line spacing, supply
  drop and current density at 1.25 times the workload from sign-off's
  per-segment currents, scan shift through every chain of the final netlist,
  the four-state reset check, the outline, the pad map against the layout, and
  the BIST and BIST fault runs on the final netlist, the data transition at
  slow on every core pin (`make check-slew`, limit 1.0 ns; it fails in release
  1.1, see Status), and the hold buffers by class (`make check-hold-buffers`,
  at most 1,485). They also print the power shares with the hold buffers apart
  (`make power-shares`) and the clk arrival by group of sinks at each corner
  (`make clock-tree-report`). The SDC sets no clock-path slew limit; sign-off's
  clock-pin slew limit applies.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `design.json` lists the files; release 1.1's top under `release_1_1/` |
| `tb/`, `model/`, `tests/cases/` | top-level testbench, bit-exact reference model, vectors generated by the model |
| `constraints/` | SDC by mode: `func`, `shift`, `bist`; release 1.1's under `release_1_1/` |
| `flow/` | ORFS synthesis settings, our own Tcl stages after it, the hand-off views |
| `scripts/` | the project's own checks and generators (floorplan targets, layout checks, pad map, pictures) |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | the plan, the interface specification, the design review, the integration notes and the pad map |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with its slang front end, Verilator, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Building and testing

    make ci          # the landing test: sign-off's lock, design, bench, coverage and mutants,
                     # the flow through placement, the early sign-off and the floorplan check
    make place       # synthesis, pad ring and floorplan, scan replacement, power grid, placement
    make release-1.1 # release 1.1's layout and GDS, the start of the release 1.2 ECO
    make eco-1.2     # the release 1.2 ECO on release 1.1's final database
    make signoff     # every stage to GDS, the whole sign-off run, the own checks and the views
                     # (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
    make views       # the hand-off views of the final layout, after make signoff

Each stage keeps a hash of its inputs and is redone only when their content
changes. `build/` holds every result and can be removed at any time.

The test command for CI is `make ci`.
