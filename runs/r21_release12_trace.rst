R21: release 1.2's final DEF checksum rebuilt at its release commit
====================================================================

Revision 2 and the 1,250 MHz grade start from release 1.2's final DEF, which ``signoff/release_1_2_final_def.sha256`` pins. The checksum was committed in 85731ae together with the period variable of the functional constraints, the grade's settings folder and two new hook points, and no run had traced it to release 1.2's own commit. This run built release 1.2 at commit a1a4943, the commit of release run R13, and compared every hand-off file with those of run R20, which built the same release from commit 27e6c62.

A fresh clone of commit a1a4943, with an empty build folder and an empty home folder, ran the command below. It runs synthesis, every layout stage, the GDS merge, the picture and every view, and no sign-off. It took 4.3 minutes (260 s) and exited 0.

.. code-block:: text

    make final views NUM_THREADS=8 CHECK_THREADS=2

Checksum
--------

Commit a1a4943 holds no checksum file, so the file as committed in 85731ae, which has not changed since, was checked against this build:

.. code-block:: text

    sha256sum --check --strict signoff/release_1_2_final_def.sha256
    build/final/gemm_slice.def: OK

The final DEF built at the release commit gives 1b9f2494ab6c6d5b1e79414c9f5641393534fe6661ace13a48eb898e2a939bb0, which is the pinned checksum. The pinned checksum is therefore that of the layout built from release 1.2's own commit, without any of 85731ae's changes.

Hand-off files
--------------

Every file was compared byte for byte with R20's build, and the differing ones were then compared by content.

================================================= ======================== ===========================================
File                                              Against R20              Cause
================================================= ======================== ===========================================
final DEF, ``build/final/gemm_slice.def``         equal
GDS, ``build/views`` and ``build/final``          header dates differ      the GDS merge writes the time of writing
abstract, ``gemm_slice.lef``                      equal
SS model, ``gemm_slice_ss.lib``                   equal
FF model, ``gemm_slice_ff.lib``                   equal
netlist, ``build/views`` and ``build/final``      equal
hand-off SPEF, ``build/views/gemm_slice.spef``    ``*DATE`` line differs   the extraction writes the time of writing
flow's SPEF, ``build/final/gemm_slice.spef``      equal
``func`` constraints, ``gemm_slice_func.sdc``     equal
``shift`` constraints, ``gemm_slice_shift.sdc``   equal
================================================= ======================== ===========================================

Both GDS files hold 8,185,867 records in the same order. The 1,338 bytes that differ all lie in the date fields of the library header and of the 222 cell headers:

.. code-block:: text

    differing BGNLIB records: 1
    differing BGNSTR records: 222
    BGNLIB: 2026-12-24 14:38:45 / 2026-12-24 14:38:45 against 2026-12-24 08:03:47 / 2026-12-24 08:03:47

By content the two layouts are the same. Each has 222 cells, 41 layers and 466,803 shapes in its cells, a cell-by-cell comparison found no difference, and a flat XOR of every layer of the top cell left 0 polygons on all 41 layers. On a copy of this build's GDS with one ``VDD`` strap removed, the same comparison reported a difference and 25 XOR polygons on that layer.

The hand-off SPEF differs only in the time that the open timer's extraction stamps into its header. The flow's own SPEF under ``build/final`` carries an empty date and is equal.

.. code-block:: text

    3c3
    < *DATE "14:39:15 Thursday December 24, 2026"
    ---
    > *DATE "08:04:02 Thursday December 24, 2026"

Commits between the two builds
------------------------------

Of the 83 commits from a1a4943 to 27e6c62, five, merges aside, touch the files that release 1.2's stages read:

============ ============================================================== =========================================================
Commit       Change                                                         Effect on release 1.2
============ ============================================================== =========================================================
9af1487      the stage figures' opening comment cut to a label              none, a comment
22b43b5      a hook for the ECO's repair in ``tools/pnr_hooks.tcl``           called only by revision 2's scripts
03f2d19      the ECO's repair options in ``tools/pnr_hooks.tcl``              called only by revision 2's scripts
85731ae      the clock period from a variable, the grade's settings         the period stays 889 ps, ``FLOW_GRADE`` is unset, no
             folder, hook points after placement and the clock tree, and    hook is defined at the new points, and the checksum is
             the checksum file                                              read only by the checksum checks
b87646d      a hook point after the clock tree stage's repair               no hook is defined at that point
============ ============================================================== =========================================================

R20 ran every stage from an empty build folder with these changes in its inputs, and wrote the same DEF, netlists, models, abstract and constraints as this run. The scripts and rules that write the GDS and the hand-off SPEF (``flow/gds_merge.py``, ``flow/views_parasitics.tcl`` and their Make rules) did not change between the two commits. The two date differences come from the time of each build and from no commit.

Not checked
-----------

Sign-off, the own checks and the equivalence checks were not run on this build. The layout picture was built but not compared, since R20's build holds none.
