R26: release 1.4's and release 1.5's grades rebuilt at their release commits
============================================================================

Release 1.4's statement that its grade still builds from commit b879e90 rested on ``signoff/release_1_4_grade_final_def.sha256``, a checksum taken from run R20's build, and no run had rebuilt that commit to compare. ``make release-rebuild`` now clones the repository at a named commit into ``build/rebuild/COMMIT`` with an empty build folder of its own, builds the named target there at the given thread count, and checks the final DEF against a checksum file read from the current checkout. The checksum file names the DEF from the repository root, and the clone must stand at the named commit with no changed file.

Release 1.4's grade
-------------------

.. code-block:: text

    make release-rebuild REBUILD_COMMIT=b879e90 REBUILD_TARGET=grade-final REBUILD_SHA256=signoff/release_1_4_grade_final_def.sha256 NUM_THREADS=8 CHECK_THREADS=4

The build ran synthesis at 800 ps, every layout stage of the grade, the GDS merge and both pictures, and took 4.5 minutes (269.5 s) under ``nice -n 5``. It exited 0, and its last lines were:

.. code-block:: text

    test "$(git -C build/rebuild/b879e90 rev-parse HEAD)" = "$(git rev-parse b879e90^{commit})"
    test -z "$(git -C build/rebuild/b879e90 status --porcelain --untracked-files=no)"
    cd build/rebuild/b879e90 && sha256sum --check --strict .../signoff/release_1_4_grade_final_def.sha256
    build/1250/final/gemm_slice.def: OK

Commit b879e90 therefore builds the final DEF that R20 signed off.

Release 1.5's grade
-------------------

``signoff/release_1_5_grade_final_def.sha256`` holds the checksum of the grade's final DEF from release run R25's build (d076f3d2efef0fbc9eb1e4e6fc84b1c8c7b44038c169ab3e59133dccb4088be3). R25 ran from commit 16368bf, and release 1.5's commit 4ae20b8 changes only documents, the grade's picture and ``signoff/pending`` after it. The machine's load was under 6 after the first rebuild, so the same target ran for 4ae20b8 in 4.5 minutes (269.7 s) and exited 0:

.. code-block:: text

    cd build/rebuild/4ae20b8 && sha256sum --check --strict .../signoff/release_1_5_grade_final_def.sha256
    build/1250/final/gemm_slice.def: OK

============ ================================================= ============ ==========
Commit       Checksum file                                     Final DEF    Time
============ ================================================= ============ ==========
b879e90      ``signoff/release_1_4_grade_final_def.sha256``    equal        269.5 s
4ae20b8      ``signoff/release_1_5_grade_final_def.sha256``    equal        269.7 s
============ ================================================= ============ ==========

Bad inputs
----------

The comparison failed on a copy of release 1.4's checksum file with its fourth digit changed (``fb08`` to ``fb09``), run by ``make release-rebuild-check`` on the clone of b879e90:

.. code-block:: text

    cd build/rebuild/b879e90 && sha256sum --check --strict .../build/rebuild/bad_digit.sha256
    build/1250/final/gemm_slice.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    make: *** [Makefile:181: release-rebuild-check] Error 1

The target also stops before it clones when a variable is unset, when the checksum file is missing and when the commit is unknown (``b879e91``):

.. code-block:: text

    release-rebuild: set REBUILD_COMMIT and REBUILD_SHA256
    release-rebuild: signoff/nothing.sha256 is missing or empty
    git rev-parse --verify --quiet b879e91^{commit}
    make: *** [Makefile:165: release-rebuild-inputs] Error 1

Release 1.2's hold-buffer need
------------------------------

The review row of finding V22 gives sign-off's need on release 1.2's layout as 518 of its 1,607 hold buffers. That figure came from ``make hold-correlation`` in a working build, against a sign-off run of release 1.2's final DEF that no record lists, so it was made again here on recorded runs. The flow's side read R25's release 1.2 database, whose DEF carries the released checksum, and sign-off's side read R25's own sign-off run of release 1.2:

.. code-block:: text

    make hold-correlation HOLD_DATABASE=.../release15/build/fp/7_eco.odb HOLD_SIGNOFF=.../release15/build/signoff/gemm_slice HOLD_THREADS=2

It took 21.3 minutes and exited 0. The buffers that sign-off would not need:

.. code-block:: text

    class                       buffers                flow 2 ps            sign-off 0 ps      SRAMs 20 ps earlier
    stream inputs                1007.0              234.0 (23%)              540.0 (54%)              234.0 (23%)
    SRAM inputs                   233.0              162.0 (70%)             233.0 (100%)             233.0 (100%)
    scan hops                     118.0               42.0 (36%)               82.0 (69%)               42.0 (36%)
    drain and egress               42.0               19.0 (45%)              42.0 (100%)               19.0 (45%)
    the rest                      207.0              114.0 (55%)              192.0 (93%)              114.0 (55%)
    total                          1607                571 (36%)               1089 (68%)                642 (40%)

Sign-off therefore needs 518 of the 1,607 buffers: 467 of 1,007 on the stream inputs, none of 233 on the SRAM inputs, 36 of 118 on the scan hops, none of 42 in the drain and egress and 15 of 207 in the rest. These equal the review row's figures, and the correlation table above the buffers (the least difference at FF 3.3 ps, no endpoint where sign-off reads less than the flow) is equal line for line to the working build's. The working build's report had no column for the SRAMs 20 ps earlier.

The hot spot report
-------------------

``scripts/ir_hotspot.py`` read the supply voltage and the bump sites from sign-off's session script of each rail. It now takes the supply from the VDD analysis's log, since the VSS analysis reports 0 V, and the bump sites from the sign-off configuration's ``[power]`` sources, each as a square as wide as the rail's M9 strap in the DEF (1.6 um), which is the box that sign-off's session gave each source. On R25's grade the report for ``VSS``, for ``VDD`` and for ``VSS`` against R25's release 1.2 as reference is equal to the old script's line for line but the first, which names the file that gave the supply:

.. code-block:: text

    < ir_hotspot: net VSS, supply 0.700 V (from .../release15/build/signoff/gemm_slice_1250/ir/VSS.tcl)
    > ir_hotspot: net VSS, supply 0.700 V (from .../release15/build/signoff/gemm_slice_1250/ir/VDD.log)

It failed on a copy of R25's analysis without the VDD log, and on one whose VSS current table was cut by 1,000 lines at a line end:

.. code-block:: text

    ir_hotspot: build/irbad/missing/ir/VDD.log is missing
    ir_hotspot: build/irbad/cut/ir/VSS.current.csv holds 595210 segments, and build/irbad/cut/ir/VSS.log counts 596210 resistors

Not checked
-----------

The rebuilds ran no sign-off, no views and no own check, and their GDS files and pictures were not compared, since the checksums cover the final DEF alone. The hold need by class leaves out each driver's load change once a buffer goes, as in V22. The router's lines that R24 quoted for its trials T1 and T3 could not be read again, since those trials' builds were not kept.
