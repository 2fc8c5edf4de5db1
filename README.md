# Bobwhite-DBF

Bobwhite-DBF is the receive digital beamformer of a small-satellite SAR
instrument. It takes eight feed elements of 12-bit I/Q at 12.5 MSPS, picks the
five adjacent elements that the echo's elevation angle points at, filters each
with an 8-tap complex FIR whose weights follow that angle, and sends one 16-bit
I/Q beam sample every 8 core cycles. The angle follows the terrain height,
which is interpolated from a DEM held on chip. The chip is one flat level,
`dbf_chip`, in IHP SG13G2 at 100 MHz, with 11 SRAM macros and 66 pads.

![dbf_chip final layout](runs/chip_layout.png)

*Final layout of the seventh clean `make signoff` run (release 1.0.1, build
inputs of commit 2da2771), drawn by `make readme-image`: the macro spine with
its two crossing channels, the angle macros at the north edge, the pad ring
with bond pads.*

## Status

**Release 1.1 in progress.** Commits after 396de58 rebuild the clock trees
(a split at the crossing channel, macros on the trunk, no band or macro delay
stages), stitch the scan chains one clock net at a time, repair to +0.3 ns of
setup and +0.12 ns of hold, hold data transitions to 1.0 ns, and add goals and
own checks for these (`runs/clock_tree_1_1.rst`). No clean run of them has
ended yet, so every figure below is still release 1.0.1's.

**Release 1.0.1, signed off: SIGNOFF PASS.** The seventh clean `make signoff
SIGNOFF_FLAGS=--record` run ran uninterrupted on a fresh clone with an empty
`build/` and `HOME`, at the build inputs of commit 2da2771, and ended
**SIGNOFF PASS: 29 checks passed** (the record check does not apply in a
recording run) with nothing in `signoff/pending`. The release run that
followed on the same build, `signoff run signoff/dbf_chip.toml --release`,
ended **SIGNOFF PASS: 30 checks passed**, its record check comparing the
figures of `runs/signoff.csv`. DRC (0 markers), LVS, timing in every mode and
corner, the clock, electrical, drop and power checks and every own check pass,
and the hand-off views were built and read back (`runs/clean_signoff.rst`).
The release commit is the one that brought this README; since the run only
documents and run records changed.

Release 1.0.1 corrects release 1.0:

- `spi_mosi` is timed from the falling `spi_sclk` edge, as a mode 0 host
  drives it (max 40 ns, min 0 ns), in func and bist. Its setup slack fell from
  +54.668 to +4.668 ns at slow; `spi_miso` was already timed against the rising
  edge on which the host samples it (+1.784 ns). The first run with the new
  constraint (sixth clean run) missed shift-mode hold at `spi_mosi`, because
  the flow's hold repair had relied on the old functional minimum; the flow now
  adds the shift mode's minimum (`runs/clean_signoff.rst`).
- The Liberty models carry the arcs from `clk` to `tx_clk`, `tx_frame` and
  `tx_data`, compared arc by arc with the layout and with sign-off
  (`runs/hand_off_views.rst`).
- The mutant survivor at `rtl/rx_fifo.sv:82` is shown not observable (see
  Notes on the checks).

RTL is frozen at commit 706a5da, and the outline is the one fixed at RTL
freeze. Weaknesses, listed: the smallest margins are the output bus's hold at
slow (`tx_frame`, +0.058 ns), hold at fast (+0.073 ns) and setup at slow
(+0.110 ns); the clk tree's mean is 3.96 ns at slow with eight band-balance
stages ahead of the north root; and the items under Notes on the checks below.
`doc/integration.rst` lists what is not delivered.

## Targets

Figures come from the seventh clean run (release 1.0.1, build inputs of 2da2771) unless the row says otherwise.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| One sample per 8 core cycles | 8.000 | bench `test=workload`, seventh clean run |
| Latency pin to pin fixed, at most 40 cycles | 27 under frequency lock, 32 at most with rx_clk 100 ppm fast | bench, every run, seventh clean run |
| Setup and hold at slow with 5% OCV, hold at fast as well | func and bist: setup +0.110 ns (slow), +1.346 (typ), +1.170 (fast); hold +0.058, +0.104, +0.073 ns. shift: setup +2.392, +5.188, +6.605 ns; hold +0.152, +0.104, +0.073 ns. TNS 0 in every mode and corner | slack, seventh clean run |
| Clock uncertainty 0.3 ns setup, 50 ps hold | in every mode's SDC | sdc check, seventh clean run |
| Receive bus 4.5 / 1.0 ns against rx_clk | met at every corner | slack, seventh clean run |
| Output bus 4.0 ns and 1.0 ns hold against tx_clk, 8 pF | setup +1.606, +1.346, +1.170 ns; hold +0.058, +1.245, +1.975 ns (slow, typ, fast; the hold figure is `tx_frame`) | slack, seventh clean run |
| SPI 40 ns input and output delay (mode 0: `spi_mosi` from the falling edge, `spi_miso` to the rising edge) | func and bist at slow: `spi_mosi` setup +4.668 ns, hold +50.930 ns; `spi_miso` setup +1.784 ns, hold +56.734 ns; setup larger at typ and fast (`runs/hand_off_views.rst`) | `make views`, seventh clean run |
| Core utilization 56% at RTL freeze, rectangular core fixed then | 55.7% placed at freeze (706a5da); 59.1% final; core 2222.40 x 1595.16 um | seventh clean run |
| Die area within the outline fixed at RTL freeze (at most 6,842,500 um2) | 6,842,444 um2 (2948.16 x 2320.92 um) | goals, seventh clean run |
| Signals on Metal1 to Metal5; ring and grid on TopMetal1 and TopMetal2, Metal5 straps | signal wires and port pins on Metal2 to Metal5 only; supply on TopMetal1/2 and Metal5 straps over the macros | routing and grid, seventh clean run |
| Static IR drop 2% per rail at 1.25 x peak power, from the 12 core supply pads | at the workload's power (limit 1.6%): VDD 0.44% (5.2 mV), VSS 0.46% (5.5 mV); own check at 1.25 x: VDD 0.55% (6.6 mV), VSS 0.58% (6.9 mV) (limit 2%) | ir and own check, seventh clean run |
| Current density under 70% of the DC limit at 125 C, 1.25 x | worst of each rail: VDD Metal1 29.1% (TopMetal2 7.9%, TopVia1 6.9%), VSS Metal1 31.5% (TopVia1 10.7%, TopMetal2 8.7%); ring, stripes, straps, pad entries and vias all under 11% | own check, seventh clean run |
| Seal ring and fill in the final GDS | seal ring, metal and active fill drawn; the kit's deck (863 rules with density) gives 0 markers outside the kit's own cells | drc, seventh clean run |
| Pads: 44 signal, 6 + 6 core supply, 5 + 5 I/O supply, sides as planned | 66 pads, order and sides as the pad map (`doc/pad_map.rst`) | `make check-pad-map`, seventh clean run |
| Modes: functional, scan shift at 25 MHz, BIST | timed in func, shift (40 ns clocks) and bist | seventh clean run |
| MBIST passes in simulation of the final netlist | passes: sign-off's gatesim of `test=bist` and `test=bist_fault` on the final netlist, and the own run of both, which checks the March order on all 11 macros and the three stuck bits reported on the pins | gatesim and `make check-bist-gate`, seventh clean run |
| About 31,000 standard cells, 10 SRAM macros | 32,718 logic cells after synthesis; 11 macros (9 of 1024x32, 2 of 256x32) at five slots | size, seventh clean run |

Power at the typical corner on the peak workload is 96.7 mW, 28.1 mW of it in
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
- The `irq` register and the five tx output registers are clocked apart (the
  clk pad buffer, and the leaf shared with `tx_clk`) and are listed under
  `[[timing.offset]]` in `signoff/dbf_chip.toml` with the reasons.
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
  the BIST and BIST fault runs on the final netlist. The SDC sets no clock-path
  slew limit, so no clock-slew check of our own is run; sign-off's clock-pin
  slew limit applies.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `design.json` lists the files |
| `tb/`, `model/`, `tests/cases/` | top-level testbench, bit-exact reference model, vectors generated by the model |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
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
    make signoff     # every stage to GDS, the whole sign-off run, the own checks and the views
                     # (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
    make views       # the hand-off views of the final layout, after make signoff

Each stage keeps a hash of its inputs and is redone only when their content
changes. `build/` holds every result and can be removed at any time.

The test command for CI is `make ci`.
