# Bobwhite-DBF

Bobwhite-DBF is the receive digital beamformer of a small-satellite SAR
instrument. It takes eight feed elements of 12-bit I/Q at 12.5 MSPS, picks the
adjacent elements that the echo's elevation angle points at, filters each with
an 8-tap complex FIR whose weights follow that angle, and sends one 16-bit I/Q
beam sample every 8 core cycles. The angle follows the terrain height, which is
interpolated from a DEM held on chip. The chip is one flat level, `dbf_chip`,
in IHP SG13G2 at 100 MHz, with 11 SRAM macros and 66 pads.

![routed dbf_chip, TopMetal grid hidden](runs/final_closure.png)

## Status

The design is **not signed off**. `make signoff` has been run from a clean
checkout twice (`runs/clean_signoff.rst`): at commit c38a60f it rebuilt every
result to a GDS and a whole sign-off run in all three modes, and at commit
d13259b it did so with the closure work of this pass. On that second layout
scan shift timing, `irq`, port skew, clock slew, routing, the supply grid and
drop, LVS and every fill and density rule pass. Sign-off's verdict was SIGNOFF
FAIL: 26 checks passed, slack and electrical were open, and DRC failed on the
slit rule (3 TopMetal1 and 9 TopMetal2 markers on the widened pad entries), which
is listed in `signoff/pending` since. Open, with their figures: one setup path
across the macro spine (-0.586 ns), the tx bus window at the slow and typical
corners (-0.584 ns), slew and capacitance on 32 and 33 pins, and the slit rule.
RTL is frozen at commit 706a5da (see the plan, RTL freeze).

Figures come from the second clean run (layout of d13259b, sign-off run on
its files) unless the row says otherwise. Later commits change only documents,
the open items and the run record.

| Target (specification) | Measured | Run |
|---|---|---|
| One sample per 8 core cycles | 8.000 | bench `test=workload` |
| Latency pin to pin at most 40 cycles | 27 under frequency lock, 32 at most with rx_clk 100 ppm fast | bench, every run |
| Setup and hold at slow with 5% OCV, hold at fast | func and bist: setup -0.586 ns (slow), -0.055 ns (typ), +0.209 ns (fast); hold +0.065, +0.042, +0.020 ns. shift: setup and recovery +0.556, +4.80, +6.62 ns; hold +0.065, +0.042, +0.020 ns | second clean run |
| Placed timing within 5% of the period in every mode | func +0.363, shift +0.320, bist +0.363 ns (slow, placed) | `make place` at 706a5da |
| Core utilization 56% at RTL freeze, rectangular core | 55.7% placed, 58.9% final; core 2222.40 x 1595.16 um | second clean run |
| Signals on Metal1 to Metal5, supply on TopMetal1 and TopMetal2 | signal wires and port pins on Metal2 to Metal5 only | second clean run (routing) |
| Static IR drop 2% per rail at 1.25 x peak power | at the workload's power (limit 1.6%): VDD 0.45% (5.4 mV), VSS 0.48% (5.8 mV), fed from all twelve core supply pads | second clean run (ir) |
| Current density under 70% of the DC limit at 1.25 x | worst of each rail: VDD Metal1 31.3% (TopMetal2 7.9%), VSS Metal1 23.4% (TopVia1 10.8%); drop at 1.25 x 0.57% and 0.60% | own check, second clean run |
| Seal ring and fill in the final GDS | seal ring and fill drawn; every fill and density rule passes; 12 slit markers on the pad entries (open) | second clean run (drc) |
| MBIST passes on the final netlist | passes (gatesim of `test=bist` and `test=bist_fault`) | second clean run |

Power at the typical corner on the peak workload is 95.3 mW, 28.1 mW of it in
the pads. The kit's SRAM models are behavioural, so BIST and timing through the
macros rest on the kit's views as given.

## Notes on the checks

- The chip is one level, so flat timing is sign-off's own timing check; no
  timing of our own is run across levels.
- Port budgets are timed against the pins (the locked limits give
  `against = "pin"` for every port), so the constraints do not use the
  mean-arrival procedure of `/opt/signoff/sdc.tcl`.
- The locked `cells` figure is 62,000 ("twice the planned 31,000"), so the size
  check's bar (93,000) is twice as loose as the specification's 31,000 would
  give. The synthesized design has 32,718 logic cells.
- Bench runs other than `workload` and `tables` load their tables with
  `spi_sclk` at 100 MHz to keep the runs short; every transfer of those two runs,
  and every read in all runs, is at 10 MHz.
- The BIST fault run uses our own macro simulation model (`tb/sram_models.sv`),
  which wraps the kit's behavioural core and can stick one bit.
- `make signoff` also runs the own checks: TopMetal2 wide-line spacing, supply
  drop and current density at 1.25 times the workload from sign-off's
  per-segment currents, scan shift through every chain of the final netlist,
  the four-state reset check and the outline. The SDC sets no clock-path slew
  limit, so no clock-slew check of our own is run; sign-off's clock-pin slew
  limit applies.
- The `irq` register is clocked from the clk pad buffer, ahead of the tree, and
  is listed under `[[timing.offset]]` in `signoff/dbf_chip.toml`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `design.json` lists the files |
| `tb/`, `model/`, `tests/cases/` | top-level testbench, bit-exact reference model, vectors generated by the model |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | ORFS synthesis settings and our own Tcl stages after it |
| `scripts/` | the project's own checks (floorplan targets, layout checks) |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | the plan, the interface specification and the design review |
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
    make signoff     # every stage to GDS, then the whole sign-off run and the own checks
                     # (SIGNOFF_FLAGS=--record renews runs/signoff.csv)

Each stage keeps a hash of its inputs and is redone only when their content
changes. `build/` holds every result and can be removed at any time.

The test command for CI is `make ci`.
