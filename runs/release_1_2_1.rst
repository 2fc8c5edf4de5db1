Release 1.2.1: the release 1.2 ECO in the requirements' form
=============================================================

Release 1.2.1 changes no cell and no wire of release 1.2. It gives the ECO the
form that the requirements set out (Verification and sign-off): the frozen
design's RTL and scripts stay as they are, the ECO is a script on its final
database, the RTL and test changes are patches in ``eco/`` that ``make`` applies
to a copy, and the ECO has its own sign-off configuration with the same limits,
a ``[frozen]`` table and its own targets (Releases, Where each release's story is; review items
R31 and R36 to R38). It also gives ``spi_miso`` as ``DIRECTION OUTPUT
TRISTATE`` in the LEF view.

What make builds from what
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Result
     - Built from
     - Judged by
   * - ``build/dbf_chip/6_final.odb`` (release 1.1's final database);
       ``make release-1.1`` adds its GDS
     - ``rtl/``, ``constraints/``, ``design.json`` and the stages of release
       1.1, ``make final-1.1``
     - ``signoff/dbf_chip.toml`` (release 1.1's goals, no ``[frozen]`` table);
       CI runs its lock, design and bench; ``make signoff-1.1`` runs it whole
   * - ``build/eco_1_2/src``, ``build/eco_1_2/design.json``
     - release 1.1's ``rtl/``, ``constraints/``, ``tb/`` and ``design.json``
       with ``eco/1_2/design.patch``, ``rtl.patch``, ``constraints.patch`` and
       ``tb.patch`` (``eco/make_copy.sh``, ``eco/design_list.py``;
       ``make eco-copy``)
     - the patch must apply without fuzz or offset, else make stops
   * - ``build/eco_1_2/dbf_chip/1_synth.v``
     - the copy's RTL and ``func.sdc``
     - ``files.synth`` of ``signoff/dbf_chip_eco_1_2.toml`` (equivalence)
   * - ``build/eco_1_2/dbf_chip/7_1_eco.odb``
     - release 1.1's final database and SPEF, ``eco/1_2/eco.tcl``, the copy's
       ``func.sdc`` (``make eco-1.2``)
     - ``[frozen]`` of the ECO's configuration and its goals
   * - ``build/eco_1_2/dbf_chip/6_final.*``, the views in
       ``build/eco_1_2/views``
     - ``flow/backend/final.tcl`` with ``FINAL_INPUT=7_1_eco``,
       ``flow/backend/gds.sh``, ``make views``
     - ``signoff/dbf_chip_eco_1_2.toml`` (``make signoff``), the own checks,
       the views' read-back

Files that differ from release 1.1's text
-----------------------------------------

The requirements keep the frozen design's RTL and scripts as they are. Against
release 1.1 (aba755d), ``rtl/``, ``constraints/``, ``tb/dbf_chip_tb.sv``,
``design.json``, ``signoff/dbf_chip.toml``, ``flow/config.mk``,
``flow/synth_report.tcl``, ``flow/report_timing.tcl``,
``flow/backend/scan_stitch.tcl`` and ``flow/backend/gds.sh`` are unchanged.
These files of release 1.1's stages differ, each for a reason outside the
design's content:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Reason
   * - ``Makefile``, ``flow/backend.mk``
     - make targets: ``final-1.1`` and ``release-1.1`` name release 1.1's final
       database and GDS, ``eco/1_2/eco.mk`` is included, ``ci`` and
       ``signoff`` run the ECO's configuration, the own checks read the ECO's
       final layout. The recipes of release 1.1's stages are release 1.1's.
   * - ``flow/settings/common.tcl``, ``flow/lib.tcl``
     - the constraints folder comes from ``CONSTRAINTS`` (default
       ``constraints``, release 1.1's), so that the ECO's stages read the
       copy's; and the one timer warning of the ECO's bound (STA-1551 on
       ``u_pad_spi_miso/c2p_en``) is accepted by ``read_constraints``. Release
       1.1's constraints draw no warning.
   * - ``flow/backend/final.tcl``
     - its input database comes from ``FINAL_INPUT`` (default ``5_4_fill``,
       release 1.1's), so that the ECO's final files are written by the same
       script.
   * - ``signoff/pending``
     - release 1.1's row (data transition on 6 pins) went with release 1.2,
       whose ECO closed the miss; the file serves the release's own checks.

The own checks and views of the final layout are the ECO's: their scripts
read the constraints folder and the ECO's build folder
(``scripts/check_utilization.tcl`` takes the floorplan record of release
1.1's folder, ``scripts/check_gate_bist.sh`` the copy's bench), and the clk
tree picture's dump counts antenna diodes as other loads (026df5f). The scan
stitching no longer looks for a ``scan_enable`` net, which only a fresh
implementation of the ECO's RTL would have, so that RTL is still not
implemented from scratch.

Trial of the new form
---------------------

Before the clean run the new form ran in a scratch build seeded with the
tenth clean run's release 1.1 final database and SPEF (the ninth run's MD5),
at commit bb2520c with the make fix of 9e9f866 for the own checks; not a clean
run.

.. code-block:: text

   7_1_eco.odb   f431ed4e22cea2e83e88affd1c9b1ba9  (tenth run: the same)
   6_final.odb   f431ed4e22cea2e83e88affd1c9b1ba9  (tenth run: the same)
   6_final.v     583a758c9cb2bcf884e603bfd86211f2  (tenth run: the same)
   6_final.gds   ae5f69cc78a34883b88adfd1b066f43b  (tenth run c313746f...: differs)
     dates masked 770029116845f1a884ef72f8ee4782ce  (tenth run: the same)
   1_synth.v     differs from the tenth run's 1_synth_1_2.v only in the source
                 paths of its (* src *) attributes (the copy's folder); with
                 them removed both give 0663f844b0357067d944529dfabf0a8e

``scripts/gds_md5.py`` masks the dates that a GDS file records for itself and
for each structure (361 here); on a truncated file it fails, and a GDS of
another stage gives another MD5. With the sign-off folder of the tenth run
copied in (its layout has the same MD5), ``make -k backend-checks views
readme-image clock-tree-image`` exited 0: every own check passed, the LEF gave
``spi_miso`` as ``OUTPUT TRISTATE`` and the read-back found the LEF and the
three models agreeing on 22 ports. Its first attempt, at bb2520c, failed every
own check with ``No rule to make target '/6_final.gds'``: the checks'
prerequisites were read before ``eco/1_2/eco.mk`` had set the final layout's
folder, fixed in 9e9f866. Sign-off groups on the copy: ``design`` 14 of 14,
``bench`` 17 of 17 (release 1.1's configuration 15 of 15), ``faults`` 3 of 3
(each fault planted in ``build/eco_1_2/src/rtl/dbf_chip.sv`` failed the bench).

``make_copy.sh`` was seen to stop on a patch whose context line was changed
(``Hunk #5 FAILED``) and on one whose first hunk had moved by two lines
(``applies only with an offset``). The direction check of the views' read-back
was seen to fail on the tenth run's LEF (``spi_miso: OUTPUT TRISTATE in
dbf_chip_slow_1p08V_125C.lib, OUTPUT in dbf_chip.lef``).

A local run of ``.ci/run`` on a fresh clone of 16127d9 with an empty ``HOME``,
on nine cores beside the trial's GDS, passed in 7 minutes 23 seconds: the
ECO's configuration lock (not applicable outside the project's folder),
design, bench, coverage and mutants (2 of 2, 145 s), release 1.1's lock,
design and bench, the flow through placement, the floorplan check and the
early sign-off on the ECO's synthesis (constrained, sdc, exceptions).

Release 1.1's configuration on its own files (trial)
----------------------------------------------------

In the same scratch build, ``make signoff-1.1`` (the target as of 60da85f)
wrote release 1.1's GDS with release 1.1's ``gds.sh`` from the seeded final
database and ran ``signoff/dbf_chip.toml`` on it: 25 checks passed,
``frozen`` and ``faults`` not applicable (the configuration freezes nothing and
lists no fault), and ``size``, ``equiv``, ``gatesim`` and ``record`` failed
only because the seed lacked release 1.1's synthesis (``there is no file
build/dbf_chip/1_synth.v``; the target makes it since d60a184).
With the tenth run's release 1.1 synthesis copied in, ``--only
size,equiv,gatesim,record`` passed all four. The GDS equals the ninth run's
apart from its dates:

.. code-block:: text

   6_final.gds (release 1.1)  f806d6b5de850b65fe705bb7bf0f4062, dates masked a57a6ea51da7b8e533b72025451361f0
   ninth run's 6_final.gds    7e2fc9844e81ac306a97286190a7637c, dates masked a57a6ea51da7b8e533b72025451361f0

Eleventh clean run (9e9f866): release 1.2.1, SIGNOFF PASS, exit 0
------------------------------------------------------------------

One uninterrupted ``make signoff SIGNOFF_FLAGS=--record BACKEND_THREADS=0-5
SIGNOFF_CORES=8`` on a fresh clone of 9e9f866 with an empty ``build/`` and
``HOME`` (build folder ``clean_l``), from 19:05:00 to 21:39:57: 155 minutes,
**exit status 0**. A first start at bb2520c was
stopped after two minutes when the trial found the make fault of 9e9f866; its
global route process outlived the stop by two minutes in the deleted folder
and wrote its end into the new run's log, which is all it touched (the
databases below equal the earlier runs').

Sign-off in the ECO's configuration: **SIGNOFF PASS dbf_chip_eco_1_2: 30
passed**; rebuilt and levels not applicable (nothing listed), record not
applicable in a recording run, and lock not applicable because that clone sat
outside the project's folder, where the locked files are not found. The release
run, ``signoff run signoff/dbf_chip_eco_1_2.toml -j 8 --release`` from a clone
of the same commit inside the project's folder with ``build/`` linked to the
same build and the recorded ``runs/signoff.csv``, compared the lock and the
record (below). The recording run added 17 rows named ``dbf_chip_eco_1_2`` to
``runs/signoff.csv`` and left release 1.1's 17 rows as they were; the figures
equal the tenth run's.

.. list-table:: MD5 against the ninth and tenth clean runs
   :header-rows: 1
   :widths: 34 34 32

   * - File (eleventh run)
     - MD5
     - Earlier run
   * - ``build/dbf_chip/6_final.odb`` (release 1.1's final database)
     - f3aeddf2bbd689e46f06ff4ee66e5b0e
     - ninth run's ``6_final.odb``, tenth run's ``6_final_1_1.odb``: equal
   * - ``build/eco_1_2/dbf_chip/7_1_eco.odb`` (the ECO's output)
     - f431ed4e22cea2e83e88affd1c9b1ba9
     - tenth run's ``7_1_eco.odb``: equal
   * - ``build/eco_1_2/dbf_chip/6_final.odb`` (the final database)
     - f431ed4e22cea2e83e88affd1c9b1ba9
     - tenth run's ``6_final.odb``: equal
   * - ``build/eco_1_2/dbf_chip/6_final.gds``
     - 2f882faed5457bb5d2326e7b33891ef7; dates masked
       770029116845f1a884ef72f8ee4782ce
     - tenth run's c313746f329a1fc2c8da9b10152f8ca1 differs in its 361 dates
       only: masked, equal

Every one of the 122 figures in sign-off's report equals the tenth run's but
the bench's simulation time (14.0 s against 15.1). Among them: setup +0.438 ns
(func and bist, slow; +1.325 typ, +1.126 fast), hold +0.121 ns (fast; +0.340
slow, +0.210 typ), shift setup +2.120 ns, power 96.46 mW, drop 0.46%,
``frozen``: 4 cells added, 0 removed, 1 resized, 0 moved, 25 nets rerouted;
equivalence with ``test_mode`` alone held, the three faults failing the bench
from the copy, DRC 0 markers outside the kit's cells, LVS 26 of 26. The own
checks' reports (clk tree by group at three corners, hold buffers by class,
power shares, the ECO's report, the final report) are byte for byte the tenth
run's; the own checks all passed, with the data transition at slow 0.842 ns
worst and none over 1.0 ns, drop at 1.25 times 0.54% and 0.58%, every scan
chain shifting with 0 wrong bits, and the BIST and BIST fault runs on the final
netlist. The pictures equal the committed ``runs/chip_layout.png`` and
``runs/clock_tree_1_2.png``.

Views: the LEF now gives ``spi_miso`` as ``DIRECTION OUTPUT TRISTATE`` (its
only change), and the read-back printed ``directions: dbf_chip.lef and the 3
models agree on 22 ports; three-state: spi_miso``. The slow and fast models,
the netlists, the SDCs, the arc table and the SPI table are the tenth run's
byte for byte; the typical model holds the same 90 timing groups in another
order.

Stage times on six cores (from the files' times): synthesis to the placed
database 3 minutes, stitch and clock trees 5, global route 5, detailed route
18, release 1.1's four ECO rounds 10, 16, 12 and 8, fill and release 1.1's
final files 1, the release 1.2 ECO 8, its final files 1, GDS with fill 20, the
ECO's synthesis 1, sign-off 40, own checks, views and pictures 10.

Release run
-----------

``signoff run signoff/dbf_chip_eco_1_2.toml -j 8 --release --out ...`` from a
clone of 9e9f866 inside the project's folder, ``build/`` linked to this run's
build and ``runs/signoff.csv`` as the recording run wrote it, ended
**SIGNOFF PASS dbf_chip_eco_1_2: 32 passed** in 20 minutes; rebuilt and levels
not applicable. The lock was compared (2 of 2), the record held 19 of 19
figures, DRC ran the 591 rules of a release run with density (0 markers outside
the kit's cells, the extra rules not run for a release of over 10,000 cells),
and every figure equals the recording run's but the bench's simulation time.

CI
--

A local run of ``.ci/run`` on a fresh clone of ca956d9 inside the project's
folder with an empty ``HOME``, pinned to six cores, passed in 7 minutes 55
seconds: the ECO's configuration lock (compared), design, bench (17 of 17),
coverage and mutants (174 s), release 1.1's lock, design and bench (15 of 15),
the flow through placement, the floorplan check and the early sign-off on the
ECO's synthesis.
