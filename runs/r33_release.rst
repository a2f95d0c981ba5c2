R33: release 1.7, five configurations with the new testbench and the targets check
==================================================================================

Release 1.7 changes no layout, RTL or constraint. It adds the testbench's new cases (run R32), the standing targets check (``scripts/check_targets.py`` with ``signoff/targets.toml``) in every configuration's own checks, the spare check's reach and don't-touch rules, and the project's own pending rows keyed without a colon. Run R33 signed off all five configurations with these from clean clones, in two attempts.

First attempt
-------------

A clean clone of commit d354285 ran ``make -k -j5 signoff NUM_THREADS=8 CHECK_THREADS=3`` with an empty build folder and an empty home folder from 02:46:34 UTC. It took 72.5 minutes and exited 2. Release 1.2, revision 2, the grade and the base gave ``SIGNOFF PASS``. Two faults stopped the rest:

- Revision 3's sign-off run was killed by the kernel for lack of memory at about 02:57, while the five mutation draws of run R32 ran beside the five sign-off runs. Its own checks then failed, as they must, on the missing run (``rev3_ends: FAIL, no sign-off timing table``, ``check_targets: FAIL, ... cannot read build/signoff/gemm_slice_rev3/report.json``).
- Revision 2's and the base's own checks failed on a content stamp. With the targets check the base's own checks wait for revision 2's sign-off run, so both groups of own checks started in the same second, and two makes wrote the same temporary file of the stamps of release 1.2's synthesis and revision 2's sources (``mv: cannot stat 'build/synth/inputs.sha256.new'``). Commit 62ae044 gives each stamp a temporary file of its own process. Three makes started together on two stamps failed 9 times in 30 with the old rule and never with the new one.

Second attempt
--------------

A clean clone of commit 62ae044 ran the same command with an empty build folder and an empty home folder from 04:01:25 UTC, with nothing else on the machine but the first minutes of a CI run, which was stopped when the sign-off runs left less than 8 GB of memory free. It took 74.9 minutes and exited 0, so every own check, the targets check among them, passed on each of the five layouts.

.. code-block:: text

    SIGNOFF PASS gemm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2's and the base's final DEFs matched their pinned checksums (``build/final/gemm_slice.def: OK``, ``build/spares/final/gemm_slice.def: OK``). Revision 2's, the grade's and revision 3's, which have no pinned checksum, are byte for byte those of run R30. Every figure of sign-off's reports that the README's table gives is the same as in R30.

The testbench in each configuration
-----------------------------------

Sign-off's default draw placed the same mutants in every configuration, and its one survivor is the arbiter's ``lane_pop[43]`` mutant (verification notes, Mutants and coverage). Revision 2, the base and revision 3 run revision 2's or revision 3's patched RTL, with 813 lines and 288 branches.

=============== ===== ============ ====================== ================== ==================== =========
Configuration   Runs  Twelve runs  Lines, branches        Default draw       Control mutants      Gate runs
=============== ===== ============ ====================== ================== ==================== =========
release 1.2     12    14.4 s       805 of 805, 285 of 285  29 of 30          20 of 20             24 of 24
revision 2      12    18.5 s       813 of 813, 288 of 288  29 of 30          20 of 20             24 of 24
grade           12    15.2 s       805 of 805, 285 of 285  29 of 30          20 of 20             24 of 24
base            12    17.3 s       813 of 813, 288 of 288  29 of 30          20 of 20             24 of 24
revision 3      12    18.6 s       813 of 813, 288 of 288  29 of 30          20 of 20             24 of 24
=============== ===== ============ ====================== ================== ==================== =========

The times are sign-off's ``rtl_simulation_s`` with the five runs side by side, against its bar of 40 s. Gate runs are sign-off's gate-level items, every run on the synthesized and final netlists from three random starts and from all ones. The draws with ``--seed 1`` to ``--seed 4`` are in run R32.

Standing targets
----------------

The targets check printed these lines, one block per configuration:

.. code-block:: text

    check_targets: gemm_slice, runs under build
    release_placed_cells         43714, at least 42500 and at most 57500: met, not listed
    release_slvt                 7.34% (3208 of 43714 cells), at most 32%: met, not listed
    release_hold_buffers         1607, at most 2400: met, not listed
    release_cell_area            7351.50 um2, below 7585 um2: met, not listed
    release_power                81.48 mW, below 81.6 mW: met, not listed
    check_targets: 5 met, 0 missed, pass

    check_targets: gemm_slice_rev2, runs under build
    rev2_placed_cells            43953, at least 42500 and at most 57500: met, not listed
    rev2_slvt                    7.31% (3212 of 43953 cells), at most 32%: met, not listed
    check_targets: 2 met, 0 missed, pass

    check_targets: gemm_slice_1250, runs under build
    grade_setup_margin           26.20 ps, at least 16 ps: met, not listed
    grade_power_groups           20.38 mW, at most 20.47 mW: met, not listed
    grade_power                  90.35 mW, below 91.37 mW: met, not listed
    grade_slvt                   6.35% (2774 of 43681 cells), at most 10%: met, not listed
    grade_placed_cells           43681, at most 45227: met, not listed
    grade_hold_buffers           895, at most 923: met, not listed
    grade_hold_buffer_classes    unbounded (SRAM inputs 2 against 0), at most 10%: missed, listed
    grade_ir_vdd                 1.29% (at u_act_bank4.u_ram), at most 1.53%: met, not listed
    grade_ir_vss                 1.60% (at u_act_bank7.u_ram), at most 1.59%: missed, listed
    check_targets: 7 met, 2 missed, pass

    check_targets: gemm_slice_spares, runs under build
    spares_setup_margin          37.97 ps, at least 16 ps: met, not listed
    spares_power                 96.22% (17.80 against 18.50 mW), at most 98%: met, not listed
    spares_slvt                  3.37% (1437 of 42697 cells), at most 10%: met, not listed
    spares_placed_cells          42697, at least 42500 and at most 57500: met, not listed
    spares_hold_buffers          637, at most 1555: met, not listed
    spares_hold_buffer_classes   46.52% (stream inputs 526 against 359), at most 10%: missed, listed
    spares_ir_vdd                1.27% (at clkbuf_leaf_1__11402_), at most 1.16%: missed, listed
    spares_ir_vss                1.45% (at u_act_bank7.u_ram), at most 1.43%: missed, listed
    spares_share                 0.71%, at most 3%: met, not listed
    spares_reach                 33.80 um, at most 35 um: met, not listed
    check_targets: 7 met, 3 missed, pass

    check_targets: gemm_slice_rev3, runs under build
    rev3_cells_resized           0, at most 0: met, not listed
    rev3_rerouted_nets           0 (of 17 rerouted), at most 4: met, not listed
    rev3_slvt                    3.37% (1437 of 42697 cells), at most 32%: met, not listed
    rev3_placed_cells            42697, at least 42500 and at most 57500: met, not listed
    rev3_spare_share             0.71%, at most 3%: met, not listed
    rev3_spare_reach             61.20 um, at most 35 um: missed, listed
    check_targets: 5 met, 1 missed, pass

The spare check gave the figures of R30 on both layouts, and on revision 3 it named the listed miss:

.. code-block:: text

    check_spares: 10014 registers, farthest 61.2 um from a free OR4x1_ASAP7_75t_R (u_csr_axil.write_strobe$_DFFE_PP_), reach 35 um
    check_spares: 209 registers beyond reach: u_csr_axil 125, u_act_gather 36, u_wgt_ingress 23, u_group_arbiter 9, u_wgt_broadcast 8, u_reset_sync_control 3, u_reset_sync_core 3, top 2
    check_spares: the miss is listed under rev3_spare_reach in signoff/pending

Not done
--------

The first attempt's revision 3 was not signed off in that build, and the second attempt built and signed it off from the start. CI (``.ci/run``) was stopped in its first minutes during the second attempt, to keep memory for the sign-off runs, and then passed on commit 62ae044 from a clean clone with an empty home folder in 13.3 minutes.

Note added in release 1.8: revision 2's, the grade's and revision 3's final DEFs of this run's build now have pinned checksums, in ``signoff/rev2_final_def.sha256``, ``signoff/grade_final_def.sha256`` and ``signoff/rev3_final_def.sha256``. Each was written as the earlier pins were, by ``sha256sum build/rev2/final/gemm_slice.def`` and the like in the folder that holds the build. The sentence above that these three DEFs are those of run R30 rests on no printed line, since R30's build was not kept, and they were not compared with R30's. Commits 62ae044 to 0acd090 change only the README, the release notes, the verification notes and the records of runs R32 and R33 (``git diff --stat 62ae044 0acd090``), and commit 55c6e8d adds only the wide-bank derivative's limits, so no layout input has changed since this build. ``make rev2-def-check``, ``make grade-def-check`` and ``make rev3-def-check`` compare a build's DEFs with the pins in each configuration's own checks, as ``make start-def-check`` and ``make spares-def-check`` do for release 1.2 and the base. The pins hold for ``NUM_THREADS=8``, which this run used. Checked against this run's build, all five pins gave:

.. code-block:: text

    build/final/gemm_slice.def: OK
    build/rev2/final/gemm_slice.def: OK
    build/1250/final/gemm_slice.def: OK
    build/spares/final/gemm_slice.def: OK
    build/rev3/final/gemm_slice.def: OK

A copy of revision 2's pin with one digit changed failed with ``build/rev2/final/gemm_slice.def: FAILED``.
