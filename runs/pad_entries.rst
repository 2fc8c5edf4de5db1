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
