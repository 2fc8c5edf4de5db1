Trial synthesis and the slot count
==================================

The RTL at commit a1e5439 was synthesized by the flow's ORFS step (``make
synth``, slow-corner mapping, ``ABC_AREA = 1``, ABC buffers removed) three
times, with ``NUM_SLOTS`` set to 3, 4 and 5 in a copy of the package under
``build/trialN``. Logic cells are counted without buffers and ties, as the
sign-off's ``size`` check counts them (``logic_cells``). The flow's own report
differs from it by one or two cells.

.. list-table::
   :header-rows: 1

   * - ``NUM_SLOTS``
     - Logic cells
     - Of them sequential
     - Logic area (um2)
     - Buffers
     - Macros
     - Distance from 31,000
   * - 3
     - 25,739
     - 4,378
     - 416,497
     - 5,918
     - 9
     - 5,261
   * - 4
     - 28,016
     - 4,554
     - 451,766
     - 6,289
     - 10
     - 2,984
   * - 5
     - 33,834
     - 4,725
     - 510,830
     - 8,095
     - 11
     - 2,834

The plan's estimate at four slots was 23,200 cells. The kit's multipliers came
out larger than assumed, so the count at four slots is 28,016, and five slots
come nearest to the planned 31,000. ``NUM_SLOTS`` is therefore set to 5: five
lanes and five weight macros, eleven macros in all. The margin over four slots
is small (150 cells), and the step from four to five slots (5,818 cells) is
larger than from three to four (2,277). That step was not traced to its
units.

With five weight macros the lower row of the spine is 2,091 um long, so the
core becomes a rectangle about 2,220 um wide, with the DEM row centered above
the weight row, as the plan provides for five slots.

Not run here: placement at five slots, which the floorplan run records give.
The bench (``signoff run --only design,bench``) passes at five slots, 14 of 14
items, 12 s.
