R42: release 1.9, six configurations with release 1.2's SRAM taps trimmed
=========================================================================

Release 1.9 lays out all six configurations from the RTL whose freeze request follows the registered ready in one stage (run R39), with the SRAM trim after the tree's repair in every configuration's tree stage (run R41). Run R42 built and signed them off at the release bars from a clean clone. It replaces release run R40, whose commit f1fd18f left three of release 1.2's SRAM clocks outside their band on the clock tree database.

The run
-------

A clean clone of commit d87ecef ran ``make -k -j3 signoff NUM_THREADS=8 CHECK_THREADS=3`` with an empty build folder and an empty home folder from 02:54:55 UTC. It ended at 05:39:08 with exit 0. With three jobs, three sign-off runs stood side by side at most (release 1.2, the grade and the base, then revision 2, revision 3 and the derivative), and none ran out of memory.

.. code-block:: text

    SIGNOFF PASS gemm_slice_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every final DEF equals its pinned checksum: release 1.2's and revision 2's from run R41, the others those of R39, which R40 also built. Each sign-off run's record check compared its figures with ``runs/signoff.csv``, written by R41 for release 1.2 and revision 2 and by R39 for the others.

=============== ========== ============ ========= ============== ============== ====== ========= ==========
Configuration   Setup SS   Shift SS     Hold FF   Drop VDD       Drop VSS       SLVT   Cells     Power
=============== ========== ============ ========= ============== ============== ====== ========= ==========
release 1.2     +107.4 ps  +4,623.2 ps  +8.7 ps   1.39%          1.77%          10.4%  43,783    81.49 mW
revision 2      +17.0 ps   +4,620.2 ps  +2.3 ps   1.44%          1.77%          10.3%  44,008    81.57 mW
grade           +36.5 ps   +4,694.6 ps  +4.0 ps   1.29%          1.59%          6.6%   43,590    90.49 mW
base            +52.1 ps   +4,707.2 ps  +2.6 ps   1.17%          1.44%          4.1%   42,963    81.22 mW
revision 3      +52.1 ps   +4,707.2 ps  +2.6 ps   1.17%          1.44%          4.1%   42,963    81.22 mW
derivative      +39.0 ps   +4,671.9 ps  +1.5 ps   0.82%          0.99%          3.1%   45,609    70.53 mW
=============== ========== ============ ========= ============== ============== ====== ========= ==========

Release 1.2's and revision 2's figures equal those of the working run R41, and the other four's those of R40.

Own checks
----------

Every own check of all six passed, among them the SRAM clock checks on the extracted layout of all six and on the tree database of release 1.2, the grade, the base and the derivative, whose trees this flow builds (``clock_checks: all checks passed`` ten times; revision 2 and revision 3 keep their starts' trees). The latency check gave the same on all six at SS and FF:

.. code-block:: text

    freeze chain  ready register to array gate enables     3 stages, bound 3, ends 37/37
    weight chain  read address to every operand register   4 stages, bound 4, ends 320/320

Standing targets:

- Release 1.2: 5 met, none missed (1,581 hold buffers, 10.40% SLVT, 81.49 mW).
- Revision 2: 2 met, none missed.
- Grade: 8 met, 1 missed and listed (``grade_hold_buffer_classes``).
- Base: 7 met, 3 missed and listed (``spares_ir_vdd`` 1.17%, ``spares_ir_vss`` 1.44%, ``spares_hold_buffer_classes``). Its targets check, which reads revision 2's report, ran after revision 2's run in the same make.
- Revision 3: 5 met, 1 missed and listed (``rev3_spare_reach``, 62.4 um).
- Derivative: 5 met, none missed.

Pictures
--------

``doc/layout.png`` and ``doc/layout_wide.png`` were drawn from this run's build after it ended, by ``make doc/layout.png`` and ``make doc/layout_wide.png`` pointed at its final pictures. Release 1.2's picture needed ``make build/final/gemm_slice.png`` in the release clone, which drew it from the final database and rebuilt nothing else; its final DEF still equalled its pin afterwards.

Not checked
-----------

- CI (``.ci/run``) ran on eab828b (run R41), whose layouts and scripts equal d87ecef's; d87ecef adds only sign-off records. The landing runs it on the final commit.
- Release 1.2's hold surplus and its drop increase against release 1.8 were not traced again.
