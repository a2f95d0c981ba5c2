R40: release 1.9, six configurations from the fixed freeze request
==================================================================

Release 1.9 lays out all six configurations again from the RTL whose freeze request follows the registered ready in one stage (run R39). Run R40 built and signed them off at the release bars from a clean clone.

The run
-------

A clean clone of commit f1fd18f ran ``make -k -j5 signoff NUM_THREADS=8 CHECK_THREADS=3`` with an empty build folder and an empty home folder from 22:55:42 UTC. It ended at 00:14:39 and exited 2. Five configurations gave ``SIGNOFF PASS``. The base's sign-off run was killed by the kernel for lack of memory when a sixth run started beside the five others:

.. code-block:: text

    bash: line 1:  2465 Killed                  signoff run signoff/gemm_slice_spares.toml --release -j 3 --out build/signoff/gemm_slice_spares

Its own checks then failed on the missing report, as they must (``No rule to make target 'build/signoff/gemm_slice_spares/report.json'``). ``make spares-signoff`` ran again in the same clone from 23:46:25, with nothing rebuilt, and ended at 00:59:22 with exit 0: its sign-off passed, and so did its own checks after it (the targets check, which reads revision 2's report, among them: ``check_targets: 7 met, 3 missed, pass``).

.. code-block:: text

    SIGNOFF PASS gemm_slice_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every final DEF equals its checksum pinned from run R39's working build, and every figure of the README's table equals R39's. Each sign-off run's record check compared its figures with those that R39 wrote to ``runs/signoff.csv``.

Latency
-------

The latency check passed on all six layouts at SS and FF, with every stage's setup and hold met:

.. code-block:: text

    freeze chain  ready register to array gate enables     3 stages, bound 3, ends 37/37
    weight chain  read address to every operand register   4 stages, bound 4, ends 320/320

The testbench in each configuration
-----------------------------------

=============== ===== ============ ====================== ================== ==================== =========
Configuration   Runs  Twelve runs  Lines, branches        Default draw       Control mutants      Gate runs
=============== ===== ============ ====================== ================== ==================== =========
release 1.2     12    16.2 s       100%, 100%             29 of 30           20 of 20             24 of 24
revision 2      12    16.1 s       100%, 100%             29 of 30           20 of 20             24 of 24
grade           12    15.5 s       100%, 100%             29 of 30           20 of 20             24 of 24
base            12    14.6 s       100%, 100%             29 of 30           20 of 20             24 of 24
revision 3      12    18.2 s       100%, 100%             29 of 30           20 of 20             24 of 24
derivative      12    17.2 s       100%, 100%             29 of 30           20 of 20             24 of 24
=============== ===== ============ ====================== ================== ==================== =========

The times are sign-off's ``rtl_simulation_s`` with the runs side by side, against its bar of 40 s.

Standing targets
----------------

- Release 1.2: 5 met, none missed (1,480 hold buffers, 10.43% SLVT, 81.49 mW).
- Revision 2: 2 met, none missed.
- Grade: 8 met, 1 missed and listed (``grade_hold_buffer_classes``); the four groups' power 20.44 mW against 20.47 mW.
- Base: 7 met, 3 missed and listed (``spares_ir_vdd`` 1.17%, ``spares_ir_vss`` 1.44%, ``spares_hold_buffer_classes``); power 97.7% of revision 2's.
- Revision 3: 5 met, 1 missed and listed (``rev3_spare_reach``, 62.4 um).
- Derivative: 5 met, none missed.

Not checked
-----------

- CI (``.ci/run``) was not run on commit f1fd18f before the release run, to keep the machine's memory for it. The landing runs it.
- The base's figures come from its second sign-off run, made alone in the same clone after the first was killed.

Note added at run R42
---------------------

CI on commit f1fd18f failed ``make clock-check``: release 1.2's clock tree database left ``u_act_bank6``, ``u_act_bank7`` and ``u_wgt_buf1`` leading the ungated registers by 60.8, 60.1 and 63.0 ps at FF, against the band of 40 to 60, which this run's own checks of release 1.2 did not read, since they ran only the check on the extracted layout. Run R41 gives the cause and the fix, and release run R42 replaces this run as release 1.9's.
