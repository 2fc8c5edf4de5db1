Floorplan
---------

The core is one rectangle holding a spine of nine 1024x32 SRAMs a little north
of its middle (five weight macros below, four DEM macros above), with the
datapath in the band below and the control in the band above. The two 256x32
angle macros sit at the north edge. A ring of 66 pads surrounds the core, and
the receive pads wrap the south-west corner so that the capture logic sits next
to them. The numbers below come from the run on the RTL at five slots; the flow
derives them again from every netlist.

Core and die
~~~~~~~~~~~~

The core area is set from the utilization target of 56%. The floorplan stage
takes the synthesized logic area without the ABC buffers, grows it by the
factor ``placed_area_growth`` (scan flops, repair buffers and tie cells, as
measured at placement), adds the macro area and divides by the target. The
outline is square unless the spine needs more width: the width is at least the
weight row plus an end channel of 65 um and one site at each end. At five slots
the weight row sets the width, so the core is a rectangle.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Macro area
     - 1.361 mm2
     - 9 x 416.64 x 336.46 um plus 2 x 416.64 x 118.78 um
   * - Logic area after synthesis
     - 0.511 mm2
     - 33,836 logic cells, buffers and ties aside
   * - Placed cell area
     - 0.614 mm2
     - 1.20 times the synthesized area (the sizing assumes 1.22)
   * - Core
     - 2222.40 x 1595.16 um
     - (0.511 x 1.22 + 1.361) / 0.56 = 3.54 mm2, at the width of the weight
       row (2091.20 um) plus two channels
   * - Utilization after placement
     - 55.7%
     - (0.614 + 1.361) / 3.545; the CI band is 53 to 60%
   * - Die
     - 2948.16 x 2320.92 um
     - core plus 362.88 um a side
   * - Spine
     - 2091.20 x 674.92 um
     - five macros and four 2 um gaps wide, two rows and a 2 um gap high
   * - End channels
     - 65.76 um (west), 65.44 um (east)
     - core width less the weight row, split on the site grid
   * - Bands
     - 585.90 um (south), 334.26 um (north)
     - spine centre at 58% of the core height
   * - Halos
     - 20 um
     - on every macro side that faces no neighbour, or only part of one

A side of the die holds, from the edge inward, the 70 um seal-ring offset, the
70 um bond pad, the 180 um pad cell, and 42.88 um for the core ring and its pad
entries. The 362.88 um total is a multiple of 3.36 um, so the 0.48 um vertical
and 0.42 um horizontal tracks on Metal1 to Metal5 line up with the core rows.

Macro spine
~~~~~~~~~~~

The weight macros form the lower row in orientation R0, so their pins face the
lanes to the south, and weight macro ``k`` sits above lane ``k``. The DEM
macros (``u_dem_a0``, ``u_dem_a1``, ``u_dem_b0``, ``u_dem_b1`` from west to
east) form the upper row in orientation MX, centred over the weight row, so
their pins face the control band to the north. The two angle macros
(``u_ang_a``, ``u_ang_b``) sit side by side at the middle of the north edge in
R0, with their pins facing the DEM pins across the control band. The south band
takes the datapath, four fifths of the logic; at placement it held 39% cells
and the north band 17%.

Neighbouring macros are 2 um apart in a row, and the two rows are 2 um apart,
because the kit's layout has metal within 0.06 um of the macro edges. Every gap
is covered by a hard placement blockage. A hard blockage 20 um wide (the halo)
runs along every macro side that faces no neighbour or only part of one (the
ends of the weight row beyond the DEM row), and the rows are cut under the
macros and their halos. The macros are found by master and by the names of
their wrappers, and a weight macro's slot is read from its name
(``g_slot[k].u_wgt`` or ``u_wgt_k``).

Pad map
~~~~~~~

North and south pads are listed from west to east, east and west pads from
south to north. Pads are spread evenly over the span given, so every pad has at
least one I/O filler on each side; the kit's supply pads break its rules where
they abut a neighbour.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Side
     - Span
     - Pads in order
   * - North
     - whole side
     - ``test_mode``, ``scan_en``, ``bist_mode``, ``pulse_strobe``,
       ``tile_strobe``, VDD 0, ``clk``, VSS 0, ``rst_n``, ``spi_sclk``,
       ``spi_cs_n``, ``spi_mosi``, IOVDD 0, ``spi_miso``, ``irq``, IOVSS 0
   * - West
     - whole side
     - ``rx_clk``, ``rx_frame``, ``rx_data[11]`` down to ``rx_data[0]``,
       VDD 1, VSS 1, IOVDD 1, IOVSS 1
   * - South
     - whole side
     - ``rx_data[23]`` down to ``rx_data[12]``, VDD 2, VSS 2, IOVDD 2,
       IOVSS 2, VDD 3, VSS 3
   * - East
     - southern half
     - IOVSS 3, ``tx_data[0]``, ``tx_data[1]``, IOVDD 3, ``tx_data[2]``,
       ``tx_data[3]``, IOVSS 4, ``tx_frame``, ``tx_clk``, IOVDD 4
   * - East
     - northern half
     - VDD 4, VSS 4, VDD 5, VSS 5

``rx_clk`` sits at the south-west corner, so it is the electrical middle of the
26 receive pins that wrap the corner. Each output group of the east side has an
IO supply pad on both sides, and ``spi_miso`` and ``irq`` share the north IO
pair. Four of the six core supply pairs are on the south and east sides, next
to the lanes and the weight macros. Signal pads are found by the port on their
``pad`` pin, supply pads by instance name. Pads that the map does not name stop
the floorplan stage.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width
     - Spacing
     - Pitch
   * - Core ring (VDD outside, VSS inside), 5 um off the core
     - TopMetal1 (sides), TopMetal2 (top and bottom)
     - 10 um
     - 5 um
     - 
   * - Stripes
     - TopMetal1 vertical, TopMetal2 horizontal
     - 4 um
     - 5 um
     - 75.6 um
   * - Cell rails, stacked to every TopMetal1 stripe
     - Metal1
     - 0.44 um
     -
     - 3.78 um
   * - Macro straps, connected down to the Metal4 pins and up to TopMetal1
     - Metal5
     - 2 um
     - 2 um
     - 25 um
   * - Pad entries
     - TopMetal2 (VDD), TopMetal1 (VSS on north and south), TopMetal2 (VSS on
       east and west)
     - 20 um
     -
     -

A TopMetal2 line wider than 5 um needs 5 um to any line that runs beside it for
over 50 um. The ring is 10 um wide, so its two nets are 5 um apart and the
stripes stay more than 5 um away from it. The stripes are 4 um wide, which keeps
them under the wide-line rule, and their pitch of 75.6 um is ten rail pairs. The
pdn stage measures the TopMetal2 spacing of every supply shape and stops on a
pair that breaks the rule.

The macros' VDD! pins are Metal4 bars, most only 38.8 um long at the pin edge,
and their VSS! and VDDARRAY! pins run the full height. A Metal5 strap pitch of
25 um puts at least one VDD strap across the short pins in either orientation.
The straps take 16% of Metal5 over the macros, where signals may only run east
to west anyway.

Inside a supply pad the vdd bus lies outside the vss bus on TopMetal1, so
pdngen reaches only a few of the pads. Each core supply pad therefore gets its
own 20 um strap: VDD from the pad's TopMetal2 bus, VSS from its TopMetal1 bus,
with TopVia2 arrays where a strap changes layer. With the peak current of
47 mA at 1.25 times (58 mA), one pad pair carries about 20 mA in the worst
sharing; the limits at 70% of the LEF's are 11.2 mA/um on TopMetal2,
10.5 mA/um on TopMetal1 and 7 mA per TopVia2 cut, so the ring (112 mA),
a stripe (45 mA) and a pad entry (224 mA, 50 cuts) have a wide margin. The drop
is left to sign-off, which feeds the grid only from the 12 core supply pads.

Flow
~~~~

Synthesis runs in ORFS, every later stage is a Tcl script of ours that reads the
previous database. ``make`` rebuilds a stage only when the hash of its inputs
(scripts, settings, constraints and the stamp of the stage before) changes.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Target
     - Output under ``build/dbf_chip``
     - Work
   * - ``make synth``
     - ``1_synth.v``, ``reports/1_synth_cells.txt``
     - ORFS synthesis with the slang frontend, ABC area script, against the slow
       corner with the pad and SRAM views; the pads are kept out of mapping
   * - ``make floorplan``
     - ``2_1_floorplan.odb``
     - ABC buffers removed, core and die sized, tracks, pad ring and bond pads,
       macro spine, blockages and halos, row cuts, tie cells
   * - ``make scan``
     - ``2_2_scan.odb``
     - every flop replaced by its scan twin, supply pins connected
   * - ``make pdn``
     - ``2_3_pdn.odb``
     - ring, stripes, rails, macro straps, pad entries, grid checks
   * - ``make place``
     - ``3_place.odb``, ``3_detail.odb``, ``reports/3_detail_timing_*.txt``
     - timing- and routability-driven global placement, repair of slew,
       capacitance and fanout, legalization, then timing in each mode
   * - ``make floorplan-check``
     - 
     - the floorplan and scan targets held against the placed database

Every stage reads the functional constraints and stops on an endpoint that no
constraint reaches, on an SDC name that matches nothing, on a macro that is
unfixed, off grid, outside the core or closer than 2 um to another, and on a
supply pin that is on no supply net. Scan replacement runs ahead of the power
grid, because it crashes on connected supply pins.
