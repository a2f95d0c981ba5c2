R28: the spare-cell base, four trial layouts
============================================

The base ``gemm_slice_spares`` lays revision 2's synthesized netlist out anew with the 19 spare islands of the specification's spare-cell plan, under the recovered grade's settings (``flow/spares``). Each trial ran ``make spares-final NUM_THREADS=8`` in the working build, from the floorplan on, in 2.2 to 3.7 minutes, and was judged by a full sign-off run of its own (``signoff run signoff/gemm_slice_spares.toml -j 4``), about 25 minutes.

Trials
------

B1 placed the islands fixed before the first global placement, 437 cells, and the spare check passed at placement and on the final layout:

.. code-block:: text

    spare_islands: 19 islands, 437 cells, 399 of them held
    check_spares: 51.53 um2 of spares, 0.71% of 7268.2 um2 of cells (at most 3%)
    check_spares: 10014 registers, farthest 33.9 um from a NAND3x1_ASAP7_75t_R (u_token_queues.expert[3].lane[7].entry[15]$_DFFE_PP_), reach 35 um

Note added at release 1.7: the 7,268.2 um2 above is trial B1's cell area. On the released base (B4, final DEF of run R30) the spare check reads 7,262.7 um2, the figure of sign-off's ``cell_area_um2`` for the base in R30, and the share stays 0.71%. The specification had given the share against release 1.2's 7,351 um2 and now gives it against 7,262.7 um2.

Sign-off failed its structure and constrained checks on the 38 spare flip-flops:

.. code-block:: text

    FAIL  structure    6 of 7 items passed, 47 s
            fail undriven: 38 undriven nets and pins not listed under [[allow]] what = "undriven": spare_i00_dffhqnx1_1.CLK, ...
    FAIL  constrained  16 of 19 items passed, 892 s
            fail registers: 38 registers are clocked in no mode: spare_i00_dffhqnx1_1/CLK, ...

The island script connected every input of signal type ``SIGNAL`` to the tie and skipped the rest, and a flip-flop's clock pin has the type ``CLOCK``. B2 connects the spare clocks to ``clk`` before placement, and the spare check now fails on an open spare clock, as it did on B1's final DEF. B1's run was stopped once its power check had passed.

B2 passed every check of sign-off but the record, which had no row for the new configuration yet. Its drop read 1.22% on ``VDD`` at ``clkbuf_0__10708_`` (69.28, 111.51), a clock buffer at the dead end of channel 2's top rail, and 1.45% on ``VSS`` at ``u_act_bank7.u_ram``'s own pin. ``make spares-timer-correlation`` on B2's layout and sign-off run (routed, no aim) gave the base's own margins:

.. code-block:: text

    FF: the least difference is -4.0 ps (func), so on this layout a flow hold margin of 4.0 ps would have kept every endpoint of the window at 0 or more at sign-off.
    func   SRAM inputs                12     -8.4      3.0     12.2       26.5           28.1

B3 took the recovered grade's fourth-attempt settings (run R27): the blockages over the channels' rail dead ends, which in this floorplan cover B2's clock buffer, and 1 ps of hold margin on estimated wires. The hold buffers fell from 809 to 631. B3 was not signed off, since B4 followed at once.

B4 kept B3's settings and set the setup margin to 25 ps, the base's 16 ps plus the 8.4 ps by which sign-off read setup below the router on B2. It passed at the release bars in every check, with ``--record``, which wrote the base's 17 rows of ``runs/signoff.csv``:

.. code-block:: text

    SIGNOFF PASS gemm_slice_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    drop/VDD 1.2661 % (at most 3), 8.86 mV at clkbuf_leaf_1__11402_ (110.565, 92.61)
    drop/VSS 1.447 % (at most 3), 10.1 mV at u_act_bank7.u_ram (213.1, 90.528)

B4 is the base. Its final DEF's sha256 is in ``signoff/spares_final_def.sha256``.

============ ====================== ============= ============== ============ =============== =================
Trial        Change                 Flow setup,   Hold buffers   Sign-off     Four groups     Drop VDD / VSS
                                    hold (ps)                    setup, hold  and spares, mW
============ ====================== ============= ============== ============ =============== =================
B1           islands, grade's       +28.1, +4.9   811            +31.5, +5.9  17.87           not reached
             settings, 18/4 ps
B2           spare clocks on clk    +26.5, +4.0   809            +28.1, +4.2  17.88           1.22% / 1.45%
B3           blockages, 1 ps on     +22.6, +3.7   631            not run      --              --
             estimated wires
B4           setup margin 25 ps     +29.4, +4.3   637            +38.0, +3.3  17.80           1.27% / 1.45%
============ ====================== ============= ============== ============ =============== =================

The flow's figures are the ECO stage's last lines (``eco: func_setup_worst_ps``, ``eco: func_hold_ff_ps``, ``eco: hold_buffers``), and sign-off's are its ``setup_slack_ns`` and ``hold_slack_ns``. The power groups come from ``scripts/power_breakdown.py`` on each run's power table.

Against revision 2
------------------

Revision 2's figures are from release run R25, the base's from B4. Both are signed off at the same clocks and bars.

========================== ================= =================
Figure                     Revision 2 (R25)  Base (R28, B4)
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
SLVT cells                 3,212 (7.3%)      1,437 (3.4%)
placed cells               43,953            42,697
drop on VDD                1.16%             1.27%
drop on VSS                1.43%             1.45%
========================== ================= =================

The SLVT shares were counted on the two final netlists with the cells check's rule. The base's registers draw 0.2 mW more than revision 2's, of which the 38 spare flip-flops' clock pins are part of the spares' 0.05 mW. The spares' own share is 0.05 mW, 0.3% of the four groups.

What is open
------------

Both drop targets of the base are missed. On ``VSS`` the worst point stays the SRAM's own pin in both signed-off trials (1.45%), as in the grade's fourth attempt, where the pin set 1.60% with the channels' top rows empty. On ``VDD`` the blockages moved the worst point from the channel's top rail (B2, 1.22%) to a clock leaf buffer beside island 16 in channel 3 (B4, 1.27%). A third attempt at the channel's middle rows was not made. The hold buffers by class against sign-off's need at the repair's margin are in the release run's record. Every own check of the project runs on the base in the release run.
