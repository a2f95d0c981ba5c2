R37: release 1.8, six configurations with the wide-bank derivative
==================================================================

Release 1.8 adds the wide-bank derivative ``gemm_slice_wide`` as a sixth configuration and keeps the five released ones, whose RTL, constraints and final DEFs do not change. It also changes the testbench (the derivative's defines, the first reads under a freeze, cut rows, the sweep of both resets), the targets and spare checks, and pins every final DEF's checksum. Run R37 built and signed off all six from a clean clone.

The run
-------

A clean clone of commit 1cb5d4c ran ``make -k -j6 signoff NUM_THREADS=8 CHECK_THREADS=3`` with an empty build folder and an empty home folder from 09:24:18 UTC. It ended at 10:44:37 (80.3 minutes) and exited 2. Five configurations gave ``SIGNOFF PASS``. Revision 2's sign-off run was killed by the kernel for lack of memory at about 09:37, when the six runs left about 1 GB free:

.. code-block:: text

    bash: line 1: 22631 Killed                  signoff run signoff/gemm_slice_rev2.toml --release -j 3 --out build/signoff/gemm_slice_rev2

Its own checks then failed on the missing report, as they must (``check_targets: FAIL, sign-off's checks unknown, cannot read build/signoff/gemm_slice_rev2/report.json``), and so did the base's targets check, which compares the base's power with revision 2's (``No rule to make target 'build/signoff/gemm_slice_rev2/report.json', needed by 'spares-targets-check'``). ``make rev2-signoff`` then ran again in the same clone from 10:12:08 UTC, with nothing rebuilt, and ended at 11:25:41 with exit 0, so its own checks passed too. Once its report was written, ``make spares-own-checks`` ran the base's own checks again from 11:12:16 and ended at 11:22:47 with exit 0.

.. code-block:: text

    SIGNOFF PASS gemm_slice_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every final DEF equals its pinned checksum:

.. code-block:: text

    build/final/gemm_slice.def: OK
    build/rev2/final/gemm_slice.def: OK
    build/1250/final/gemm_slice.def: OK
    build/spares/final/gemm_slice.def: OK
    build/rev3/final/gemm_slice.def: OK
    build/wide/final/gemm_slice.def: OK

The derivative's checksum was pinned from a build of the same RTL and flow at 8 threads in the working tree (commit 1cb5d4c), whose sign-off record (``--record``, working bars) gave the same figures. Every figure of the five released configurations in the README's table is that of run R33.

The testbench in each configuration
-----------------------------------

=============== ===== ============ ====================== ================== ==================== =========
Configuration   Runs  Twelve runs  Lines, branches        Default draw       Control mutants      Gate runs
=============== ===== ============ ====================== ================== ==================== =========
release 1.2     12    15.7 s       805 of 805, 285 of 285  29 of 30          20 of 20             24 of 24
revision 2      12    19.1 s       813 of 813, 288 of 288  29 of 30          20 of 20             24 of 24
grade           12    14.5 s       805 of 805, 285 of 285  29 of 30          20 of 20             24 of 24
base            12    19.9 s       813 of 813, 288 of 288  29 of 30          20 of 20             24 of 24
revision 3      12    17.8 s       813 of 813, 288 of 288  29 of 30          20 of 20             24 of 24
derivative      12    16.8 s       871 of 871, 295 of 295  29 of 30          20 of 20             24 of 24
=============== ===== ============ ====================== ================== ==================== =========

The times are sign-off's ``rtl_simulation_s`` with the runs side by side (revision 2's in its second run), against its bar of 40 s. In every configuration the draw's one survivor is the arbiter's ``lane_pop[43]`` term, in ``group_arbiter_wide`` for the derivative.

Standing targets
----------------

The targets check printed, for the derivative:

.. code-block:: text

    check_targets: gemm_slice_wide, runs under build
    wide_ir_vdd                  0.94% (at clkbuf_0_clk), at most 1.16%: met, not listed
    wide_ir_vss                  0.99% (at u_act_bank3.u_ram), at most 1.43%: met, not listed
    wide_power                   70.18 mW, at most 81.48 mW: met, not listed
    wide_slvt                    3.22% (1454 of 45173 cells), at most 32%: met, not listed
    wide_placed_cells            45173, at least 42500 and at most 57500: met, not listed
    check_targets: 5 met, 0 missed, pass

and for the others ``check_targets: 5 met, 0 missed, pass`` (release 1.2), ``7 met, 2 missed, pass`` (grade, ``grade_ir_vss`` listed at 1.60% and ``grade_hold_buffer_classes`` at unbounded), ``5 met, 1 missed, pass`` (revision 3, ``rev3_spare_reach`` listed at 61.2 um), ``2 met, 0 missed, pass`` (revision 2) and ``7 met, 3 missed, pass`` (base, with ``spares_ir_vdd`` listed at 1.27%, ``spares_ir_vss`` at 1.45% and ``spares_hold_buffer_classes`` at 46.52%). The floorplan check gave ``utilization: 54.2% of the core at the floorplan (cells 6379.0 um2, SRAMs 7022.4 um2), 53% +/- 2%``.

The derivative against release 1.2
----------------------------------

======================================= =============================================== ===============================================
Figure                                  Release 1.2                                     Derivative
======================================= =============================================== ===============================================
worst setup at SS, ``func``             +91.1 ps, a MAC cell's product to its sum       +38.5 ps, ``buffer_expert[4]`` to the arbiter's
                                                                                        ``index_q[36]``
worst hold at FF                        +10.0 ps, ``res_data[64]`` to a skid register's +3.6 ps, ``res_data[63]`` to a skid register's
                                        scan input                                      scan input
worst setup at FF                       +309.8 ps, ``rt_valid`` to a clock gate         +287.2 ps, ``res_ready`` to the skid gate
worst hold at SS                        +29.8 ps, a reset register to a scan input      +17.1 ps, ``csr_araddr[3]`` to ``csr_rresp[1]``
SRAM pins, setup at SS                  +187.6 ps at ``u_act_bank2``'s ``ce_in``        +52.9 ps at ``u_act_bank3``'s ``we_in``
SRAM pins, hold at FF                   +24.1 ps at ``u_act_bank3``'s ``addr_in[3]``    +27.5 ps at ``u_wgt_buf0``'s ``addr_in[4]``
drop on ``VDD``                         1.16%, 8.13 mV at ``u_act_bank4``'s pin         0.94%, 6.56 mV at ``clkbuf_0_clk``
                                        (142.9, 90.9)                                   (113.0, 47.8)
drop on ``VSS``                         1.43%, 10.0 mV at ``u_act_bank7``'s pin         0.99%, 6.91 mV at ``u_act_bank3``'s pin
                                        (213.1, 90.5)                                   (213.1, 69.6)
power at the workload                   81.48 mW                                        70.18 mW
======================================= =============================================== ===============================================

Power by group at the workload (``power_breakdown``), in mW, with the 30 mW that the limits add to the SRAMs outside the table in both:

=============== ============ ============
Group           Release 1.2  Derivative
=============== ============ ============
clock tree      6.10         6.22
registers       6.96         7.65
combinational   4.99         7.08
hold buffers    0.37         0.22
SRAMs           33.06        19.02
cells in all    51.48        40.18
=============== ============ ============

The registers and logic grow with the fetch registers, the wider write buffer, the delay line and the 640 read buffers in the bank channels. The SRAMs' share falls because each view gives the same energy for an access at either width, so six instances draw less than ten. That figure, like every figure through an SRAM, is an estimate on the typical-only views.

Not checked
-----------

No timer correlation was made for the derivative, whose repair margins are the base's. The derivative's skew by clock group was not read off its final extraction.
