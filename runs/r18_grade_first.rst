R18: the 1,250 MHz grade, first layout
======================================

The grade's first run, after the specification's section on it was committed: ``make grade-final`` with the grade's synthesis at 800 ps and the release's stage scripts under ``build/1250``, its settings folder holding only the bounds of its checks, then ``make -k grade-signoff`` (sign-off at the release bars, then the grade's own checks).

The layout
----------

Synthesis at 800 ps gave 38,622 cells (release 1.2: 37,614) with 6.3% SLVT, and read -96.7 ps on ``clk`` and -77.0 ps on ``ctl_clk`` in its own estimate, whose margins are 10% of derate and 45 ps of uncertainty. The floorplan utilization was 53.0%. The stages from floorplan to the routed repair took 8.7 minutes on 8 threads:

.. code-block:: text

    place: func  SS setup WNS      -7.7 ps TNS       -27.4 ps, FF hold worst    -66.9 ps
    place: 7082.8 um2 of cells, 91.1 of taps and 7022.4 of SRAMs, utilization 57.4%
    stage route: overflow 0, router_violations 0
    stage eco: func_setup_worst_ps 16.2, func_hold_ff_ps 2.4, cell_area_um2 7423.8, utilization_pct 58.7, hold_buffers 1360

The flow's timer keeps its usual margin below sign-off's (it read +22.1 ps where sign-off read +91.1 ps on release 1.2).

Sign-off
--------

Every check passed but ``record``, which found no row of the new configuration in ``runs/signoff.csv`` (a configuration's first row is written by a run with ``--record``):

.. code-block:: text

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gemm_slice_1250: run once with --record, and commit it
    figures: bench_array_utilization_pct=94.9 ... power_mw=91.402 period_ns=0.8 setup_slack_ns=0.080662 hold_slack_ns=0.007939 ...
    SIGNOFF FAIL gemm_slice_1250 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Setup kept +80.7 ps at SS and hold +7.9 ps at FF; the drop was 1.88% on ``VSS``; 45,141 placed cells, 15.4% of them SLVT.

Own checks
----------

The floorplan check (outline and rows equal to release 1.2's, 53.0% at the floorplan, 57.4% placed against 62%), the pins check, scan shift (16 chains of 623 to 624), the reset check at 800 ps, the latency bounds at SS and FF, the cell count and SLVT share, the hold buffer bound (1,360 of 2,400) and the SRAM pin slack (+161.4 ps setup at SS) passed. The clock check on the tree database failed on one SRAM:

.. code-block:: text

    clock_checks: FAIL u_wgt_buf0.u_ram at 95.2 ps at FF, leads the ungated registers by 61.1 ps, band 40.0 to 60.0
    clock_checks: pass SRAM clocks spread over 13.1 ps at FF, bound 20.0
    clock_checks: pass SRAM launch registers run at most 12.8 ps ahead of the ungated registers at FF (...), bound 27.0 (sram_launch_ahead_max)

On the extracted final layout the same SRAM led by 57.0 ps and the check passed.

Diagnosis: the tree stage taps each SRAM against the ungated registers' mean as it stands once the tree is built (147.3 ps at FF, so ``u_wgt_buf0`` aimed at 97.3 ps and got 94.3 ps through one delay buffer). The repair that follows in the same stage sizes up registers on the failing paths, and at 800 ps it moved that mean to 156.3 ps, taking the SRAM 9 ps further ahead. Release 1.2's repair at 889 ps moved it less, and its worst SRAM on the tree database stood at 59.9 ps (run R14).

Fix: a step of the grade after the tree stage's repair (``flow/1250/clock_repaired.tcl``, at a new hook point of the tree stage) measures the mean again and puts a delay buffer ahead of the tap driver of any SRAM that leads by more than 59 ps. Run R19 took the layout again from the tree stage.
