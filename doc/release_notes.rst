Release notes
=============

Each release of the ``gemm_slice`` hard macro is given below, newest first, as the README described it at that release. A later correction stands in a note that names the release which added it.


Release 1.9
-----------

Release 1.9 mends the freeze latency in every configuration. Release 1.8's freeze request was taken from the drain's occupancy register, which itself follows the registered ``res_ready``, so the array held at the fourth edge after that ready was registered, against the three of the latency bound, and the latency check, which timed each hop but did not count them, passed it (review finding V42). The request now takes the rows that the drain will still hold after the next edge, so the ready reaches the array's clock gates through the request and its replicas in three stages. Every configuration was laid out again from that RTL, with its outline, pins, pin order, M8 and M9 grid and bump sites, and every view is new.

Figures are from run R42 (``runs/r42_release.rst``): ``make -k -j3 signoff`` at the release bars from a clean clone of commit d87ecef, with every own check on all six layouts. All six gave ``SIGNOFF PASS``, release 1.2 with 29 checks passed and the others with 30, and every final DEF equals its pinned checksum. An earlier release run, R40 at commit f1fd18f, signed off all six, but CI then failed the SRAM clock check on release 1.2's clock tree database, which release 1.2's own checks did not run (run R41); release 1.2 and revision 2 were laid out again for it.

- The freeze: the drain gives the rows that it keeps past the next edge (rows behind its head row, or the head row while the registered ready is low), and the request takes them in place of the occupancy. A freeze now ends one cycle earlier, so revision 2's and revision 3's ``FROZEN`` count one cycle less for each freeze, as the interface specification's revision 2 section and the patched testbench now give. Results are unchanged.
- The latency check counts each chain's register stages through the netlist and fails a freeze chain over 3 or a weight chain over 4. On release 1.8's layout of release 1.2 it fails with 4 freeze stages; on every layout of release 1.9 it gives 3 and 4.
- The design asserts the array's gates closed at the third edge after the registered ready when a group's tail is near and the drain keeps a row, and no freeze otherwise. The copy of the RTL with release 1.8's request fails ``ready_to_thawed_array`` in 6 of the 12 runs, and ``make mutant-tests`` requires it.
- The layouts (run R39): revision 2's removal and except lists come from the new netlists, its new counter registers hang on a leaf buffer of their own, since the nearest free leaves lay 40 to 60 um away and broke sign-off's clock slew limit, and its rerouting goal allows 20% over the 666 nets that the ECO touches. Revision 3's ECO names the new base's nets. The final ECO stage brings an SRAM clock back into the band of the clock checks, should routing take one out; on release 1.9's layouts of release 1.2, the grade, the base and the derivative it keeps the database as it is.
- The SRAM trim after the tree's repair, which the grade, the base and the derivative had through hooks of their own, is now a step of every configuration's tree stage (run R41). Release 1.2's repair had moved the ungated registers' mean 12.9 ps later after its taps were placed, which left three SRAMs leading by 60.1 to 63.0 ps on the tree database; they now lead by 44.8 to 57.1 ps. ``make own-checks`` runs the tree check on release 1.2 as the other configurations' own checks do. The grade's, the base's, revision 3's and the derivative's final DEFs are unchanged.
- The interface specification gives eleven rules that a cluster or a testbench had to guess and corrects three statements that some legal input made false (run R38): the releases held back in the 6 cycles after a group choice, the derivative's activation port after a row cut after an even beat (up to 4 cycles), and the spacing of two core resets (at least 2 cycles with ``rst_n`` high), among others. No RTL changed for them.

Closed in this release: V42.

Open:

- everything that release 1.8 left open, but the grade's ``VSS`` drop, which the new grade meets (1.59%);
- the base's drop (1.17% and 1.44%) and hold classes, the grade's hold classes and revision 3's spare reach (62.4 um), each row at its new figure;
- release 1.2's drop rose to 1.39% on ``VDD`` and 1.77% on ``VSS`` on its new layout, within the 3% but above release 1.8's 1.16% and 1.43%, and the cause was not traced; its SLVT share rose from 7.3% to 10.4%;
- release 1.2's hold surplus was not measured again on its new layout.

Release 1.8
-----------

Release 1.8 hands over a sixth configuration, the wide-bank derivative ``gemm_slice_wide``: release 1.2's slice with its activations in four ``fakeram_256x128`` banks in place of eight ``fakeram_256x64``, for a cluster that takes fewer and larger SRAM instances. It drops into release 1.2's place, with its ports, pin positions and order, outline, rows, M8 and M9 grid and bump sites, its clocks and ``ROWS`` 5. Its banks stand as mirrored pairs on the flanks, and its grid below M8 is its own. The five released configurations keep their RTL, constraints and final DEFs, and every final DEF, the derivative's too, now has a pinned checksum that its own checks compare.

Figures are from run R37 (``runs/r37_release.rst``): ``make -k -j6 signoff`` at the release bars from a clean clone of commit 1cb5d4c, with every own check on all six layouts. All six gave ``SIGNOFF PASS``, release 1.2 with 29 checks passed and the others with 30. Revision 2's sign-off run was killed for lack of memory with six side by side. It passed when run again alone in the same clone, and the base's own checks, which read its report, then passed too.

- The derivative: three units of its own (``act_ingress_wide``, ``act_gather_wide``, ``group_arbiter_wide``), its top and the ``sram_256x128`` wrapper with the project's model of the macro. Each row reads 128 bits in one of two phases into a fetch register, and the arbiter commits each group two cycles ahead of its first step (review findings D1 and D2). Its results are release 1.2's bit for bit, and the interface specification's section on it gives the figures that move at the ports (``L + 9``, ``D + 10``, ``W + 5``, 274 and 525 cycles).
- The derivative's layout (runs R34 to R37): +38.5 ps of setup at SS and +3.6 ps of hold at FF, 0.94% of drop on ``VDD`` and 0.99% on ``VSS`` against release 1.2's 1.16% and 1.43%, 70.18 mW at the workload against 81.48 mW, 45,173 placed cells with 3.2% SLVT, and 54.2% at the floorplan. Its standing targets are all met.
- The testbench takes the derivative's figures through the design description's defines, with release 1.2's values as the default, and adds the first reads of a group under a freeze at both phases, rows cut after an even and an odd beat, and a stricter check that the activation port stays ready outside a freeze. That check found the derivative's port held by an even beat while its write buffer was full (review row W7), which the RTL fixes. On the derivative all twelve runs pass, coverage is 100% of 871 lines and 295 branches, and the default draw catches 29 of 30.
- The reset runs sweep both pins falling together over every cycle of a ``RESULTS`` read and of a ``STATUS`` read with an ``IRQ_EN`` write (V38).
- V37: each own row of ``signoff/pending`` opens with its figure, and the targets check fails when the run's figure is worse than the row's or differs from it at the printed precision. The spare check does the same under ``--used`` for the farthest distance and the count beyond reach. This also closes V32, which release 1.7 gave as closed.
- V39: survivor 91 of the draw with ``--seed 3`` is proved to change no output but for the sums, which follow from equal mac cells by argument (``tests/formal/mac_array_equal``, in ``make mutant-tests``), with the freeze control in the proof in place of the design's assertion ``columns_agree``.
- V40: revision 2's, the grade's and revision 3's final DEFs have pinned checksums from R33's build, and ``make rev2-def-check``, ``grade-def-check`` and ``rev3-def-check`` compare them in the own checks. R37 built all three to them.
- V41: the verification notes correct the draws group's result on release 1.6's testbench and give each bench time its run, by notes added in this release.
- M20: the grade's placed cells keep the 42,500 lower bound, the SLVT and hold-class readers fail on a netlist or class table cut short, runs R04 and R27 stand as released with their corrections in notes at the end, and the testbench tasks added in release 1.7 open with bare labels.

Closed in this release: V37 to V41, M20, D1 and D2 and the lesser points of the derivative's plan (D3 to D6), and W1 to W7 of the reading of its specification.

Open:

- everything that release 1.7 left open, with the pending rows now opening with their figures;
- the derivative keeps release 1.2's ``ID`` and cell name (W4), its queues and arbiter lie in the middle of the core rather than the south-west (run R34), its repair margins are the base's with no timer correlation of its own, and ``lane_pop[43]`` survives its draw;
- the sums of survivor 91 rest on an argument, since a proof that compared them did not end in 30 minutes;
- the sweep of both resets does not catch the ungated ``csr_irq`` and ``res_valid`` faults, which other reset cases catch.


Release 1.7
-----------

Release 1.7 changes no layout, RTL or constraint, so every configuration's final DEF is that of release 1.6, and release 1.2's and the base's match their pinned checksums. It finishes the testbench before it is locked for later work, and checks each configuration's standing targets by script.

Figures are from run R33 (``runs/r33_release.rst``): ``make -k -j5 signoff`` at the release bars from a clean clone of commit 62ae044, with every own check on all five layouts. All five gave ``SIGNOFF PASS`` (release 1.2 with 29 checks passed, the others with 30), and every figure of the README's table is release 1.6's. The first attempt, at commit d354285, lost revision 3's sign-off run to a lack of memory and revision 2's and the base's own checks to a race on a content stamp, which commit 62ae044 fixed.

- The testbench: the survivors of four further mutant draws (``--seed 1`` to ``--seed 4``) that change an output are caught at the ports, on release 1.2's and revision 3's configurations (run R32), and the two that change none are argued, one of them proved. Line and branch coverage are 100% with no exclusion. The reset runs test each reset at its minimum length alone and together, in mid-traffic, from a random start, at every edge of a ``RESULTS`` crossing, and with every port accessed in the first cycle after it. All twelve runs take 14.4 to 18.6 s in sign-off's simulator.
- The targets check (``scripts/check_targets.py``, ``signoff/targets.toml``) reads each configuration's standing targets from its run, fails on a miss that ``signoff/pending`` does not list, on a figure that it cannot read and on a listed target that is met, and runs in each configuration's own checks. The project's own pending rows are keyed without a colon.
- The spare check fails on a register beyond reach unless its miss is listed, reads the don't-touch marks from the routed database, and writes its figures. Revision 3's reach of 61.2 um is listed as ``rev3_spare_reach``, with 209 registers beyond reach by unit.
- The base's drop on both rails is traced to its cause (run R31), and the specification gives what a next base changes in its grid and its islands. The integration notes give the base's own share of the 3% on each rail.
- The README is short, and the release sections that it held are this document.

Closed in this release: V32 to V36 and M19 of the design review, and the three survivors of the draw with ``--seed 2``.

Note added in release 1.8: V32 was not closed in release 1.7, because the targets check read only a listed miss's key, so a miss passed at any figure (review finding V37). Release 1.8 closes both.

Open:

- the base's drop on both rails, the base's and the grade's hold buffers by class, the grade's ``VSS`` drop and revision 3's spare reach, as listed in ``signoff/pending``;
- survivors 91 and 95 of the draw with ``--seed 3`` and ``lane_pop[43]`` of the default draw, which change no output;
- the spare flip-flops outside the scan chains, release 1.2's hold surplus and revision 2's 5 ps margin, as in release 1.6.


Release 1.6
-----------

Release 1.6 hands over two new configurations. ``gemm_slice_spares`` is revision 2's RTL laid out anew at 889 ps and 1,778 ps with 19 islands of spare cells (the specification's spare-cell base), under the recovered grade's settings, with release 1.2's outline, rows, pins, pin order, M8/M9 grid and bump sites, so that it drops into the cluster in release 1.2's place. ``gemm_slice_rev3`` is revision 3 (the interface specification's section on it: a write of 1 to ``STALLS`` bit 0 clears both counts, and ``ID`` reads ``0x53474D33``), made as a metal-only ECO on the base's routed layout from seven spares: no cell is added, removed, resized or moved, and only M1 to M5 change. The base's trials are run R28 and revision 3's bench and ECO trials run R29. The grade's fourth attempt at its recovery targets (run R27) met its power target, and its layout is trial B's. Release 1.4's and release 1.5's grades still build from commits b879e90 and 4ae20b8 to their pinned checksums (``make release-rebuild``, run R26).

Figures are from run R30 (``runs/r30_release.rst``): ``make -k -j5 signoff`` at the release bars from a clean clone of commit 0a622b3, with every own check on all five layouts. Each configuration is signed off by the project's definition: ``SIGNOFF PASS`` at the release bars and every own check passed. The targets that are missed stand in ``signoff/pending`` under project-own keys, which name no check of a configuration.

Note added in release 1.7: the project's own rows of ``signoff/pending`` are keyed without a colon from release 1.7 (``spares_ir_vdd``, ``spares_ir_vss``, ``spares_hold_buffer_classes``, ``grade_ir_vss`` and ``grade_hold_buffer_classes``), and the row ``rev3_spare_reach`` lists the spare reach after revision 3, which this section gives as open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Base (R30)
     - Revision 3 (R30)
     - Grade (R30)
   * - sign-off
     - ``SIGNOFF PASS``, every own check
     - ``SIGNOFF PASS`` with ``[frozen]`` against release 1.2, 30 passed
     - ``SIGNOFF PASS`` with ``[frozen]`` keeping ``base_layers``, 30 passed
     - ``SIGNOFF PASS`` with ``[frozen]``, 30 passed
   * - setup at SS, ``func`` and ``shift``
     - base at least +16 ps
     - +38.0, +4,711.6 ps
     - +38.0, +4,711.7 ps
     - +26.2, +4,692.7 ps
   * - hold at FF
     - at least 0
     - +3.3 ps
     - +3.3 ps
     - +1.0 ps
   * - clock tree, registers, logic, hold buffers
     - base at most 98% of revision 2's 18.50 mW (18.13); grade at most 20.47 mW
     - 17.80 mW with the spares' 0.05 mW (96.2%)
     - 17.80 mW
     - 20.38 mW
   * - SLVT share
     - base at most 10%
     - 3.4%
     - 3.4%
     - 6.4%
   * - hold buffers
     - base fewer than 1,556, each class within 10% of sign-off's need at 4 ps
     - 637; need 457, only the scan hops within 10% (missed)
     - 637
     - 895; no class within 10% (missed)
   * - IR drop ``VDD``, ``VSS``
     - base at most 1.16%, 1.43%
     - 1.27%, 1.45% (missed)
     - 1.27%, 1.45%
     - 1.29%, 1.60% (``VSS`` missed)
   * - spares
     - as planned, reach passing, at most 3% of cell area
     - 437 in 19 islands, 0.71%, farthest register 33.8 um of 35
     - 7 used, 430 free
     - --
   * - revision 3's cells and layers
     - nothing added, removed or moved; M8 and M9 held, M6 and up if routing allows
     - --
     - 0, 0, 0 and 0 resized; M6 to M9 held, M1 to M5 changed; 24 nets rerouted
     - --
   * - revision 3's tests
     - pass on revision 3, fail on revision 2
     - --
     - met (``make rev3-tests-on-rev2``)
     - --
   * - latency, scan, SRAM clocks, array utilization, pins, outline, grid
     - as in release 1.5
     - met; 16 chains of 625 to 626; 94.9%; equal
     - met; equal to the base
     - met; equal

Release 1.2 and revision 2 were rebuilt by the same run and passed with R25's figures, release 1.2 to its pinned checksum.

Closed in this release:

- the spare-cell base and revision 3, as above;
- V27 to V29: the grade's blockages over the rails' dead ends, its port buffers by setting and its tree-stage hold correlation, with the power target met (R27);
- V30: ``make release-rebuild`` builds a named release commit's configuration from a clean clone and compares its final DEF with the pinned checksum (R26);
- V31: the old records corrected by added notes, each figure with its run (R26);
- M17 and M18 in ``doc/design_review.rst``.

Open:

- the base's drop is 1.27% on ``VDD`` and 1.45% on ``VSS`` against release 1.2's 1.16% and 1.43%, after two signed-off trials (R28); the ``VSS`` figure is the SRAM's own pin;
- the base carries 637 hold buffers against revision 2's 1,556, but only the scan hops lie within 10% of sign-off's need at the repair's margin (stream inputs 526 against 359);
- the grade's ``VSS`` drop is 1.60% at the SRAM pin against 1.59%, and its hold buffers lie beyond 10% of sign-off's need in every class (R27);
- revision 3 spends the ``OR4x1``, ``NOR3x1``, ``AND4x1`` and ``NAND3x1`` of islands 15 and 16, so a later fix near the STALLS counts reaches the next islands, up to 61.2 um away (run R30);
- the spare flip-flops lie outside the scan chains, so a fix that uses one adds a register that scan does not reach;
- the three seed-2 mutant survivors stay listed while the bench is locked; release 1.2's hold surplus (518 of 1,607 buffers needed, R26) and revision 2's 5 ps margin stay as released;
- the items still open from release 1.5 and earlier below.

Release 1.5
-----------

Release 1.5 hands over the 1,250 MHz grade laid out again for power, at the same 800 ps, with release 1.2's RTL, bench, outline, pins, pin order and M8/M9 grid. Release 1.4's grade built every stage against the router's sign-off aim, which read a median 74 ps less setup and 7.6 ps less hold than sign-off (run R23), so its repairs bought slack, SLVT cells and hold buffers that sign-off did not need. The recovered grade times as sign-off does, with margins taken from that correlation, keeps synthesis's thresholds, gives slack beyond its target to power, and moves each SRAM's clock pin buffer off the dead end of its channel's top rail. The plan stands in the specification's section on the power recovery, written before the first trial (run R24). Revision 2 is made again with its repairs on timing as sign-off reads it (run R22). Release 1.4's grade still builds from commit b879e90, and its final DEF's checksum is in ``signoff/release_1_4_grade_final_def.sha256``.

Figures are from run R25 (``runs/r25_release.rst``): ``make -k -j3 signoff`` at the release bars from a clean clone of commit 16368bf, 47.7 minutes, with every own check on all three layouts. Release 1.4's grade (R19, as run R20 rebuilt it) stands beside them. Each configuration is signed off by the project's definition: ``SIGNOFF PASS`` at the release bars and every own check passed. Three of the recovery's targets are missed and stand in ``signoff/pending``, which was written after R25 and names no check of a configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2 (R25)
     - Revision 2 (R22)
     - Grade, release 1.4 (R19)
     - Grade, recovered (R25)
   * - sign-off
     - ``SIGNOFF PASS``, every own check
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS`` with ``[frozen]``, 30 passed
     - ``SIGNOFF PASS`` with ``[frozen]``
     - ``SIGNOFF PASS`` with ``[frozen]``, 30 passed
   * - setup at SS, ``func`` and ``shift``
     - grade at least +16 ps
     - +91.1, +4,491.0 ps
     - +5.3, +4,486.2 ps
     - +76.4, +4,229.2 ps
     - +36.7, +4,698.3 ps
   * - hold at FF, both modes
     - at least 0
     - +10.0 ps
     - +10.0 ps
     - +7.7 ps
     - +4.2 ps
   * - clock tree, registers, logic, hold buffers
     - at most 20.47 mW
     - 18.42 mW
     - 18.50 mW
     - 21.37 mW
     - 20.49 mW, missed by 0.02
   * - power at the workload
     - grade below 91.37 mW
     - 81.48 mW
     - 81.56 mW
     - 91.37 mW
     - 90.53 mW
   * - SLVT share
     - at most 10%
     - 7.3%
     - 7.3%
     - 15.4%
     - 6.4%
   * - hold buffers
     - fewer than 1,446, each class within 10% of its need
     - 1,607
     - 1,556
     - 1,446
     - 713; need 432, no class within 10%
   * - IR drop ``VDD``, ``VSS``
     - at most 1.53%, 1.59%
     - 1.16%, 1.43%
     - 1.16%, 1.43%
     - 1.53%, 1.87%
     - 1.52%, 1.67% (VSS missed)
   * - SRAM clocks at FF, spread at SS
     - in band, SS spread at most 40 ps
     - in band
     - in band
     - in band, 38.4 ps
     - in band, 18.6 ps tree and 16.0 ps extracted
   * - latency bounds, scan
     - 3 and 4 cycles; 16 chains within 5%
     - met; 623 to 624
     - met; 623 to 628
     - met; 623 to 624
     - met at SS and FF; 623 to 624, each shifted
   * - placed cells
     - grade at most 45,227
     - 43,714
     - 43,953
     - 45,227
     - 43,492
   * - array utilization, workload
     - at least 90%
     - 94.9%
     - 94.9%
     - 94.9%
     - 94.9%
   * - pins, outline, power grid
     - equal to release 1.2's
     - --
     - equal
     - equal
     - equal (``[frozen]``, ``make grade-pins-check``)

Note added at release 1.6: the revision 2 column holds run R22's figures, and its heading named R25 at the release.

Closed in this release:

- V22: the grade's repairs aim at sign-off's own figures, with margins from the measured correlation, and hold buffers and SLVT cells are given by class (R23 to R25);
- V23: revision 2's ECO repairs on timing as sign-off reads it, with no hold buffer and 21 resized cells against 35 and 117 (R22);
- V24: the SRAM taps trimmed in both directions, checked on the tree and on the extracted layout, with the spread at SS bounded at 40 ps;
- V25: release 1.2's checksum traced to its release commit (R21);
- V26: the VSS hot spot's cause found (an SRAM clock pin buffer at the dead end of a channel's top rail) and the buffer moved;
- M9 to M16 in ``doc/design_review.rst``.

Open:

- the grade's four core groups draw 20.49 mW against the 20.47 mW target, after three settings (R24), and the routed repair's recovery round is taken back where it leaves one end under the margin;
- the grade's ``VSS`` drop is 1.67% against 1.59%: two logic cells took the pin buffer's place at the dead end of the channel's rail, and ``u_act_bank7.u_ram``'s own supply pin sets 1.60% with any placement in the frozen grid, so a cluster keeps 1.33% of the 3%; the blockage over the dead ends that the hot spot report derived is not tried yet;
- the grade's hold buffers number 713, half of release 1.4's, but each class lies beyond 10% of sign-off's need (stream inputs 599 against 363), and release 1.2 carries 1,607 where sign-off needs 518 (V22);
- revision 2's new paths keep only the repair's 5 ps of setup margin at 889 ps, so its SS model's ``clk`` minimum period is 885.0 ps (integration notes);
- the three seed-2 mutant survivors stay listed while the bench is locked; release 1.2's worst SRAM at 59.9 ps stays as released; power-aware repair at the workload's activity is not used, since the workload runs only in sign-off's bench;
- the items still open from release 1.4 and release 1.2 below.

Revision 2 after release 1.4
----------------------------

Revision 2's ECO now chooses whether to repair, and repairs, on timing as sign-off reads it, without the flow's sign-off aim (review finding V23). Its layout was made again in run R22 (``runs/r22_rev2_aim.rst``) from release 1.2's final database, which the rebuilt release stages gave byte for byte, and ``make rev2-signoff`` passed at the release bars with every own check. The figures below are from R22. Release 1.2 and the 1,250 MHz grade are unchanged from R20.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Revision 2 (R20)
     - Revision 2 (R22)
   * - sign-off
     - ``SIGNOFF PASS``, every own check
     - ``SIGNOFF PASS`` with ``[frozen]``, 30 passed
     - ``SIGNOFF PASS`` with ``[frozen]``, 30 passed
   * - setup slack at SS, ``func`` and ``shift``
     - at least 0
     - +91.1 ps, +4,485.9 ps
     - +5.3 ps (the new counters), +4,486.2 ps
   * - hold slack at FF, both modes
     - at least 0
     - +10.0 ps
     - +10.0 ps
   * - hold buffers and resized cells of the ECO's repairs
     - --
     - 35, 117
     - 0, 21
   * - nets rerouted
     - at most the goal (815, then 775)
     - 772
     - 728
   * - placed cells, cell area
     - about 50,000 within 15%
     - 43,988; 7,384 um2
     - 43,953; 7,380 um2
   * - SLVT share
     - 32%
     - 7.4%
     - 7.3%
   * - power at the workload
     - by group
     - 81.56 mW
     - 81.56 mW

The new counters and the new read decode now keep the repair's own margin rather than the aim's, so revision 2's SS model has a minimum period of 885.0 ps against release 1.2's 798.6 ps, and a ``csr_araddr`` setup requirement 250.4 ps above release 1.2's. Both meet the 889 ps clock and the AXI4-Lite budget, and the integration notes give the changes. This closes the first open item of release 1.4.

Release 1.4
-----------

Release 1.4 adds the 1,250 MHz speed grade ``gemm_slice_1250``: release 1.2's RTL and bench closed at 800 ps on a layout of its own, with release 1.2's outline, rows, pins, pin order, M8 and M9 grid and bump sites, so that it drops into the cluster's floorplan in place of the 1,125 MHz part. Its settings stand in ``flow/1250``, its views build under ``build/1250/views``, and the specification and integration notes each have a section on it. Release 1.4 also reworks revision 2's ECO at the causes of findings V17 to V21 (run R16). Figures are from run R20 (``runs/r20_release.rst``): ``make -k -j3 signoff`` at the release bars from a clean clone of commit 27e6c62, 46.9 minutes, with every own check on all three layouts. Each configuration is signed off by the project's definition: ``SIGNOFF PASS`` at the release bars and every own check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2 (R20)
     - Revision 2 (R20)
     - 1,250 MHz grade (R20)
   * - sign-off
     - ``SIGNOFF PASS``, every own check
     - ``SIGNOFF PASS``, 29 passed, every own check
     - ``SIGNOFF PASS`` with ``[frozen]``, 30 passed, every own check
     - ``SIGNOFF PASS`` with ``[frozen]``, 30 passed, every own check
   * - release 1.2's final DEF
     - its released checksum
     - equal
     - start of the ECO, equal
     - frozen start, equal
   * - setup slack at SS, ``func`` and ``shift``
     - at least 0 (889 or 800 ps)
     - +91.1 ps, +4,491.0 ps
     - +91.1 ps, +4,485.9 ps
     - +76.4 ps, +4,229.2 ps at 800 ps
   * - hold slack at FF, both modes
     - at least 0
     - +10.0 ps
     - +10.0 ps
     - +7.7 ps
   * - latency bounds, SS and FF
     - freeze 3 cycles, weight 4 cycles
     - met
     - met
     - met at 800 ps
   * - scan
     - 16 chains within 5%, each shifted
     - 623 to 624
     - 623 to 628
     - 623 to 624
   * - placed cells, hold buffers
     - about 50,000 within 15%; grade at most 2,400 hold buffers
     - 43,714; 1,607
     - 43,988; 1,591
     - 45,227; 1,446
   * - IR drop ``VDD``, ``VSS``; SLVT share
     - 3%; 32%
     - 1.16%, 1.43%; 7.3%
     - 1.16%, 1.43%; 7.4%
     - 1.53%, 1.87%; 15.4%
   * - array utilization, workload
     - at least 90%
     - 94.9%
     - 94.9%
     - 94.9% at 800 ps
   * - power at the workload
     - by group
     - 81.48 mW
     - 81.56 mW
     - 91.37 mW: +8.98 from the clock and the SRAMs' supply, +0.90 from the grade's own cells (integration notes)
   * - pins, outline, power grid
     - equal to release 1.2's
     - --
     - equal
     - equal (``[frozen]``, ``make grade-pins-check``)

Closed in this release:

- the 1,250 MHz grade, planned before its first layout run from release 1.2's layout timed at 800 ps (R17) and its classes of paths, closed in two layout runs (R18, R19), with findings G1 to G3 on its plan fixed (the cluster's IR drop share, the floorplan check in a frozen outline, the gated launch registers against the SRAM lead);
- findings V17 to V21 and M1 to M8 on revision 2's ECO: the scan enable tree and the placement pull, start cells fixed before every repair, removals derived from the netlists, a bound on rerouted nets, the start DEF's checksum, model changes read at equal index points, sign-off's slack at the new endpoints, and the ECO repeated with equal DEFs (R16).

Open:

- the flow's sign-off aim makes the ECO's repairs work against about 170 ps of setup and 43 ps of hold that sign-off does not count on the new paths, which cost extra buffers and sizing; turning it off for the ECO is a change to the router's hooks and was not made (run R16);
- the timing models of revision 2 move on the AXI4-Lite interface, ``scan_out[5]``, ``scan_out[6]`` and the minimum pulse width of ``clk``, and a cluster must time those again (integration notes, revision 2);
- the second mutant draw (``--seed 2``) left three survivors in released logic, which revision 2 does not change and which no test catches yet: ``head_valid[49]`` stuck at 1 in the term of the arbiter's row-complete flag, the free condition of slot 20 stuck at 0 in ``slot_table``, and ``take`` stuck at 1 in the activation stream's restart term;
- the grade's drop on ``VSS`` (1.87%) is above the plan's estimate (1.59%), because its worst point moved to a cell in the top row of an SRAM channel; it leaves a cluster 1.13% of the 3%, against 1.57% for release 1.2;
- the grade's worst setup path is a stream input through four hold buffers on the port path (+76.4 ps), the class of stream-input hold buffers that release 1.2 already lists;
- the items still open from release 1.2 below, and the known weaknesses of the bench and the checks in ``doc/verification.rst``.

Release 1.3
-----------

Release 1.3 hands two layouts to chip integration, release 1.2's unchanged and revision 2's, which adds the ``STALLS`` register (``FROZEN`` and ``STARVED`` cycle counts at ``0x018``) and reads ``ID`` as ``0x53474D32``. Revision 2 is a functional ECO on release 1.2's routed database (``eco/``, the design specification's revision 2 section), and its views build under ``build/rev2/views``. The integration notes say what differs between the revisions. Figures are from run R15 (``runs/r15_release.rst``), ``make signoff`` at the release bars from a clean clone of commit 473fbb9, with the project's own checks on both layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2 (R15)
     - Revision 2 (R15)
   * - sign-off
     - ``SIGNOFF PASS``, every own check
     - ``SIGNOFF PASS``, record 19 of 19, every own check
     - ``SIGNOFF PASS`` with ``[frozen]``, record 19 of 19, every own check
   * - start cells moved
     - 0
     - --
     - 0 (sign-off's ``cells_moved``)
   * - cells added
     - at most 1,000
     - --
     - 469: 355 from the patch, 114 by repair; 130 removed, 0 resized
   * - nets rerouted
     - printed
     - --
     - 975
   * - setup slack at SS, ``func`` and ``shift``
     - at least 0
     - +91.1 ps, +4,491.0 ps
     - +91.1 ps, +4,470.7 ps
   * - hold slack at FF, both modes
     - at least 0
     - +10.0 ps
     - +8.3 ps
   * - scan chains
     - 16 within 5%
     - 623 to 624
     - 623 to 628, each shifted in simulation
   * - IR drop VDD, VSS
     - 3%
     - 1.16%, 1.43%
     - 1.16%, 1.43%
   * - SLVT share
     - 32%
     - 7.3%
     - 7.4%
   * - power at the workload
     - release 1.2's plus the new registers' share
     - 81.48 mW
     - 81.82 mW: registers +0.11, logic +0.20, clock tree +0.02 mW
   * - array utilization, workload
     - at least 90%
     - 94.9%
     - 96.3%

Closed in this release:

- revision 2 is specified in the interface specification before its patches, with the cycle figures that the counts depend on, and its bench checks each count against a value that the specification gives (review findings E1 to E6, ``make rev2-bench``);
- the ECO is a chain of scripted steps on release 1.2's final database, each saving its database: synthesis, patch, placement, clocks, scan, repair, routing and a repair on the routed layout (``make rev2-final``);
- findings V11 to V16 on release 1.2: the SRAM clock plan's derivation and a per-SRAM band in ``make clock-check``, the hold correlation on ends that either timer reads low, a target for the derate figures, ``make spef-check`` after every sign-off run, the README picture and three file openings (run R14).

Open:

- the flow's timer reads the new counter paths about 100 ps worse than sign-off does (-9.6 ps against a worst slack of +91.1 ps elsewhere), which was not explained path by path (R15);
- three start cells were nudged by half a site by the repair although held, and the ECO steps put them back; the cause in the repair was not found;
- the items still open from release 1.2 below, and the known weaknesses of the bench and the checks in ``doc/verification.rst``.

Release 1.4 closes the first two (findings V21 and V18 in ``doc/design_review.rst``).

Release 1.2
-----------

Release 1.2 hands the layout of run R13 to chip integration. The integration notes (``doc/integration.rst``) say how to place, route, time, power and test the slice, which margins and derates the cluster must apply to the timing models, and list the view files and the target that builds each.

Closed in this release:

- the timing models agree with sign-off's own timing as well as with the timer that writes them: the hand-off SPEF comes from an extraction equal to sign-off's at every corner (``make spef-check``, run R14), and ``make views-check`` compares both ways, printing its largest difference per class and corner (runs R12 and R13);
- the integration notes give the derate that a cluster applies to each arc class of the models, and the margins measured on this layout;
- the SRAMs are clocked at a planned 50 ps ahead of the ungated registers at FF, within 20 ps of each other, and ``make clock-check`` holds them to it;
- hold buffers fell from 4,723 to 1,607, classed by ``make hold-classes`` before and after, with cell area, placed cells and power lower than release 1.1's (R13);
- the flow's hold margin rests on a measured flow-to-sign-off correlation (``make hold-correlation``);
- the SRAM pins' slack is timed on the released layout (``make sram-slack``), power is given by group of cells (``make power-breakdown``), and the mutant experiments repeat from committed patches (``make mutant-tests``).

Open:

- 326 hold-repaired ends, with about 900 of the 1,607 hold buffers, are stream inputs, whose hold requirement carries the on-chip variation of both clock paths; two attempts to clock their registers earlier gained nothing at the clock tree stage (R13);
- one mutant of the sign-off command's draw survives (``lane_pop[43]`` in the arbiter's row-complete term), because its one wrong cycle reaches no output and the testbench may not look inside the design;
- the SRAM clock plan's 50 ps lead leaves hold buffers at the SRAM inputs once the OCV of each SRAM's own tap branch is counted, and the flow's own timing still needs 71 of that class's 233 buffers. A 70 ps lead is listed for a later release, since release 1.2's layout keeps its taps (the specification's SRAM clock plan, run R14);
- the known weaknesses of the bench and the checks are listed in ``doc/verification.rst``.

Targets
~~~~~~~

Figures are from run R13 (``runs/r13_release.rst``): ``make signoff`` at the release bars from a clean clone, on commit a1a4943, with the project's own checks on the same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 889 ps
     - setup slack +91.1 ps, worst of both modes
     - R13
   * - hold at FF and SS, 8 ps uncertainty
     - 0 ps
     - hold slack +10.0 ps
     - R13
   * - control clock, divided and synchronous
     - 1778 ps
     - met in the same timing runs
     - R13
   * - scan shift mode, resets timed on the scan clock
     - 10 ns
     - setup +4,491 ps, hold +10.0 ps
     - R13
   * - scan chains
     - 16, within 5%
     - 16 chains of 623 to 624 flip-flops, each shifted in simulation
     - R13
   * - stream and AXI4-Lite port budgets
     - 355 ps, 980 ps
     - sdc and slack checks pass
     - R13
   * - outline
     - 2:1, long edge south, at most 25,475 um2
     - 225.720 x 112.860 um, 25,475 um2
     - R13
   * - starting utilization
     - 53%
     - 52.8%
     - R13
   * - signal layers
     - M1 to M7
     - M2 to M7, M8 and M9 power only
     - R13
   * - static IR drop per rail
     - 3%
     - VDD 1.16%, VSS 1.43%
     - R13
   * - SLVT share
     - at most 32%
     - 7.3%
     - R13
   * - array utilization on the workload
     - at least 90%
     - 94.9% at 5 rows
     - R13
   * - placed cells
     - about 50,000
     - 43,714
     - R13
   * - freeze bound, registered ready to frozen array
     - 3 cycles
     - every hop met at SS and FF
     - R13
   * - weight bound, read address to every multiplier
     - 4 cycles
     - every hop met at SS and FF
     - R13
   * - hold buffers
     - at most 2,400
     - 1,607
     - R13
   * - cell area
     - below release 1.1's 7,585 um2
     - 7,351 um2
     - R13
   * - power at the workload
     - below release 1.1's 81.6 mW
     - 81.5 mW, 63.1 mW of it in the SRAMs
     - R13
   * - SRAM clock spread at FF
     - 20 ps, each SRAM 40 to 60 ps ahead
     - 14.1 ps, 52.0 ps ahead of the ungated registers on average, each 42.7 to 56.8 ps ahead
     - R13, R14
   * - timing models against flat timing
     - 2 ps or 2%
     - 4,340 figures a corner within 1.3 ps in the writer's timer, and 4,336 at most 1.0 ps optimistic against sign-off's timing
     - R13
   * - DRC, LVS, routing
     - clean
     - clean
     - R13

Figures through an SRAM pin rest on the SRAM's typical-only timing view, whose delays, setup and hold times carry a 10% margin, and are estimates.

Release 1.1
-----------

Release 1.1 handed the layout of run R11 to chip integration. It passed ``make signoff`` at the release bars with every own check of the project, but its timing models were later found up to 13.0 ps optimistic against sign-off's own timing (run R12), a check that R11 did not make, so release 1.1 was not signed off by the project's definition. The integration notes (``doc/integration.rst``) say how to place, route, time, power and test the slice, which margins the cluster must keep, and list the view files and the target that builds each.

Closed in this release:

- the timing models agree with flat timing: the view check found the misses of release 1.0 in its own table lookups and in a second timer, and now times the layout and each model in the timer that writes them, at ideal inputs and behind the port driver (run R10);
- each model is written from the functional mode alone, under its own corner's nominal voltage and temperature, where release 1.0's carried the typical corner's;
- the SRAM's setup and hold times carry the same 10% margin as its delays;
- the arbiter's registered row-complete flag is held to its invariant in the control unit test, which fails on a hand-made copy of the surviving mutant;
- every document parses without a warning (``make docs-check``), and the figures of release 1.0 that no run supported are corrected in R09's record.

Open:

- release 1.1's timing models match flat timing in the timer that writes them, but not sign-off's own timing, against which they are up to 13.0 ps optimistic on hold requirements and early clock-to-output arcs at SS, because they were written from the router's extraction. The views of release 1.2 are written from an extraction equal to sign-off's, and ``make views-check`` also compares them with sign-off's timing (run R12);
- one mutant of the sign-off command's draw survives (``lane_pop[43]`` in the arbiter's row-complete term), because its one wrong cycle reaches no output and the testbench may not look inside the design;
- the SRAMs' clock pins spread over 76 ps, because the search for their taps took clock gates as sinks; the SRAMs clocked about level with the registers that drive them needed hold buffers at their inputs for the SRAM's 55 ps hold time (R13);
- the known weaknesses of the bench and the checks are listed in ``doc/verification.rst``.
