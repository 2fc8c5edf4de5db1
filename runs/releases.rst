Releases
========

Each release was built by one ``make signoff SIGNOFF_FLAGS=--record`` on a
fresh clone with an empty ``build/`` and ``HOME`` (a clean run), and judged
again by ``signoff run ... --release`` on the same build. A release is rebuilt
from its own commit: release 1.4.1 comes from ``make signoff`` on a clone of
1b397d7, release 1.4 from one of fa21099, and the main line builds the work
of release 1.5, which is not signed off (twenty-second clean run: SIGNOFF
PASS, two own checks missed). The record of the clean runs (make
signoff from a clean checkout) and the records named below hold the figures.
Power is at the typical corner on the workload.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 22 46

   * - Release
     - Build inputs
     - Clean run
     - Verdict
     - What changed
   * - 1.0
     - 111141b
     - fifth
     - SIGNOFF PASS 29, ``--release`` 30
     - First signed-off layout: five weight slots on the macro spine, three
       routed ECO rounds.
   * - 1.0.1
     - 2da2771
     - seventh
     - SIGNOFF PASS 29, ``--release`` 30
     - The flow's hold repair of the scan shift mode's ``spi_mosi`` minimum.
       The final database equals release 1.0's to the byte. Setup +0.110 ns,
       hold +0.058 ns.
   * - 1.1
     - 76b9dee
     - ninth
     - SIGNOFF PASS 29, ``--release`` 30; the own data transition goal
       missed (6 pins up to 1.289 ns), listed in ``signoff/pending``
     - Clock trees built around the spine from one split at the crossing
       channel, macros on the trunk, a fourth ECO round. Setup +0.483 ns,
       hold +0.115 ns, 96.49 mW, 696 hold buffers.
   * - 1.2
     - d54703a
     - tenth
     - SIGNOFF PASS 31, ``--release`` 32; ``make signoff`` exited with an
       error at its last step
     - Functional ECO on release 1.1's routed database: ``spi_miso`` on a
       three-state pad, ``scan_en`` qualified by ``test_mode``, two drivers
       that close the data transition miss (``runs/eco_1_2.rst``).
   * - 1.2.1
     - 9e9f866
     - eleventh
     - SIGNOFF PASS 30, ``--release`` 32; exit status 0
     - Release 1.2's ECO in the form that the requirements give for an ECO:
       release 1.1's files as they were, the changes as patches applied to a
       copy, the ECO's own configuration; the LEF gives ``spi_miso`` as
       three-state. No cell or wire changed (``runs/release_1_2_1.rst``).
   * - 1.3
     - ef73914
     - thirteenth
     - SIGNOFF PASS 30, ``--release`` 31; exit status 0
     - A new implementation of release 1.2's RTL in the same outline and pad
       ring, for power: the weight cache, one address register per weight
       macro held with its BIST address register, diodes and hold cells in
       rows under the macro, ``spi_miso``'s data independent of
       ``spi_cs_n``, a clock tree split at the crossing channel's south mouth
       with smaller buffers. 72.88 mW (96.46), setup +0.313 ns, hold +0.141
       ns, band offset +0.148 ns, 764 hold buffers (``runs/power_1_3.rst``).
       The twelfth clean run (626d510) had failed sign-off (slack, goals,
       exceptions, drc).
   * - 1.4
     - fa21099
     - fifteenth
     - SIGNOFF PASS 30, ``--release`` SIGNOFF PASS 31; exit status
       0
     - A new implementation of release 1.3's RTL in the same die, core outline
       and pad ring: the scan capture mode in sign-off, spare cells for
       metal-only fixes, a clk tree that holds each band's registers within
       0.50 ns at slow, early and late Liberty models for each corner, the
       ``spi_miso`` release test and the ``scan_en`` window and functional-paths
       reports. 74.53 mW, setup +0.481 ns, hold
       +0.140 ns, band offset +0.203 ns, band spread
       0.296 ns (north) and 0.413 ns
       (south), 689 hold buffers, 972 spare cells
       (Release 1.4: capture timing, spare cells and the band spread).
   * - 1.4.1
     - 1b397d7
     - sixteenth
     - SIGNOFF PASS 30, ``--release`` SIGNOFF PASS 31; exit status
       0
     - Release 1.4's RTL, floorplan and flow with the clock gates' enables in
       the crossing lists, a capture simulation of the final netlist, power at
       every corner, the supply check's peak scale without the pads' share and
       a crosstalk bound. 74.57 mW, setup +0.500 ns, hold
       +0.141 ns, band offset +0.197 ns, band spread
       0.276 ns (north) and 0.455 ns
       (south), 692 hold buffers (Release 1.4.1: capture
       simulation, clock-gate crossings, power by corner and a crosstalk bound).


Where each release's story is
-----------------------------

Release 1.0 is the first implementation, from the trial synthesis that set five
slots through the floorplan, the crossing channels through the macro spine, the
core supply pad entries and the routed ECO rounds to the first signed-off run.
The records of the trial synthesis, the trial placements, the placement and
routing at five slots, the nets across the SRAM spine, the core supply pad
entries and the first full pass to GDS hold the work, and the record of the
clean runs (First to Fifth clean run) its runs. Release 1.0.1 added the hold
repair of the shift mode's ``spi_mosi`` minimum (make signoff from a clean
checkout, Sixth and Seventh clean run; SPI edges and the forwarded-clock arcs of
the hand-off models, SPI edges).

Release 1.1 rebuilt the clock trees around the spine from one split at the
crossing channel's north mouth, with the macros on the trunk, and added a fourth
routed ECO round. The tree-stage trials are in the record of release 1.1's clock
trees, the output window on a shared clock leaf in its own record, the repairs
in every mode and on sign-off's corners in the two records of the routed ECO,
and the eighth and ninth runs in the record of the clean runs.

Release 1.2 was a functional ECO on release 1.1's routed database, which kept
its placement, clock tree and closure. ``spi_miso`` moved to the kit's
three-state pad, enabled by ``test_mode`` or a low ``spi_cs_n``, the core's
``scan_en`` was qualified by ``test_mode`` with one gate at the root of its net,
and two driver buffers on the weight address nets and the clk trunk through the
crossing channel, routed again at twice the width and spacing, closed release
1.1's data transition miss. The south band's clock then came 1.00 ns after the
north band's at slow, against 1.20 ns. The trials are in the record of the release 1.2
ECO, and the tenth run in the record of the clean runs (Tenth clean run).
Release 1.2.1 gave that ECO the form that the requirements set for an ECO, with
release 1.1's files unchanged, the changes as patches applied to a copy and the
ECO's own sign-off configuration. It changed no cell or wire (Release 1.2.1:
the release 1.2 ECO in the requirements' form). Neither form is in the main line
any more, and release 1.2.1 is rebuilt from 9e9f866.

Release 1.3 implemented release 1.2's RTL again for power: the weight cache,
one address register beside each weight macro in a row under it with its BIST
address register, diodes and hold cells, and a clk tree split at the crossing
channel's south mouth with cloned clock gates and smaller buffers. The twelfth
clean run, with a ``buf_4`` at every level of the north tree, failed sign-off,
and the thirteenth was released (Release 1.3 power). The models of its layout
are in the record of the hand-off models (Thirteenth clean run).

Release 1.4 rests on the design review of its scan capture and spare cells
(Design review, Release 1.4 scan capture and spare cells). Its record (Release
1.4: capture timing, spare cells and the band spread) holds capture and the
``scan_en`` window on release 1.3's layout, the functional paths, the bands'
spread by group, the tree-stage trials behind the new clk tree, the spare cells
through a back end, the fourteenth clean run with its two missed own
targets, and the fifteenth, the release run. The early and late models were first
built on release 1.3's layout (SPI edges and the forwarded-clock arcs of the
hand-off models, Early and late models).

Release 1.4.1 keeps release 1.4's RTL, floorplan and flow. The clock gates'
enables joined the crossing lists, which changed the hold repair from the tree
stage on, and the back end's checks gained the capture simulation, the paths
between clocks, power at every corner, the supply check at the fast corner's
peak and the crosstalk bound (Release 1.4.1: capture simulation, clock-gate
crossings, power by corner and a crosstalk bound).
