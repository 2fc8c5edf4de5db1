# Bobwhite-DBF

Bobwhite-DBF is the receive digital beamformer of a small-satellite SAR
instrument. It takes eight feed elements of 12-bit I/Q at 12.5 MSPS, picks the
five adjacent elements that the echo's elevation angle points at, filters each
with an 8-tap complex FIR whose weights follow that angle, and sends one 16-bit
I/Q beam sample every 8 core cycles. The angle follows the terrain height,
which is interpolated from a DEM held on chip. The chip is one flat level,
`dbf_chip`, in IHP SG13G2 at 100 MHz, with 11 SRAM macros and 66 pads.

![dbf_chip final layout](runs/chip_layout.png)

*Final layout of the fourth clean `make signoff` run (build inputs of commits
47c2a30 and b30c926), drawn by `make readme-image`: the macro spine with its
two crossing channels, the angle macros at the north edge, the pad ring with
bond pads.*

## Status

The design is **not signed off**. The fourth clean `make signoff` run (fresh
clone, empty `build/` and `HOME`; build inputs of commits 47c2a30 and b30c926,
open items of cf8821d; `runs/clean_signoff.rst`) ended **SIGNOFF OPEN: 28
checks passed; electrical open**. Setup, hold in every mode and corner, the
clock checks, DRC (0 markers), LVS and every own check pass. Open, as
`signoff/pending` lists it: one pin over its load limit, a weight macro's
`A_DOUT[28]` at 70.1 fF against the macro's 64 fF at slow. The ECO stage that
buffers such loads passed over it because it looked the pin up by a name
whose brackets the database escapes; that is fixed in commit 6121c52, which
has not been through a clean run yet.

Closed since the third clean run (`runs/eco_modes.rst`): the BIST hold paths
(the timing repairs after the tree had run in the functional mode alone), the
setup path into the geometry's `next_bin`, slew on every pin, 20 of the 21
loads, and the clk port skew (0.425 ns; the south clk trunk now crosses the
spine where the router takes it, and the bands come out 0.21 ns apart instead
of 0.72 ns). RTL is frozen at commit 706a5da; the outline is the one fixed at
RTL freeze.

## Targets

Figures come from the fourth clean run (build inputs of 47c2a30 and b30c926) unless the row says otherwise.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| One sample per 8 core cycles | 8.000 | bench `test=workload`, fourth clean run |
| Latency pin to pin fixed, at most 40 cycles | 27 under frequency lock, 32 at most with rx_clk 100 ppm fast | bench, every run, fourth clean run |
| Setup and hold at slow with 5% OCV, hold at fast as well | func and bist: setup +0.240 ns (slow), +1.360 (typ), +1.178 (fast); hold +0.079, +0.071, +0.028 ns. shift: setup +2.388, +5.185, +6.603 ns; hold +0.119, +0.071, +0.028 ns. TNS 0 in every mode and corner | slack, fourth clean run |
| Clock uncertainty 0.3 ns setup, 50 ps hold | in every mode's SDC | sdc check, fourth clean run |
| Receive bus 4.5 / 1.0 ns against rx_clk | met at every corner | slack, fourth clean run |
| Output bus 4.0 ns and 1.0 ns hold against tx_clk, 8 pF | setup +1.628, +1.360, +1.178 ns; hold +0.079, +1.256, +1.982 ns (slow, typ, fast; the hold figure is `tx_frame`) | slack, fourth clean run |
| SPI 40 ns input and output delay | met (spi_miso output setup +2.39 ns at slow in shift, more in func) | slack, fourth clean run |
| Core utilization 56% at RTL freeze, rectangular core fixed then | 55.7% placed at freeze (706a5da); 59.0% final; core 2222.40 x 1595.16 um | fourth clean run |
| Die area within the outline fixed at RTL freeze (at most 6,842,500 um2) | 6,842,444 um2 (2948.16 x 2320.92 um) | goals, fourth clean run |
| Signals on Metal1 to Metal5; ring and grid on TopMetal1 and TopMetal2, Metal5 straps | signal wires and port pins on Metal2 to Metal5 only; supply on TopMetal1/2 and Metal5 straps over the macros | routing and grid, fourth clean run |
| Static IR drop 2% per rail at 1.25 x peak power, from the 12 core supply pads | at the workload's power (limit 1.6%): VDD 0.44% (5.2 mV), VSS 0.46% (5.5 mV); own check at 1.25 x: VDD 0.55% (6.6 mV), VSS 0.58% (6.9 mV) (limit 2%) | ir and own check, fourth clean run |
| Current density under 70% of the DC limit at 125 C, 1.25 x | worst of each rail: VDD Metal1 29.1% (TopMetal2 7.9%, TopVia1 6.9%), VSS Metal1 31.5% (TopVia1 10.7%, TopMetal2 8.7%); ring, stripes, straps, pad entries and vias all under 11% | own check, fourth clean run |
| Seal ring and fill in the final GDS | seal ring, metal and active fill drawn; the kit's deck (863 rules with density) gives 0 markers outside the kit's own cells | drc, fourth clean run |
| Pads: 44 signal, 6 + 6 core supply, 5 + 5 I/O supply, sides as planned | 66 pads, order and sides as the pad map (`doc/pad_map.rst`) | `make check-pad-map`, fourth clean run |
| Modes: functional, scan shift at 25 MHz, BIST | timed in func, shift (40 ns clocks) and bist | fourth clean run |
| MBIST passes in simulation of the final netlist | passes: sign-off's gatesim of `test=bist` and `test=bist_fault` on the final netlist, and the own run of both, which checks the March order on all 11 macros and the three stuck bits reported on the pins | gatesim and `make check-bist-gate`, fourth clean run |
| About 31,000 standard cells, 10 SRAM macros | 32,718 logic cells after synthesis; 11 macros (9 of 1024x32, 2 of 256x32) at five slots | size, fourth clean run |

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

The Liberty models carry no arc from `clk` to `tx_clk`: `write_timing_model`
writes that generated clock's arcs against itself, and the read-back prints
that they are dropped. The pad map is `doc/pad_map.rst`, generated from the
final layout by `make pad-map`, and the integration notes are
`doc/integration.rst`.

## Notes on the checks

- The chip is one level, so flat timing is sign-off's own timing check; no
  timing of our own is run across levels.
- Port budgets are timed against the pins (the locked limits give
  `against = "pin"` for every port), so the constraints do not use the
  mean-arrival procedure of `/opt/signoff/sdc.tcl`.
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
- The SPI input constraint times `spi_mosi` 40 ns after the rising `spi_sclk`
  edge, while a mode 0 host changes it after the falling edge; the chip needs
  about 5.6 ns of setup, so it works, but constraint and interface wording do
  not match yet.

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
