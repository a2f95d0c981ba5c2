R31: the base's drop traced on its own run
==========================================

The base missed release 1.2's drop on both rails in run R30: 1.27% against 1.16% on ``VDD`` and 1.45% against 1.43% on ``VSS``. Both worst points were traced on R30's own build of the base, whose final DEF matched its pinned checksum, and on that build's sign-off run folder. Sign-off printed:

.. code-block:: text

    drop/VDD 1.2661 % (at most 3), 8.86 mV at clkbuf_leaf_1__11402_ (110.565, 92.61)
    drop/VSS 1.447 % (at most 3), 10.1 mV at u_act_bank7.u_ram (213.1, 90.528)

The trace used ``make ir-hotspot`` with ``IR_RADIUS=5`` on each rail, against release 1.2's layout and run from the same build (``IR_REFERENCE``), and for ``VSS`` also on release 1.2's and the grade's runs alone, for the pin's path in each. The leaf's sinks and the strap positions were read from the base's final DEF, each cell's current from sign-off's power table at the workload (power over 0.7 V), and the read-data loads from each layout's hand-off SPEF (the sum of the 64 ``*D_NET`` totals driven by ``u_act_bank7.u_ram``). Nothing was built or signed off again. The hot spot report now also traces an SRAM pin's own path from its node on the SRAM's M4 rail.

The ``VDD`` point
-----------------

The point is the west end of the followpin (M1 and M2) at y 92.61 um in channel 3, between ``u_wgt_buf0`` and ``u_wgt_buf1``. The report names ``FILLER_338_2026`` at (110.538, 92.610), beside the leaf, at the same 8.86 mV:

.. code-block:: text

    grid path from FILLER_338_2026:
      M1+M2 horizontal at y 92.610, runs x 109.908 to 115.740, entered at 110.538
        M2-M3 via at (114.972, 92.610), 4.34 um away, 37.4 uA, taken
        stacked M3-M4 via 37.4 uA
        stacked M4-M5 via 37.4 uA
        terminals on the rail: FILLER_339_2021 8.85 mV at x 110.268, FILLER_338_2111 6.31 mV at x 115.128
        drop along the rail to the via 2.54 mV, 29% of the worst point's
        the reference at the via: FILLER_338_2102 5.54 mV at x 114.642
        the rail's 69 terminals draw 37.4 uA
        the same rail span in the reference: 82 terminals draw 6.5 uA
      M5 vertical at x 114.972, runs y 1.350 to 111.510, entered at 92.610
        M5-M6 via at (114.972, 88.377), 4.32 um away, 94.1 uA, taken

From there the path runs 8.25 um east on M6 to M7 at x 123.224, straight up to M8 at y 88.300, 5.35 um east on M8 to the M9 strap at x 128.339 and 2.86 um on M9 to the bump pad at y 91.2 um.

The rail has one via stack, on the M5 ``VDD`` strap at x 114.972, 0.77 um from the channel's east end. The strap one pitch to the west (x 109.572) lies 0.34 um outside the rows, so the rail's west 5.06 um is a dead end. The same holds for every followpin of channels 2 to 5 and every ``VSS`` followpin of channel 1: one stack per rail, 0.5 to 1.4 um from the east end, and a dead end of 4.4 to 5.4 um to the west. Only channel 1's ``VDD`` rails have a stack at each end.

Five clock cells on that rail draw 36.0 of its 37.4 uA:

========================= ======================= ======= ======= ======================================================
Cell                      Master                  x (um)  Current Drives
========================= ======================= ======= ======= ======================================================
``clkbuf_leaf_1__11402_`` ``BUFx4_ASAP7_75t_L``   110.565 9.7 uA  four arbiter registers (below)
``clockgate$_667``        ``ICGx1_ASAP7_75t_R``   111.186 3.8 uA  ``_11360_``, six ``u_act_gather`` registers
``clkbuf_0__11401_``      ``BUFx16f_ASAP7_75t_L`` 111.348 15.0 uA six ``u_group_arbiter.step_k`` registers
``clockgate$_642``        ``ICGx1_ASAP7_75t_R``   113.832 1.9 uA  ``_11335_``, the buffer below
``clkbuf_0__11335_``      ``BUFx16f_ASAP7_75t_L`` 113.886 5.6 uA  six ``u_wgt_ingress`` write address and data registers
========================= ======================= ======= ======= ======================================================

In release 1.2 the same span held arbiter registers (``step_k[3]``, ``step_k[1]``) and drew 6.5 uA. Within 5 um of the point the base draws 225.3 uA, 128.9 uA of it in 13 clock cells, against 161.9 uA and 64.2 uA in release 1.2 at a density of 41.5% against 41.3%.

The leaf ``clkbuf_leaf_1__11402_`` is one of two leaves under ``clockgate$_709`` (net ``_11402_``, root ``clkbuf_0__11402_``). It has four sinks, all ``SDFHx1_ASAP7_75t_R`` registers of the arbiter and none of them a spare: ``u_group_arbiter.step_last`` at (110.1, 86.7), ``step_k[7]`` at (110.3, 95.3) and ``step_k[6]`` at (110.8, 96.1) in the channel, and ``step_first`` at (94.8, 60.5), south of ``u_wgt_buf0``. The other leaf drives ``step_valid``.

Island 16 fills the rows from y 91.80 to 92.34 um across the channel, below the rail's own two rows, and takes no current from that rail. Its 23 cells draw 3.8 uA, nearly all in the clock pins of its two flip-flops, which ``clkbuf_leaf_166_clk`` at (113.7, 102.1) drives with the core reset synchronizer and ``u_wgt_ingress.wbuf_wr_en[0]``.

========================================= ============== ==============
Figure at the ``VDD`` point               Release 1.2    Base
========================================= ============== ==============
drop at the point                         5.95 mV        8.86 mV
drop at the rail's via stack              5.54 mV        6.31 mV
drop along the rail to the stack          0.41 mV        2.54 mV
current drawn from the rail's span        6.5 uA         37.4 uA
current within 5 um                       161.9 uA       225.3 uA
of which the clock tree                   64.2 uA        128.9 uA
========================================= ============== ==============

Of the 2.91 mV by which the base exceeds release 1.2 here, about 2.1 mV lies along the dead end and 0.8 mV at the stack. Trial B2 of run R28 had its worst ``VDD`` point at a clock buffer on the dead end of channel 2's top rail, and the blockages over the top two rows moved it to this middle row. The drop follows the tree's buffers to whichever dead end they land on, and blocking every dead end would take most of each channel's rows, so the cure is in the grid.

The ``VSS`` point
-----------------

The point is ``u_act_bank7.u_ram``'s own pin. The worst standard cell is a tap at the west end of channel 5's top rail, at 1.41%. The pin's path, from its node at the SRAM's centre:

.. code-block:: text

    grid path from the pin of u_act_bank7.u_ram, node on M4:
      M4 horizontal at y 90.528, runs x 206.580 to 217.380, entered at 213.100
        M4-M5 via at (211.980, 90.528), 1.12 um away, 35.9 uA, taken
      M5 vertical at x 211.980, runs y 1.080 to 111.264, entered at 90.528
        M5-M6 via at (211.980, 87.993), 2.54 um away, 399.3 uA, taken
      M6 horizontal at y 87.993, runs x 1.380 to 222.780, entered at 211.980
        M6-M7 via at (208.280, 87.993), 3.70 um away, 475.5 uA, taken
      M7 vertical at x 208.280, runs y 1.593 to 109.593, entered at 87.993
        M7-M8 via at (208.046, 94.300), 6.31 um away, 141.0 uA, taken
      M8 horizontal at y 94.300, runs x 2.846 to 219.314, entered at 208.046
        M8-M9 via at (195.593, 94.339), 12.34 um away, 439.3 uA, taken
        M8-M9 via at (214.339, 94.339), 6.29 um away, 27.3 uA, other
        largest segment current to the via 1769.0 uA
      M9 vertical at x 195.593, runs y 1.471 to 111.071, entered at 94.339
        to the bump pad x 184.28 to 195.88, y 71.20 to 88.80 at y 88.800, 5.54 um, largest segment current on the way 1605.0 uA

The ``VSS`` bumps stand in columns at x 185 and 195 um and no further east, while a ``VDD`` column stands at x 209 um over the SRAM. The M9 ``VSS`` strap over the SRAM (x 214.3 um) has no bump, and its via from M8 carries 27.3 uA, so the SRAM's current runs 12.3 um west on M8 to the M9 strap at x 195.6 um. The path is the same in release 1.2's run and the grade's, each with its own currents, and the pin reads the same drop per mA of the SRAM's own current in all three:

============================== ============== ============== ==============
``u_act_bank7.u_ram``          Release 1.2    Base           Grade
============================== ============== ============== ==============
power at the workload          3.284 mW       3.316 mW       3.671 mW
of which switching             0.127 mW       0.160 mW       0.178 mW
current                        4.69 mA        4.74 mA        5.24 mA
drop at the pin                10.04 mV       10.13 mV       11.21 mV
drop per mA                    2.140 mV       2.138 mV       2.137 mV
largest M8 current on the way  1.74 mA        1.77 mA        1.95 mA
============================== ============== ============== ==============

The base's pin lies 0.09 mV above release 1.2's because the SRAM's switching power, on the nets that it drives, is 0.032 mW higher: its 64 read-data nets carry 1.01 pF in the base's hand-off SPEF against 0.74 pF in release 1.2's. The grade's trace in run R27 reached the same pin at 11.21 mV with the channels' top rows empty. Three placements have left the pin's drop per mA where it was, and the base's standard cells read 1.41% at worst.

Outcome
-------

The base's layers are released, with revision 3's masks on them, so a further attempt at either drop is a new base. The two rows of ``signoff/pending`` say so with the cause above, in place of "a third attempt was not made". The specification's section on the base gives what a next base changes: an M5 strap of each net at the west end of every channel's rows, with release 1.2's M8, M9 and bumps kept, and each SRAM's read-data load held to release 1.2's. The integration notes give the cluster the base's share of the 3% on each rail: 1.27% (42%) on ``VDD`` and 1.45% (48%) on ``VSS``, leaving 1.73% and 1.55%.

Not run
-------

No layout with the added straps was built or analysed, so their gain is not measured. The sign-off tables give currents but no node voltages above M1, so the split of the pin's 10.13 mV among M4 to M9 is not known, and the router's own grid analysis was not run. Why the tree put two root buffers and two clock gates on the one rail, and why the base's east SRAMs drive more read-data load than release 1.2's (banks 4 to 7 rose by 0.020 to 0.039 mW, banks 0 to 3 fell), were not traced.
