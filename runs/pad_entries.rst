Core supply pad entries
=======================

The first power grid used pdngen's ``add_pdn_ring -connect_to_pads``. The
grid checks passed, but a count of the supply shapes over each core supply pad
showed that the ring reached only three of the twelve:

.. code-block:: text

   u_pad_vdd_0 .. u_pad_vdd_5   (nothing)
   u_pad_vss_0, 2, 3            (nothing)
   u_pad_vss_1, 4, 5            TopMetal2 via

Inside the kit's supply pads the vdd bus lies outside the vss bus on TopMetal1,
so a TopMetal1 strap from the ring to a VDD pad would cross the vss bus, and
pdngen gives up. Changing ``-connect_to_pad_layers`` changed nothing. The pdn
stage now draws its own 20 um strap from every core supply pad to its ring:
VDD from the pad's TopMetal2 bus, VSS from its TopMetal1 bus, and TopVia2
arrays where a strap changes layer (12 arrays). The stage fails if a core supply
pad has no strap of its own net.

``check_power_grid`` with the bond-pad terminals as sources then failed on VDD,
although the straps meet the pad buses, because it does not pass from a pad's
bond-pad pin to its bus. The stage therefore checks the grid for islands with
``-dont_require_terminals`` and checks the pad straps itself. Whether sign-off's
drop analysis takes the pads as sources through these straps has not been run
yet.

Slits on the widened entries
----------------------------

Widening the entries to the pad's bus removed the VDD-VSS shorts and the
TopVia2 faults at the ring, but the DRC of the first clean sign-off run then
reported Slt.c on the entries themselves (3 markers on TopMetal1, 9 on
TopMetal2). The kit allows a TopMetal1 or TopMetal2 shape to be at most 30 um
wide without slits (Slt.c). The deck tests this on the merged metal by shrinking
it by 15 um and growing it back, so every part of a shape that holds a 30 um
square is marked. Our entries were one shape per gap between the other net's
stripes, up to 61.8 um wide over their full 58 to 61 um length:

.. code-block:: text

   Slt.c.TM2  (1893,281.5;1953,342.88)        u_pad_vdd_2
   Slt.c.TM1  (2526.5,300;2578.18,357.88)     u_pad_vss_3
   Slt.c.TM2  (2590.28,1454.18;2648,1513.78)  u_pad_vss_4

Each strap is now drawn as parallel strips of at most 30 um
(``pad_strip_max_width``). The gap between strips is 5 um on TopMetal2, because
strips wider than 5 um that run beside each other for over 50 um need 5 um
there (TM2.bR), and 2 um on TopMetal1, whose minimum space is 1.64 um (TM1.b).
The strips are spread evenly over the strap, and a gap is moved off any stripe
or via of the entry's own net so that the stripe ends inside a strip rather
than inside a gap. A strip still merges with the pad's bus and with the ring
where they cross it, which the deck accepts because neither is 30 um deep there.
Each strip gets its own TopVia2 array, which keeps one cut space (1.06 um,
TV2.b) from pdngen's arrays as before.

The entries lose the gaps from their width. At 11.2 mA/um on TopMetal2 and
10.5 mA/um on TopMetal1 the narrowest entry (54.6 um) still carries over 600 mA,
against about 20 mA per pad pair.

.. list-table:: Entry width along the side (um)
   :header-rows: 1

   * - Pad
     - Layer
     - Before
     - After
   * - u_pad_vdd_0
     - TopMetal2
     - 61.78
     - 28.39 + 28.39 = 56.78
   * - u_pad_vdd_1
     - TopMetal2
     - 60.00
     - 25.98 + 29.02 = 55.00
   * - u_pad_vdd_2
     - TopMetal2
     - 60.00
     - 27.50 + 27.50 = 55.00
   * - u_pad_vdd_3
     - TopMetal2
     - 60.00
     - 27.02 + 27.98 = 55.00
   * - u_pad_vdd_4
     - TopMetal2
     - 60.98
     - 27.99 + 27.99 = 55.98
   * - u_pad_vdd_5
     - TopMetal2
     - 60.00
     - 27.50 + 27.50 = 55.00
   * - u_pad_vss_0
     - TopMetal1
     - 60.92
     - 29.46 + 29.46 = 58.92
   * - u_pad_vss_1
     - TopMetal2
     - 17.08 + 47.92 = 65.00
     - 17.08 + 21.46 + 21.46 = 60.00
   * - u_pad_vss_2
     - TopMetal1
     - 29.52 + 35.48 = 65.00
     - 29.52 + 16.74 + 16.74 = 63.00
   * - u_pad_vss_3
     - TopMetal1
     - 13.32 + 51.68 = 65.00
     - 13.32 + 24.84 + 24.84 = 63.00
   * - u_pad_vss_4
     - TopMetal2
     - 59.60
     - 27.30 + 27.30 = 54.60
   * - u_pad_vss_5
     - TopMetal2
     - 24.72 + 40.28 = 65.00
     - 24.72 + 17.64 + 17.64 = 60.00

We checked the pdn stage alone on the scan database of the clean run. Its
TopMetal1, TopMetal2, TopVia1 and TopVia2 shapes, with the pad cells and
Metal5, went through the kit's maximal deck and its topmetal1, topmetal2,
topvia1, topvia2 and metalslits tables. The same run on the old script gave the
sign-off's 12 markers. Outside these groups the cut-down layout also gave
9504 Pad.kR markers (TopVia2 under the bond pads' passivation opening) in both
runs, which come from the bond pad cells and not from the entries. A count of VDD against VSS shapes per layer, pad pins
included, found no short, and the stage's own overlap and TopMetal2 spacing
checks passed.

.. list-table:: Markers on the pdn stage
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Slt.c.TM1
     - 3
     - 0
   * - Slt.c.TM2
     - 9
     - 0
   * - Other Slt, TM1, TM2, TV1 and TV2 rules
     - 0
     - 0
   * - ``scripts/check_tm2_spacing.py`` pairs under 5 um
     - 0
     - 0
   * - VDD-VSS shorts
     - 0
     - 0
   * - TopVia2 arrays drawn by the entries
     - 19
     - 30

The full sign-off, with routing, fill and the static drop through the narrower
entries, has not been run on this change yet.
