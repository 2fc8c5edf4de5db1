Releases
========

Each release was built by one ``make signoff SIGNOFF_FLAGS=--record`` on a
fresh clone with an empty ``build/`` and ``HOME`` (a clean run), and judged
again by ``signoff run ... --release`` on the same build. A release is rebuilt
from its own commit. ``runs/clean_signoff.rst`` and the records named below
hold the figures; power is at the typical corner on the workload.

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
