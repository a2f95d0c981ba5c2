R30: release 1.6, five configurations
=====================================

Run R30 cloned commit 0a622b3 afresh, with an empty build folder and an empty home folder, and ran ``make -k -j5 signoff NUM_THREADS=8 CHECK_THREADS=3`` from 22:05:50 UTC. It took 74.0 minutes and exited 0, so every own check of the project passed on each of the five layouts.

.. code-block:: text

    SIGNOFF PASS gemm_slice_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2's and the base's final DEFs matched their pinned checksums (``build/final/gemm_slice.def: OK``, ``build/spares/final/gemm_slice.def: OK``), and the base's and revision 3's final DEFs are byte for byte those of trials B4 (run R28) and E5 (run R29), whose ``--record`` runs wrote their rows of the sign-off record. The grade's layout is trial B of run R27.

.. image:: r30_spare_islands.png
   :alt: the base's cells, spare islands in red and the spares that revision 3 uses in blue

Revision 3's final DEF from this run, drawn by ``flow/spares_image.py``: the 19 islands in red, the seven spares that revision 3 uses, in islands 15 and 16, in blue, and the SRAMs in green.

The base against revision 2
---------------------------

Both from this run. Power is at the workload (``scripts/power_breakdown.py`` on each run's power table), and hold buffers by class are ``make spares-hold-classes`` and, for sign-off's need at the repair's 4 ps margin, ``make spares-tree-correlation`` on this build.

========================== ================= =================
Figure                     Revision 2        Base
========================== ================= =================
setup at SS, func          +5.3 ps           +38.0 ps
setup at SS, shift         +4,486.2 ps       +4,711.6 ps
hold at FF                 +10.0 ps          +3.3 ps
clock tree                 6.13 mW           5.83 mW
registers                  7.01 mW           7.21 mW
logic                      4.99 mW           4.52 mW
hold buffers               0.37 mW           0.19 mW
spares                     --                0.05 mW
four groups and spares     18.50 mW          17.80 mW (96.2%)
total power                81.56 mW          80.87 mW
hold buffers               1,556             637
stream inputs              --                526, need 359
scan hops                  --                50, need 46
the rest                   --                61, need 52
SLVT cells                 7.3%              3.4%
placed cells               43,953            42,697
drop on VDD                1.16%             1.27%
drop on VSS                1.43%             1.45%
========================== ================= =================

Note added in release 1.7: the table's figures come from the lines below, as this run wrote them, revision 2's ahead of the base's in each group. Slack and placed cells are from each run's ``report.json``, and the drop from the text of its ``drop/VDD`` and ``drop/VSS`` items, in that order. Power is the power table of each run as ``scripts/power_breakdown.py`` printed it in the run's output, with the four groups and the spares added. SLVT is the own check's line. The hold buffers by class are from ``build/spares/fp/holds/hold_classes.txt``, and the need of each class is its count less the buffers that sign-off would not need at 4 ps, the last column of ``build/spares/fp/holds/tree/final/need_4.txt``.

.. code-block:: text

    signoff/gemm_slice_rev2/report.json:  "placed_cells": 43953,
    signoff/gemm_slice_rev2/report.json:  "setup_slack_func_SS_ns": 0.005314,
    signoff/gemm_slice_rev2/report.json:  "setup_slack_shift_SS_ns": 4.486182,
    signoff/gemm_slice_rev2/report.json:  "hold_slack_ns": 0.010044,
    signoff/gemm_slice_spares/report.json:  "placed_cells": 42697,
    signoff/gemm_slice_spares/report.json:  "setup_slack_func_SS_ns": 0.037973,
    signoff/gemm_slice_spares/report.json:  "setup_slack_shift_SS_ns": 4.71156,
    signoff/gemm_slice_spares/report.json:  "hold_slack_ns": 0.003318,
    signoff/gemm_slice_rev2/report.json:     "text": "1.161 % (at most 3), 8.13 mV at u_act_bank4.u_ram (142.94, 90.912)"
    signoff/gemm_slice_rev2/report.json:     "text": "1.4344 % (at most 3), 10 mV at u_act_bank7.u_ram (213.1, 90.528)"
    signoff/gemm_slice_spares/report.json:     "text": "1.2661 % (at most 3), 8.86 mV at clkbuf_leaf_1__11402_ (110.565, 92.61)"
    signoff/gemm_slice_spares/report.json:     "text": "1.447 % (at most 3), 10.1 mV at u_act_bank7.u_ram (213.1, 90.528)"
    power_breakdown: build/signoff/gemm_slice_rev2/power/instances.tsv
    clock tree         1871        6.12       0.003      6.13  11.9%
    registers         10014        7.00       0.004      7.01  13.6%
    combinational     30512        4.96       0.031      4.99   9.7%
    hold buffers       1556        0.37       0.000      0.37   0.7%
    power_breakdown: sign-off's figure 81.56 mW, of which 30.00 mW lies outside the cells' table (the supply that the limits add to each SRAM)
    power_breakdown: build/signoff/gemm_slice_spares/power/instances.tsv
    clock tree         1746        5.83       0.003      5.83  11.5%
    registers         10014        7.20       0.004      7.21  14.2%
    combinational     29863        4.51       0.016      4.52   8.9%
    hold buffers        637        0.19       0.000      0.19   0.4%
    spares              437        0.05       0.000      0.05   0.1%
    power_breakdown: sign-off's figure 80.87 mW, of which 30.00 mW lies outside the cells' table (the supply that the limits add to each SRAM)
    vt-check: 3212 of 43953 cells are SLVT, 7.3% (at most 32%)
    vt-check: 1437 of 42697 cells are SLVT, 3.4% (at most 32%)
    hold_classes: 7_eco.odb, 637 hold buffers, 463 chain ends (143 of them gate inputs, timed through), at ff_func and ff_shift
    stream inputs                 526.0       278      8.9     19.4     15.8     25.9
    scan hops                      50.0        20      9.0     13.3     14.1     25.3
    the rest                       61.0       106     11.6     78.2     11.8     16.0
    stream inputs                 526.0              119.0 (23%)              167.0 (32%)
    scan hops                      50.0                 4.0 (8%)                 4.0 (8%)
    the rest                       61.0                8.0 (13%)                9.0 (15%)

The worst paths as sign-off reports them, identical in the base and in revision 3:

.. code-block:: text

    Startpoint: u_act_ingress.write_bank[1]$_DFFE_PP_
    Endpoint: u_act_bank7.u_ram (rising edge-triggered flip-flop clocked by clk)
                                            0.0380   slack (MET)
    Startpoint: u_mac_array.column[3].row[2].u_mac_cell.sum[0]$_DFF_P_
    Endpoint: u_mac_array.column[2].row[3].u_mac_cell.product[11]$_DFF_P_
                                            0.0033   slack (MET)

The first is the SS setup path into an SRAM's write bank select, the second the FF hold path of the accumulate chain.

Revision 3's ECO
----------------

.. code-block:: text

    changed_masks: changed M1 V1 M2 V2 M3 V3 M4 V4 M5; held V5 M6 V6 M7 V7 M8 V8 M9
    rerouted_nets: 17 start nets rerouted, 17 of them touched by the ECO; 7 new nets and 0 removed; 24 in all
    rev3_ends: ss_func max: 33 ends, worst 71.9 ps at sign-off (u_csr_axil.starved_count[14]$_DFF_P_/D), 60.4 ps in the ECO's reading; the readings differ by at most 43.5 ps
    rev3_ends: ff_func min: 33 ends, worst 33.2 ps at sign-off (u_csr_axil.csr_rdata[0]$_DFFE_PP_/D), 33.1 ps in the ECO's reading; the readings differ by at most 3.4 ps
    check_spares: 10014 registers, farthest 61.2 um from a free OR4x1_ASAP7_75t_R (u_csr_axil.write_strobe$_DFFE_PP_), reach 35 um

Sign-off's figures give ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 and ``nets_rerouted`` 24 (goal at most 28), and its frozen check held ``base_layers`` and M6 to M9.

The grade and the released configurations
-----------------------------------------

Release 1.2 and revision 2 gave R25's figures: setup +91.1 and +5.3 ps, hold +10.0 ps each, 81.48 and 81.56 mW. The grade kept trial B's: setup +26.2 ps at SS, hold +1.0 ps at FF, 20.38 mW in its four groups against the 20.47 mW target, 90.35 mW in all, 895 hold buffers against its derived bound of 923, SLVT 6.4%, and drops of 1.29% on ``VDD`` and 1.60% on ``VSS`` at ``u_act_bank7.u_ram``.

What is open
------------

The base's drop on both rails and its hold buffers by class miss their targets, and the grade's ``VSS`` drop and hold classes still miss theirs. Each stands in ``signoff/pending`` with its attempts. The spare flip-flops stand outside the scan chains.
