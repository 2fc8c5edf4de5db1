# Bobwhite-DBF

Bobwhite-DBF is the receive digital beamformer of a small-satellite SAR
instrument. It takes eight feed elements of 12-bit I/Q at 12.5 MSPS, picks the
five adjacent elements that the echo's elevation angle points at, filters each
with an 8-tap complex FIR whose weights follow that angle, and sends one 16-bit
I/Q beam sample every 8 core cycles. The angle follows the terrain height,
which is interpolated from a DEM held on chip. The chip is one flat level,
`dbf_chip`, in IHP SG13G2 at 100 MHz, with 11 SRAM macros and 66 pads.

![dbf_chip final layout](runs/chip_layout.png)

*Final layout of the eleventh clean `make signoff` run (release 1.2.1, build
inputs of commit 9e9f866; the same layout as release 1.2's), drawn by `make
readme-image`: the macro spine with its two crossing channels, the angle
macros at the north edge, the pad ring with bond pads, and the cells of the
release 1.2 ECO ringed in red.*

## Status

**Release 1.2.1: signed off.** Release 1.2.1 gives release 1.2's ECO the form
that the requirements set out for an ECO (Verification and sign-off) and
changes no cell and no wire (`doc/plan.rst`, Release 1.2 ECO):

- Release 1.1 stays as it was: its RTL, constraints, bench, design list,
  stages and sign-off configuration `signoff/dbf_chip.toml` (its own goals, no
  `[frozen]` table) are release 1.1's text, and `make` rebuilds its final
  database in `build/dbf_chip` (`make release-1.1` adds its GDS).
- The ECO's changes are the patches in `eco/1_2/` (top, constraints, bench,
  design list), which `make` applies to a copy of release 1.1's files under
  `build/eco_1_2/src`, stopping if one does not apply exactly. The ECO's
  synthesis, constraints and bench come from that copy, and the faults on the
  new logic are planted in it.
- The ECO stage (`eco/1_2/eco.tcl`) reads release 1.1's final database and
  writes into its own folder, `build/eco_1_2/dbf_chip`, where the final files,
  the GDS, the own checks and the views follow.
- The ECO has its own sign-off configuration, `signoff/dbf_chip_eco_1_2.toml`,
  with the same locked limits, the `[frozen]` table (start: release 1.1's
  final database), release 1.2's goals, the faults and its own rows of
  `runs/signoff.csv`; `make signoff` runs it as the release's sign-off.
- The LEF view gives `spi_miso` as `DIRECTION OUTPUT TRISTATE`, and the views'
  read-back checks that the LEF and the three Liberty models agree on every
  port's direction.

The eleventh clean `make signoff SIGNOFF_FLAGS=--record` run ran
uninterrupted on a fresh clone of 9e9f866 with an empty `build/` and `HOME`
and **exited 0** after 155 minutes. Sign-off in the ECO's configuration ended
**SIGNOFF PASS: 30 checks passed** (lock, rebuilt, levels and record not
applicable: that clone lay outside the project's folder, where the locked
files are not found), and the release run on the same build from a clone
inside it, `signoff run signoff/dbf_chip_eco_1_2.toml --release`, ended
**SIGNOFF PASS: 32 checks passed** (rebuilt and levels not applicable), lock
and record (19 of 19) compared. Every own check passed and `signoff/pending`
is empty. Commits after 9e9f866 make release 1.1's synthesis a prerequisite
of `make signoff-1.1` (d60a184, a target that `make signoff` does not run) and
change documents and run records only. Release 1.1's final database has
the ninth and tenth runs' MD5 (f3aeddf2bbd689e46f06ff4ee66e5b0e), the ECO's
output and the final database the tenth run's (f431ed4e22cea2e83e88affd1c9b1ba9),
and the GDS equals release 1.2's apart from the dates that the file records;
every sign-off figure equals the tenth run's. Every figure below is the
eleventh run's (`runs/release_1_2_1.rst`) unless it says otherwise. Release
1.1's configuration on its own final database and GDS passed in a scratch
build (not a clean run; `make signoff-1.1`), and CI runs its lock, design and
bench.

| Target of release 1.2.1 | 1.2 (tenth clean run) | 1.2.1 (eleventh clean run) |
|---|---|---|
| Release 1.1's final database, MD5 | f3aeddf2bbd689e46f06ff4ee66e5b0e (= ninth run) | equal |
| ECO's final database, MD5; GDS | f431ed4e22cea2e83e88affd1c9b1ba9 | database equal; GDS equal with its dates masked (`scripts/gds_md5.py`) |
| Sign-off of the ECO | SIGNOFF PASS 31 in release 1.1's configuration | SIGNOFF PASS 30 in its own configuration; `--release` SIGNOFF PASS 32 |
| Setup, hold, power | +0.438 ns, +0.121 ns, 96.46 mW | equal |
| Cells added, removed, resized, moved; nets rerouted | 4, 0, 1, 0, 25 | equal |
| `spi_miso` in the LEF | plain output | `OUTPUT TRISTATE` |
| Exit status of `make signoff` on the clean run | error at the last step | 0 |
| CI (`make ci`) | green | local run of `.ci/run` on a fresh clone of ca956d9: passed in 7 min 55 s on six cores, lock compared for both configurations |

Release 1.2 (tenth clean run, build inputs of d54703a) was signed off in the
form it then had, with the ECO's entries in release 1.1's configuration:
SIGNOFF PASS 31 and, in its release run, 32; its `make signoff` exited with an
error from its last step, the clk tree picture (fixed in 026df5f). Its record
is in `runs/clean_signoff.rst`.

Release 1.2 fixes two interface defects of release 1.1 by a functional ECO on
its routed database (`doc/plan.rst`, Release 1.2 ECO), reviewed before the ECO
was settled (`doc/design_review.rst`, Release 1.2 interface change):

- `spi_miso` leaves through the kit's three-state 30 mA pad, driven while
  `spi_cs_n` is low or `test_mode` is high and released otherwise, so the chip
  can share the SPI line. The board needs a pull resistor or a bus keeper.
- `scan_en` reaches the scan enables and clock gates only under `test_mode`:
  one gate at the root of the scan enable net. Sign-off's equivalence check
  holds only `test_mode` low and proves the functional netlist independent of
  `scan_en`.
- The same ECO closes release 1.1's data transition miss: a `buf_8` beside
  each of two weight address registers that drove 1.9 mm, and the clk trunk
  through the crossing channel routed again at twice the width and spacing.
- `make` rebuilds release 1.1's final database from its own files (`make
  release-1.1` also writes its GDS); the tenth run's copy has the ninth run's
  MD5 (f3aeddf2bbd689e46f06ff4ee66e5b0e). The ECO stage (`make eco-1.2`) adds
  4 cells and changes one pad in place, moves no start cell and leaves the
  clock tree's cells as they were.

| Target of release 1.2 | 1.1 (ninth clean run) | 1.2 and 1.2.1 (tenth and eleventh clean runs) |
|---|---|---|
| Setup slack, worst mode and corner (goal >= +0.25 ns) | +0.483 | +0.438 (func and bist, slow) |
| Hold slack, worst mode and corner (goal >= +0.10 ns) | +0.115 | +0.121 (func and bist, fast) |
| Power at typ on the workload (goal <= 96.7 mW) | 96.49 mW | 96.46 mW |
| Data transition at slow, core pins (at most 1.0 ns) | 1.289 ns, 6 pins over | 0.842 ns, none over |
| `spi_miso` enable and release at its pin (at most 10 ns each) | never released | enable 6.33 / 3.89 / 2.68 ns, release 4.42 / 2.53 / 1.66 ns (slow, typ, fast) |
| Functional state independent of `scan_en` with `test_mode` low | not so | proved: sign-off's equivalence with `test_mode = 0` alone held |
| Cells added, start cells moved, nets rerouted (goals 4, 0, at most 28) | - | 4, 0, 25 (and 1 resized, 0 removed) |

Release 1.1 (ninth clean run, build inputs of 76b9dee) was signed off: SIGNOFF
PASS 29 and, in its release run, 30, with its own data transition goal
missed (6 pins up to 1.289 ns), which stood in `signoff/pending`. Its record
and those of release 1.0.1 and the eighth clean run are in
`runs/clean_signoff.rst`.

Weaknesses, listed: the south band's clock arrives 1.00 ns after the north
band's at slow (0.59 ns at fast), and the repair covers the band-to-band paths;
the weight address nets of release 1.1 still cross the spine several times
through the buffers that its ECO rounds added, which costs wire but no slack;
the bound from `spi_cs_n` ends at the pad's enable pin, with the timer's
warning that the pin is no endpoint of its own, and the pad's own delay is
checked by the views' SPI table rather than by sign-off; the race between
`spi_miso`'s release and its data gate at `spi_cs_n` rising (0.19 ns at fast)
is not timed; release 1.2's RTL has never been implemented from scratch, and
such a run would need the scan stitching to take the top's qualified
`scan_enable` net, which the flow no longer looks for; the netlist views
declare `spi_miso` as a plain output; release 1.1's configuration has been
run whole on its own files only in a scratch build, not in a clean run; and
the items under Notes on the checks below. `doc/integration.rst` lists what is not delivered.

## Targets

Figures come from the eleventh clean run (release 1.2.1, build inputs of 9e9f866), which equal the tenth run's (release 1.2), unless the row says otherwise.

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

## Hand-off views

`make views` (also run by `make signoff`) writes into `build/eco_1_2/views/`,
from the final layout, and reads every view back once:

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
clock tree, so they are meant for a propagated `clk`. `spi_miso` is a
three-state pin of the models (`three_state : "spi_cs_n & !test_mode"`), with
enable and disable arcs from `spi_cs_n` measured through the pad's enable in
the model's session and compared with the layout at 8 pF like the other arcs;
the LEF gives it as `DIRECTION OUTPUT TRISTATE`, and the read-back fails
unless the LEF and the three models give every port the same direction; the
netlists declare it as a plain output. The pad map is
`doc/pad_map.rst`, generated from the final layout by `make pad-map`, and the
integration notes are `doc/integration.rst`.

## Notes on the checks

- The chip is one level, so flat timing is sign-off's own timing check; no
  timing of our own is run across levels.
- The bound from `spi_cs_n` to `spi_miso` ends at the pad's enable pin, since
  the port's output budget counts from `spi_sclk`; the timer warns that the
  pin is no endpoint of its own, and the flow's SDC readers accept exactly
  that warning. The pad's own delay into 8 pF is checked by the views' SPI
  table (`enable_ns`, `release_ns`, at most 10 ns), not by sign-off.
- The scan shift check runs with `spi_cs_n` high, so `spi_miso` carries its
  chain only through the `test_mode` term of its enable, and the four-state
  reset check pulls `spi_miso` up, as the board must.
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
  listed under `[[timing.offset]]` in both sign-off configurations with the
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
  slow on every core pin (`make check-slew`, limit 1.0 ns; release 1.1 missed
  it, release 1.2 meets it), and the hold buffers by class (`make check-hold-buffers`,
  at most 1,485). They also print the power shares with the hold buffers apart
  (`make power-shares`) and the clk arrival by group of sinks at each corner
  (`make clock-tree-report`). The SDC sets no clock-path slew limit; sign-off's
  clock-pin slew limit applies.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.1, the frozen design, one module per file; `design.json` lists the files |
| `tb/`, `model/`, `tests/cases/` | top-level testbench, bit-exact reference model, vectors generated by the model |
| `constraints/` | SDC of release 1.1 by mode: `func`, `shift`, `bist` |
| `eco/` | the release 1.2 ECO: its patches to the RTL, constraints, bench and design list, its stage and make targets (`eco/1_2/`), and the scripts that make the patched copy |
| `flow/` | ORFS synthesis settings, our own Tcl stages after it, the hand-off views |
| `scripts/` | the project's own checks and generators (floorplan targets, layout checks, pad map, pictures) |
| `signoff/` | sign-off configurations (release 1.1's `dbf_chip.toml`, the ECO's `dbf_chip_eco_1_2.toml`), the specification's limits, open items |
| `doc/` | the plan, the interface specification, the design review, the integration notes and the pad map |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with its slang front end, Verilator, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Building and testing

    make ci          # the landing test: sign-off's lock, design, bench, coverage and mutants on the
                     # ECO's configuration, lock, design and bench on release 1.1's, the flow through
                     # placement, the early sign-off on the ECO's synthesis and the floorplan check
    make place       # synthesis, pad ring and floorplan, scan replacement, power grid, placement
    make release-1.1 # release 1.1's layout and GDS (build/dbf_chip), the start of the release 1.2 ECO
    make eco-copy    # the ECO's patched copy of release 1.1's files and its design list (build/eco_1_2)
    make eco-1.2     # the release 1.2 ECO on release 1.1's final database (build/eco_1_2/dbf_chip)
    make signoff     # every stage to the ECO's GDS, the ECO's whole sign-off run, the own checks
                     # and the views (SIGNOFF_FLAGS=--record renews the ECO's rows of runs/signoff.csv)
    make signoff-1.1 # release 1.1's own sign-off on its GDS
    make views       # the hand-off views of the final layout, after make signoff

Each stage keeps a hash of its inputs and is redone only when their content
changes. `build/` holds every result and can be removed at any time.

The test command for CI is `make ci`.
