R25: release 1.5, the recovered grade with release 1.2 and revision 2
=====================================================================

A fresh clone of commit 16368bf with an empty build folder and an empty home folder ran ``make -k -j3 signoff NUM_THREADS=8 CHECK_THREADS=4``. It built release 1.2, revision 2 (repaired without the aim, run R22) and the recovered 1,250 MHz grade side by side, signed each off at the release bars and ran each one's own checks. It took 47.7 minutes and exited 0. Release 1.2's final DEF was rebuilt to its released checksum (``make start-def-check``, twice), and the grade's final DEF equals that of trial T6 of run R24, whose ``--record`` run wrote the grade's rows of the sign-off record.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS gemm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on each layout. For the grade: the period check, the floorplan check (53.0% at the floorplan, 57.1% placed against 62%), pins and obstructions above M7 equal to release 1.2's, scan shift through 16 chains of 623 to 624 flops with no bit wrong, the reset check at 800 ps, both latency bounds at SS and FF, 43,492 placed cells with 6.4% SLVT and 713 hold buffers against 1,445, the bump sites, the SRAM clocks on the tree and on the extracted layout, the views and models at SS and FF, the SPEF at SS, FF and TT, the SRAM pin slack, power by group and the hold classes.

Release 1.4's grade against the recovered one
---------------------------------------------

R19's figures are release 1.4's grade as run R20 rebuilt it. Release 1.2's are from this run.

================================================ ==================== ==================== ====================
Figure                                           Release 1.2          R19 grade            R25 grade
================================================ ==================== ==================== ====================
clock                                            889 ps               800 ps               800 ps
setup at SS, ``func`` and ``shift``              +91.1, +4,491.0 ps   +76.4, +4,229.2 ps   +36.7, +4,698.3 ps
hold at FF, both modes                           +10.0 ps             +7.7 ps              +4.2 ps
placed cells                                     43,714               45,227               43,492
SLVT share                                       7.3%                 15.4%                6.4%
hold buffers                                     1,607                1,446                713
clock tree, mW                                   6.10                 6.81                 6.60
registers, mW                                    6.96                 7.48                 7.65
logic, mW                                        4.99                 6.67                 6.01
hold buffers, mW                                 0.37                 0.41                 0.23
the four groups, mW                              18.42                21.37                20.49
SRAM cells and supply, mW                        63.06                70.00                70.05
total at the workload, mW                        81.48                91.37                90.53
IR drop ``VDD``, ``VSS``                         1.16%, 1.43%         1.53%, 1.87%         1.52%, 1.67%
array utilization, workload                      94.9%                94.9%                94.9%
wire length                                      358,474 um           376,959 um           368,973 um
================================================ ==================== ==================== ====================

Registers draw 0.17 mW more than in R19 with the same cells: their internal power is equal (6.50 mW), and their outputs switch more wire, since the repairs no longer put buffers behind them, whose power R19 counted as logic.

By class
--------

Hold buffers by the class of their chains' ends (``make grade-hold-classes``), and sign-off's need on each layout (``scripts/hold_correlation.py --margin 0``, run R23 for R19 and R24's T6 for this layout, whose DEF is this run's):

===================== ============ ============ ============ ============
Class                 R19 buffers  R19 need     R25 buffers  R25 need
===================== ============ ============ ============ ============
stream inputs         731.0        304          599.0        363
SRAM inputs           258.5        0            6.0          0
scan hops             137.5        36           51.0         42
drain and egress      24.5         4.5          0.0          0
the rest              294.5        24.5         57.0         27
total                 1,446        369          713          432
===================== ============ ============ ============ ============

SLVT cells by the class of the worst end's path through them, at SS in sign-off's session (``make slack-classes`` with ``SLACK_VT=SL``), and the worst setup slack of each class:

================================== ============== ============== ============== ==============
Class                              R19 SLVT       R25 SLVT       R19 worst      R25 worst
================================== ============== ============== ============== ==============
multiply-accumulate                1,944          1,004          +97.8 ps       +36.7 ps
stream ports                       137            736            +76.4 ps       16 to 50 ps
SRAM inputs                        337            0              +184.8 ps      +75.6 ps
arbiter and clock gate enables     466            49             over 100 ps    over 50 ps
other classes                      445            211            over 100 ps    over 16 ps
on no end's worst path             3,646          775            --             --
total                              6,975          2,775          --             --
================================== ============== ============== ============== ==============

Synthesis gave 2,424 SLVT cells, and the recovered grade keeps each cell's threshold through sizing, so its count stays near synthesis's. Of the stream ports' 736, 726 lie on paths with 100 ps or more of setup at SS.

What each setting gained, from R24's trials: taking the aim off cut the hold buffers from 1,446 to 761 (T1); keeping thresholds kept SLVT at 6.5% against 14.7% (T2); moving the SRAM pin buffers took the VSS drop from 1.95% to 1.60% (T3); giving slack beyond the target to power saved 0.31 mW against T3 and 160 hold buffers (T6).

Worst paths
-----------

The worst setup path at SS is an accumulate path, from the weight operand register to a product bit, with no hold buffer on it:

.. code-block:: text

    Startpoint: u_mac_array.column[6].row[3].u_mac_cell.weight_operand[0]$_DFF_P_
    Endpoint: u_mac_array.column[6].row[3].u_mac_cell.product[13]$_DFF_P_
                    0.0180    0.0010    0.2873 ^ u_mac_array.column[6].row[3].u_mac_cell.weight_operand[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
                    0.0192    0.0000    0.9536 ^ u_mac_array.column[6].row[3].u_mac_cell.product[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                             -0.0270    1.0034   clock uncertainty
                              0.0208    1.0242   clock reconvergence pessimism
                             -0.0340    0.9902   library setup time
                                        0.0367   slack (MET)

The worst hold path at FF is a stream input with one hold buffer:

.. code-block:: text

    Startpoint: wgt_data[58] (input port clocked by clk)
    Endpoint: u_wgt_ingress.skid_data[58]$_DFFE_PP_
                              0.0000    0.1318 v input external delay
         1    1.2054    0.0064    0.0141    0.1492 v hold6251/Y (BUFx2_ASAP7_75t_R)
         3   13.9192    0.0125    0.0102    0.1594 v input4606/Y (BUFx6f_ASAP7_75t_SL)
                    0.0334    0.0093    0.1688 v u_wgt_ingress.skid_data[58]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                              0.0080    0.1627   clock uncertainty
                              0.0019    0.1646   library hold time
                                        0.0042   slack (MET)

SRAM clocks and the drop
------------------------

.. code-block:: text

    clock_checks: pass SRAM clocks spread over 9.0 ps at FF, bound 20.0
    clock_checks: pass SRAM clocks lead the ungated registers by 49.2 ps at FF on average, planned 50.0
    clock_checks: pass SRAM clocks spread over 18.6 ps at SS, bound 40.0
    clock_checks: pass SRAM launch registers run at most 7.8 ps ahead of the ungated registers at FF (u_wgt_ingress.wbuf_wr_data[3]$_DFFE_PP_ on clk), bound 27.0
    (extracted) clock_checks: pass SRAM clocks spread over 7.9 ps at FF, 47.6 ps mean lead, 16.0 ps at SS, launch 7.3 ps

Every SRAM stands in its band at FF on the tree database and on the extracted layout. The worst ``VDD`` point is ``FILLER_389_1222`` beside ``clkbuf_0__10679_`` at (67.1, 106.1) um, 10.67 mV (1.52%). The worst ``VSS`` point is ``_41140_`` at (197.2, 111.8) um, 11.67 mV (1.67%), at the dead end of the channel's top rail between ``u_act_bank6`` and ``u_act_bank7``, which two logic cells took once the SRAM's pin buffer had left it.

Note added at release 1.6: the last line of the block above is a summary of the check on the extracted layout, not a line that the check printed, and the fourth line stops short of its end. The check on the extracted layout (``make grade-clock-check-final``, ``build/1250/fp/clock_checks_final.log``) printed these lines after its line for each SRAM:

.. code-block:: text

    clock_checks: pass SRAM clocks spread over 7.9 ps at FF, bound 20.0
    clock_checks: pass SRAM clocks lead the ungated registers by 47.6 ps at FF on average, planned 50.0
    clock_checks: pass SRAM clocks spread over 16.0 ps at SS, bound 40.0
    clock_checks: pass SRAM launch registers run at most 7.3 ps ahead of the ungated registers at FF (u_wgt_ingress.wbuf_wr_data[3]$_DFFE_PP_ on clk), bound 27.0 (sram_launch_ahead_max), 242 registers, 237 gated, into 740 SRAM input pins
    clock_checks: all checks passed

The line on the tree database ends the same way, with ``(sram_launch_ahead_max), 242 registers, 237 gated, into 740 SRAM input pins``.

Views
-----

The grade's views passed both comparisons: within 1.2 ps of flat timing in the writer's timer (``wgt_data[52]`` setup at SS), and at most 1.0 ps optimistic against sign-off's timing (``wgt_data[52]`` hold at SS). Against release 1.4's grade, 1,127 of 2,174 tables at SS moved by more than 0.5 ps. The largest are the AXI4-Lite outputs' clock-to-output, up to 182.4 ps shorter (``csr_bresp[0]``), since the aim's hold pessimism on output ports had put buffers on them. ``make grade-model-changes`` and the integration notes give the comparison against release 1.2.

The layout
----------

.. image:: r25_grade_cells.png
   :alt: the recovered grade's cells without their wires

The recovered grade's cells from this run (``build/1250/final/gemm_slice_cells.png``), where the placement's density shows: the array band over the result lanes is the densest, and the SRAM channels' top rows hold the pin buffers at their straps.

Not checked
-----------

The hold buffers' need by class is an estimate that leaves out each driver's load change once a buffer goes. No class lies within 10% of its need. The four groups draw 0.02 mW over the 20.47 mW target, and the ``VSS`` drop is over 1.59%. These stand in ``signoff/pending`` and in the README.
