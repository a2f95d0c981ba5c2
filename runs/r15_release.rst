R15: release 1.3, revision 2 as an ECO on release 1.2
=====================================================

Revision 2 adds the ``STALLS`` register and a new ``ID``. Its layout is an ECO on release 1.2's final database: the RTL change is synthesized with the release's script, the patch is derived from the two synthesized netlists, and scripted steps under ``eco/`` place, clock, stitch, repair and route only what changed. Release 1.2's RTL, testbench, constraints and flow scripts are unchanged, and ``make`` still rebuilds its layout first.

The release run cloned commit 473fbb9 afresh, with an empty ``build/`` and an empty home folder, and ran ``make signoff NUM_THREADS=8 CHECK_THREADS=8``. It built release 1.2 from synthesis to its views, signed it off at the release bars and ran its own checks, then synthesized revision 2, ran the ECO, built revision 2's views, signed it off at the release bars and ran the same own checks on its layout. The run took 62.8 minutes and ``make signoff`` exited 0. Revision 2's rows of the sign-off record come from a working run with ``--record`` on an earlier ECO of the same patch (commit 473fbb9 holds them).

Verdicts
--------

Release 1.2, rebuilt by the run:

.. code-block:: text

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gemm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision 2:

.. code-block:: text

    PASS  frozen       9 of 9 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  bench        16 of 16 items passed, 173 s
    PASS  rtl          7 of 7 items passed, 624 s
    PASS  gatesim      24 of 24 items passed, 754 s
    PASS  drc          3 of 3 items passed, 786 s
    PASS  mutants      2 of 2 items passed, 855 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gemm_slice_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off's frozen check compares revision 2's final layout with release 1.2's final DEF and keeps ports, pins, pin order, outline, placement, clock tree, M8 and M9. Its figures were ``cells_added`` 469, ``cells_removed`` 130, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 975. The ``except`` list names the 130 removed cells and the 32 new clock sinks and nothing else, and ``make rev2-frozen-check`` found it equal to the list that ``eco/frozen_except.py`` writes from the patch summary.

Every own check passed on both layouts. Revision 2's lines:

.. code-block:: text

    frozen_except: pass, signoff/gemm_slice_rev2.toml lists the 130 removed cells and 32 new sinks of the patch
    scan shift: PASS, 16 chains of 628 flops at most
    x after reset: PASS on rtl
    x after reset: PASS on build/rev2/final/gemm_slice.v
    latency_bounds: pass
    latency_bounds: pass
    cells-check: 44053 placed cells, -11.9% from 50000 (within 15%)
    vt-check: 3268 of 44053 cells are SLVT, 7.4% (at most 32%)
    bump_sites: pass, the 162 VDD, 180 VSS sites in signoff/gemm_slice_common.toml match the layout's M9 straps
    clock_checks: pass SRAM clocks spread over 14.1 ps at FF, bound 20.0
    clock_checks: pass SRAM clocks lead the ungated registers by 53.0 ps at FF on average, planned 50.0
    check_views: SS pass, 4340 figures within 2 ps or 2%, pins and obstructions as laid out (gemm_slice_ss.lib)
    check_views: FF pass, 4340 figures within 2 ps or 2%, pins and obstructions as laid out (gemm_slice_ff.lib)
    check_models: SS pass, 4336 figures, none optimistic by more than 2 ps or 2% (gemm_slice_ss.lib against sign-off's timing)
    check_models: FF pass, 4336 figures, none optimistic by more than 2 ps or 2% (gemm_slice_ff.lib against sign-off's timing)
    spef_compare: pass at every corner (SS FF TT)
    sram_pin_slack: SS setup 740 pins timed, worst +188.3 ps at u_act_bank2.u_ram/ce_in
    sram_pin_slack: FF hold 740 pins timed, worst +24.1 ps at u_act_bank3.u_ram/addr_in[3]

The per-SRAM band of the clock check passed for every SRAM, ``u_wgt_buf1`` being the lowest at 43.8 ps in a band of 40 to 60 ps. Release 1.2's own checks printed the lines of R13 and R14 again, figure for figure.

The ECO
-------

The patch (``make rev2-patch``) compares every register's data inputs and every output in the two synthesized netlists. It found 32 new registers, all in ``u_csr_axil``, and 34 registers whose data input changed (``csr_rdata[31:0]``, ``csr_rresp[1]`` and ``csr_bresp[1]``), and nothing else:

.. code-block:: text

    register and output cones compared: 3526 equal on every pattern, 1990 equal on random patterns only, 6766 same shape
    gates copied from revision 2's netlist: 236
    eco patch: 87 start nets tapped by a buffer of their own
    eco patch: 355 cells and 355 nets added, 130 cells and 130 nets removed
    eco place: 355 new cells placed, largest legalizing move 23.0 um, 0 start cells moved

The 130 removed cells are the old read decode and the hold buffers in front of it. The 87 tap buffers carry the new logic's loads on start nets, since a first ECO that hung them on the start nets directly cost a start path from ``ctl_rst_csr_axil`` 85 ps. The new registers went on 11 ungated leaf nets of ``clk``, three a leaf at most, and four into each of chains 4 to 11, which left the chains at 623 to 628 flip-flops (0.8% apart). Before repair the new registers' clock arrived at 241.5 to 254.4 ps at SS against 239.9 to 258.4 ps for the ungated registers (skew 18.5 ps with and without them, bound 35 ps), and at 138.5 to 146.1 ps against 137.5 to 150.4 ps at FF.

Repair held every start cell and added 108 cells before routing and 6 after it. It nudged three start cells by half a site although they were held (``rebuffer674``, ``_64182_``, ``_67218_``), and the steps put each back before legalizing the new cells, so sign-off counted no start cell moved. Incremental routing rerouted the 571 nets that the patch, the clocks, the scan and the repair had touched, with their old wires destroyed, and left 0 router violations. Sign-off counts 975 nets rerouted, which include the nets whose wires the router moved beside them.

The flow's own timer read -178.0 ps of setup at SS on the new counters after routing and -9.6 ps after the repair on the routed database, on paths through the counters' incrementers. Sign-off's timer read the same worst setup slack as release 1.2 (+91.1 ps), so no new path is worse than that. The two timers were not compared path by path on the new logic, so the flow's 100 ps of pessimism there is not explained.

Before and after
----------------

========================================= ================== ==================
Figure                                    R13, release 1.2   R15, revision 2
========================================= ================== ==================
setup slack, SS, ``func``                 +91.1 ps           +91.1 ps
hold slack, FF, ``func`` and ``shift``    +10.0 ps           +8.3 ps
setup slack, SS, ``shift``                +4,491.0 ps        +4,470.7 ps
placed cells                              43,714             44,053
cell area                                 7,351 um2          7,390 um2
SLVT share                                7.3%               7.4%
wire length                               358,474 um         365,559 um
IR drop, VDD and VSS                      1.16%, 1.43%       1.16%, 1.43%
scan chains                               623 to 624         623 to 628
SRAM clock lead, mean and spread at FF    52.0 ps, 14.1 ps   53.0 ps, 14.1 ps
array utilization, workload               94.9%              96.3%
power at the workload                     81.48 mW           81.82 mW
========================================= ================== ==================

The workload figure differs because revision 2's bench draws its ``STALLS`` reads from the bench's random generator, so its traffic is not release 1.2's. Power by group, from ``make power-breakdown`` on each sign-off run (the 30 mW that the limits add to the SRAMs lie outside the table):

=============== ============ ============ ===========
Group           Release 1.2  Revision 2   Difference
=============== ============ ============ ===========
clock tree      6.10 mW      6.12 mW      +0.02 mW
registers       6.96 mW      7.07 mW      +0.11 mW
combinational   4.99 mW      5.19 mW      +0.20 mW
hold buffers    0.37 mW      0.36 mW      -0.01 mW
SRAMs           33.06 mW     33.08 mW     +0.02 mW
total           51.48 mW     51.82 mW     +0.34 mW
=============== ============ ============ ===========

Revision 2 has 1,670 hold buffers against 1,607. The registers' and the combinational share include the new counts and the different workload traffic, which were not separated.

The picture (``r15_eco_cells.png``) is revision 2's layout with the 469 added cells framed, drawn by ``make build/rev2/final/gemm_slice.png`` in the run. The new logic sits in the channel between ``u_act_bank3`` and ``u_wgt_buf0`` and along the SRAM row's south edge, beside ``csr_axil`` and the freeze logic.

.. image:: r15_eco_cells.png

Not checked or open
-------------------

- 1,990 register cones were taken as unchanged on 16,384 random patterns alone, being too wide for every pattern. Sign-off's ``equiv`` and ``rtl`` checks then proved the final netlist equal to revision 2's synthesized netlist and RTL, which would have caught a cone that changed unseen.
- The flow's timer is about 100 ps more pessimistic than sign-off's on the new counter paths, as above.
