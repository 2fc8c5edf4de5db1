# Bobwhite-DBF

Bobwhite-DBF is the receive digital beamformer of a small-satellite SAR
instrument. It takes eight feed elements of 12-bit I/Q at 12.5 MSPS, picks the
five adjacent elements that the echo's elevation angle points at, filters each
with an 8-tap complex FIR whose weights follow that angle, and sends one 16-bit
I/Q beam sample every 8 core cycles. The angle follows the terrain height,
which is interpolated from a DEM held on chip. The chip is one flat level,
`dbf_chip`, in IHP SG13G2 at 100 MHz, with 11 SRAM macros and 66 pads.

![dbf_chip final layout](runs/chip_layout.png)

*Final layout of the third clean `make signoff` run (build inputs of commit
8ef8d7d): the macro spine with its two crossing channels, the angle macros at
the north edge, the pad ring with bond pads.*

## Status

The design is **not signed off**. The third clean `make signoff` run (fresh
clone, empty `build/` and `HOME`; build inputs of commit 8ef8d7d, sign-off
configuration and open items of commit 99da1d1) ended SIGNOFF OPEN: 26 checks
passed, DRC (0 markers) and LVS among them, and slack, clocks and electrical
are open. Closed since
the second clean run: the tx bus window (now on a clock leaf shared with
`tx_clk`), the slit rule on the pad entries (drawn as strips of at most 30 um),
and the detours of nets across the macro spine (two crossing channels, routed
length 1.49 times HPWL against 2.42). Open, as `signoff/pending` lists them:

- setup -0.325 ns at slow in func and bist, 2 endpoints (angle macro read
  register to the geometry's `next_bin`);
- hold -0.157 ns at fast and -0.049 ns at typical in bist, 2 endpoints (BIST
  done and fail into the tx shift register);
- port skew 0.54 ns against 0.5 ns at slow, one DEM read-data register;
- slew on 3 pins at slow and 1 at typical, capacitance on 21 pins at slow and 6
  at typical.

All but the port skew are left by the routed ECO, whose repair worked on the nominal
extraction while sign-off's slow corner has 12% more capacitance (see
`runs/clean_signoff.rst`, third run). The ECO stage now reads its extraction
scaled as sign-off scales it, bars the weakest buffers in its electrical
repair and repairs setup in the functional view (`runs/eco_corners.rst`). Its
two rounds on a copy of the third run's routed database closed setup (+0.308 ns
in sign-off's timing) and brought the capacitance pins from 21 to 7, but left
the two BIST hold paths (-0.161 ns) and put two weight macros' address inputs
over their slew limit. It has not been through a clean `make signoff` yet, so
the figures here are still those of commit 8ef8d7d's build inputs. RTL is
frozen at commit 706a5da; the outline is the one fixed at RTL freeze. The port
skew comes from the tree stage, whose port-register balance works on placement
estimates.

## Targets

Figures come from the third clean run unless the row says otherwise.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| One sample per 8 core cycles | 8.000 | bench `test=workload`, third clean run |
| Latency pin to pin fixed, at most 40 cycles | 27 under frequency lock, 32 at most with rx_clk 100 ppm fast | bench, every run, third clean run |
| Setup and hold at slow with 5% OCV, hold at fast as well | func: setup -0.325 ns (slow), +1.370 (typ), +1.179 (fast); hold +0.170, +0.116, +0.080 ns. bist: the same setup; hold +0.170, -0.049, -0.157 ns. shift: setup +2.433, +5.212, +6.620 ns; hold +0.173, +0.116, +0.080 ns | third clean run, 8ef8d7d |
| Clock uncertainty 0.3 ns setup, 50 ps hold | in every mode's SDC | sdc check, third clean run |
| Receive bus 4.5 / 1.0 ns against rx_clk | met at every corner | slack, third clean run |
| Output bus 4.0 ns and 1.0 ns hold against tx_clk, 8 pF | setup +1.659, +1.370, +1.179 ns; hold +0.170, +1.316, +2.023 ns (slow, typ, fast) | slack, third clean run |
| SPI 40 ns input and output delay | met (spi_miso output setup +2.43 ns at slow in shift, more in func) | slack, third clean run |
| Core utilization 56% at RTL freeze, rectangular core fixed then | 55.7% placed at freeze (706a5da); 59.0% final; core 2222.40 x 1595.16 um | third clean run |
| Die area within the outline fixed at RTL freeze (at most 6,842,500 um2) | 6,842,444 um2 (2948.16 x 2320.92 um) | goals, third clean run |
| Signals on Metal1 to Metal5; ring and grid on TopMetal1 and TopMetal2, Metal5 straps | signal wires and port pins on Metal2 to Metal5 only; supply on TopMetal1/2 and Metal5 straps over the macros | routing and grid, third clean run |
| Static IR drop 2% per rail at 1.25 x peak power, from the 12 core supply pads | at the workload's power (limit 1.6%): VDD 0.44% (5.2 mV), VSS 0.46% (5.5 mV); own check at 1.25 x: 0.55% and 0.57% (limit 2%) | ir and own check, third clean run |
| Current density under 70% of the DC limit at 125 C, 1.25 x | worst of each rail: VDD Metal1 29.0% (TopMetal2 7.9%, TopVia1 6.8%), VSS Metal1 31.5% (TopVia1 10.7%, TopMetal2 8.6%); ring, stripes, straps, pad entries and vias all under 11% | own check, third clean run |
| Seal ring and fill in the final GDS | seal ring, metal and active fill drawn; the kit's deck (863 rules with density) gives 0 markers outside the kit's own cells | drc, third clean run |
| Pads: 44 signal, 6 + 6 core supply, 5 + 5 I/O supply, sides as planned | 66 pads, order and sides as the pad map (`doc/pad_map.rst`) | `make check-pad-map`, third clean run |
| Modes: functional, scan shift at 25 MHz, BIST | timed in func, shift (40 ns clocks) and bist | third clean run |
| MBIST passes in simulation of the final netlist | passes: sign-off's gatesim of `test=bist` and `test=bist_fault` on the final netlist, and the own run of both, which checks the March order on all 11 macros and the three stuck bits reported on the pins | gatesim and `make check-bist-gate`, third clean run |
| About 31,000 standard cells, 10 SRAM macros | 32,718 logic cells after synthesis; 11 macros (9 of 1024x32, 2 of 256x32) at five slots | size, third clean run |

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
