# Bobwhite-DBF

Bobwhite-DBF is the receive digital beamformer of a small-satellite SAR
instrument. It takes eight feed elements of 12-bit I/Q at 12.5 MSPS, picks the
five adjacent elements that the echo's elevation angle points at, filters each
with an 8-tap complex FIR whose weights follow that angle, and sends one 16-bit
I/Q beam sample every 8 core cycles. The angle follows the terrain height,
which is interpolated from a DEM held on chip. The chip is one flat level,
`dbf_chip`, in IHP SG13G2 at 100 MHz, with 11 SRAM macros and 66 pads.

![dbf_chip final layout](runs/chip_layout.png)

*Final layout of release 1.4.1 (sixteenth clean `make signoff` run, build
inputs of 1b397d7), drawn by `make readme-image`: the macro spine with its two
crossing channels, the angle macros at the north edge and the pad ring with
bond pads.*

## Status

Release 1.5 is in progress and not signed off. Its work is in the main line:
every clock net above the leaf level routed at twice the minimum spacing, the
routed ECO rounds repairing setup on the project's crosstalk bound by sizing
and the bound's hold to zero, the bound and the spacing rule among the checks
of `make signoff`, and the capture simulation on two seeds (record of release
1.5, Release 1.5: timing under the crosstalk bound).

The main line's RTL also mends three defects that release 1.4.1 still has
(commits ba54a48, 19e2a7b and 8bacf2b; plan, RTL freeze; design review R59 to
R62): a pulse or tile strobe held high across the release of `rst_n` or
`CTRL.CORE_RESET` was taken as a new edge, a `GEOM` write during a window could
round a word with the half of one `OUT_SHIFT` and the shift of another, and a
re-centering or `CORE_RESET` moved the FIFO's Gray read pointer several steps
at once, so that the write side could see a false full and drop a word. Three
checks of `make ci` cover them (`make check-strobe-reset`, `make
check-geom-write`, `make check-rx-fifo`), each seen failing on the RTL before
the mends, and the locked bench, coverage and mutants pass on the new RTL.

The twentieth clean run (build inputs of 46affad; record of release 1.5,
Twentieth clean run) laid out the mended RTL. The global route stage no
longer repairs hold: its estimate of the clock nets on the spacing rule put
hold at -0.999 ns at fast, where the routed layout read +0.048 ns before any
ECO round. Its `make signoff` passed 27 of sign-off's checks, lock to LVS
(worst hold +0.141 ns at fast, into a DEM macro's address), and was stopped
during DRC. DRC, run afterwards on its own (`signoff run --only
drc`), passed; sign-off's checks after DRC and the run's record were not run,
so that layout has no SIGNOFF PASS. The crosstalk bound on its sign-off
parasitics passes in every mode and corner (setup +0.124 ns at slow, hold
+0.091 ns at fast); the flow's -0.254 ns was a scan-out path to `irq` that
only the flow's merged-mode sessions time. The layout has 815 hold buffers
against the release's 764, most of the first ECO round's on receive FIFO word
bits whose gated clocks come after the capture registers that feed them.

The main line (6017d2a) therefore moves the rx_clk register tree one level
down its clock gates' tree, as the bands' trees already are. The twenty-first
clean run on it (record of release 1.5, Twenty-first clean run) was started on the
twentieth run's databases, whose stage hashes matched through placement, and
had reached the GDS stage when this README was written. Its layout has 559
hold buffers against 764 (488 at the tree stage, 70 + 1 in the ECO rounds),
48,668 cells at 62.0% utilization. Sign-off's checks that read only the
final database and netlist, run beside the GDS stage, passed (14 checks:
setup +0.489 ns at slow, hold +0.141 ns at fast, 73.95 mW), and the crosstalk
bound on their parasitics passes in every mode and corner (setup +0.055 ns,
hold +0.087 ns). The run's own sign-off then gave **SIGNOFF PASS dbf_chip: 30
passed** (frozen, rebuilt, levels and record not applicable; LVS at 2,031 s,
DRC at 5,624 s). The own checks of `make signoff` were still running when
this README was written, and no release run has been made.
`signoff/pending` is empty. The layout picture above and the tables under
Targets are release 1.4.1's.

Release 1.4.1 (1b397d7) stays the signed-off release, built from its own
commit. It keeps release 1.4's RTL,
floorplan and flow, and closes what a test or integration engineer would still
have asked for. A capture cycle is simulated on the final netlist, the clock
gates' enables join the crossing lists, power is given at every corner, the
supply check's peak scale is corrected, and a crosstalk bound is estimated
beside sign-off's timing. The record of release 1.4.1 (Release 1.4.1: capture
simulation, clock-gate crossings, power by corner and a crosstalk bound) holds
each of them.

Its release run is the sixteenth clean run: `make signoff
SIGNOFF_FLAGS=--record` on a fresh clone of 1b397d7 with an empty `build/` and
`HOME` gave SIGNOFF PASS (30 checks) and exit status 0 in 130 minutes, and
`signoff run signoff/dbf_chip.toml --release` on the same build gave SIGNOFF
PASS (31 checks). `signoff/pending` is empty. The final database differs from
release 1.4's. Placement and the scan chains are the same, and the tree stage
builds the same clk tree, but without the hold checks into the clock gates'
enables the tree stage's hold repair inserted 405 buffers against 424, and the
routing and ECO rounds after it differ: 204 of the 36,568 synthesized cells
moved and 33 were resized, and the layout ends with 692 hold buffers against
689. Release 1.4 (fa21099) stays buildable from its own commit. Every release,
its commit, clean run and verdict are listed in the record of the releases
(Releases).

Release 1.4.1's crosstalk bound fails: with the coupling capacitance doubled on late paths
and left out on early ones, setup at slow reads -1.311 ns and hold -0.076 ns
at slow and -0.075 ns at fast. No noise analysis is installed, so the bound
is an estimate; release 1.5's layouts pass it (above). The causes are in the
integration notes (Known limits). Still open as well: no ATPG patterns, no IBIS models, glitch noise
and signal-net electromigration not analysed, the gate-level BIST check
without the flop's 10 ps delay, the `rx_fifo.sv:83` mutant survivor, and
the GDS stage's metal fill, which took about an hour in the twentieth and
twenty-first runs and now runs a process for each metal (22 minutes in a
trial, not yet in a clean run; record of release 1.5, Metal fill). The locked bench checks `spi_miso`'s level only in the turnaround, and `make
check-spi-release` checks it from the enable after a read that ended high.
What the checks leave out is in the notes on the checks (Notes on the checks).

## Targets

Release 1.4.1's targets, from its release run, the sixteenth clean run (build
inputs of 1b397d7), against release 1.4 (fifteenth clean run, build inputs of
fa21099):

| Release 1.4.1 target | Release 1.4 | Release 1.4.1 |
|---|---|---|
| Capture cycle simulated on the final netlist (own check) | none | every chain, two captures each on clk, rx_clk and spi_sclk: 34,650 bits compared, 0 wrong, 480 bits behind macro read data counted apart; seen failing on three planted faults |
| Paths timed synchronously between asynchronous clocks (own report) | 16 in func and capture and 14 in bist without a reason, all into clock-gate enables | none without a reason: the enables take the crossing's bound in every mode, and the 10 scan-input paths in func, bist and capture keep a written reason |
| Power at slow, typical and fast, workload and peak (own report) | typical only | workload 61.19 / 74.57 / 91.52 mW and peak 81.55 / 99.91 / 123.88 mW at slow / typical / fast; peak `VDD` current 54.80 / 59.92 / 67.60 mA |
| Supply check's basis against the highest corner's peak `VDD` current (own check) | 1.25 x the typical peak with the pads in the ratio, which stood for 1.08 x on `VDD` | 1.25 x the typical peak on the core's own ratio (scale 1.931, 74.82 mA) covers the fast peak of 67.60 mA; also run at 1.25 x the fast peak (scale 2.181): drop 0.74% / 0.79%, within the same limits |
| Crosstalk bound, every mode at slow and fast (own report, an estimate) | none | setup -1.311 ns at slow on 102 endpoints, hold -0.076 ns at slow and -0.075 ns at fast; listed with causes in the integration notes |
| Setup, every mode, slow, at least +0.25 ns (goal) | +0.481 ns | +0.500 ns, the first weight macro's read data into its read register, also the worst functional path |
| Hold, every mode and corner, at least +0.10 ns (goal) | +0.140 ns | +0.141 ns at fast, into weight slot 4's macro BIST address; the worst functional path +0.141 ns, within the SPI shift logic |
| Each band's register clk arrivals at slow within 0.50 ns (own script) | north 0.296 ns, south 0.413 ns | north 0.276 ns, south 0.455 ns |
| Bands' clk offset at slow, at most 0.25 ns (own script) | +0.203 ns | +0.197 ns |
| Hold buffers, at most 764 (own check) | 689 | 692 |
| Weight address nets, routed over driver-to-sink distance, at most 1.5 (own script) | 1.41 | 1.16 |
| Data transition at slow, core pins, at most 1.0 ns | 0.835 ns | 0.905 ns |
| Power at typ on the locked workload, at most 90.0 mW (goal) | 74.53 mW | 74.57 mW |
| Every logic cell within 250 um of a spare group (own check) | 225.1 um, 54 groups | 225.1 um, 54 groups |
| Pad ring and die area | pad map of release 1.2.1, 6,842,444 um2 | unchanged, make check-pad-map PASS, 6,842,444 um2 |
| Sign-off | SIGNOFF PASS 30 / `--release` 31 | SIGNOFF PASS 30 / `--release` SIGNOFF PASS 31 |
| Exit status of `make signoff` | 0 | 0 |

The specification's targets in the same run:

| Target (specification) | Measured (sixteenth clean run) | Check |
|---|---|---|
| One sample per 8 core cycles | 8.000 | bench `test=workload` |
| Latency pin to pin fixed, at most 40 cycles | 27 under frequency lock, 32 at most with rx_clk 100 ppm fast | bench |
| Setup and hold at slow with 5% OCV, hold at fast as well | setup +0.500 ns and hold +0.141 ns, the worst over func, shift, bist and capture at three corners | slack |
| Clock uncertainty 0.3 ns setup, 50 ps hold | in every mode's SDC | sdc |
| Receive bus 4.5 / 1.0 ns against rx_clk, output bus 4.0 / 1.0 ns against tx_clk at 8 pF, SPI 40 ns | receive 1.91 / 1.35 ns, output 1.09 / 1.13 ns, `spi_mosi` +3.898 ns, `spi_miso` +2.356 ns of slack at worst | slack, `make views` |
| Core utilization 56% at RTL freeze, rectangular core fixed then | 55.7% placed at freeze (706a5da); 61.9% final; core 2222.40 x 1595.16 um | placement, own outline check |
| Die area within the outline fixed at RTL freeze (at most 6,842,500 um2) | 6,842,444 um2 | goals |
| Signals on Metal1 to Metal5; ring and grid on TopMetal1 and TopMetal2, Metal5 straps | signal wires on Metal2 Metal3 Metal4 Metal5 (layers with signal wire in report.json); supply on TopMetal1/2 and Metal5 straps over the macros | routing, grid |
| Static IR drop 2% per rail at 1.25 x peak power, from the 12 core supply pads | at the workload's power 0.364% (4.37 mV); own check at 1.25 x the typical peak (99.91 mW): VDD 0.66%, VSS 0.70%; at 1.25 x the fast corner's peak `VDD` current: VDD 0.74%, VSS 0.79% | ir, own supply checks |
| Current density under 70% of the DC limit at 125 C, 1.25 x peak | worst of each rail: VDD Metal1 29.8%, VSS Metal1 38.2%; at the fast corner's peak, VDD Metal1 33.7%, VSS Metal1 43.1% | own supply checks |
| Seal ring and fill in the final GDS | seal ring, metal and active fill drawn; 0 markers of the kit's deck with density | drc |
| Pads: 44 signal, 6 + 6 core supply, 5 + 5 I/O supply, sides as planned | 66 pads, as the pad map (unchanged, make check-pad-map PASS) | `make check-pad-map` |
| Modes: functional, scan shift at 25 MHz, BIST | timed in func, shift and capture (40 ns clocks) and bist; scan shift through all six chains of the final netlist (0 bits wrong in all chains (6 passed, 0 failed)), and 6 capture cycles on it with 0 bits wrong | slack, own scan checks |
| MBIST passes in simulation of the final netlist | sign-off's gatesim of `test=bist` and `test=bist_fault` on the final netlist (pass on 2 runs), and the own run of both (PASS) | gatesim, `make check-bist-gate` |
| About 31,000 standard cells, 10 SRAM macros | 35,719 logic cells (buffers and ties aside) and 972 spare cells; 11 macros (9 of 1024x32, 2 of 256x32) | size, own spare check |

The kit's SRAM models are behavioural, so BIST and timing through the macros
rest on the kit's views as given.

## Building and testing

    make ci                  # the landing test: sign-off's lock, design, bench, coverage and mutants,
                             # the weight cache, spi_miso release, strobe reset, GEOM write and
                             # receive FIFO tests, the flow through placement,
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
| `tb/`, `model/`, `tests/` | top-level testbench, bit-exact reference model, vectors generated by the model, the weight cache, spi_miso release, strobe reset, GEOM write and receive FIFO tests, and the planted faults |
| `constraints/` | SDC by mode: `func`, `shift`, `bist`, `capture` |
| `flow/` | ORFS synthesis settings, our own Tcl stages after it (spare cells among them), the hand-off views |
| `scripts/` | the project's own checks, reports and generators (floorplan targets, layout and spare checks, clock tree, `scan_en` window, functional paths, power breakdown, pad map, pictures, scan capture, paths between clocks, power by corner, crosstalk bound) |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | the plan, the interface specification, the design review, the integration notes and the pad map |
| `runs/` | the releases, a table of runs and a record of each run that decided something |
