R29: revision 3, its bench and its metal-only ECO
=================================================

Revision 3 (the interface specification's section on it) clears both STALLS counts on a write of 1 to bit 0 and reads ``ID`` as ``0x53474D33``. Its RTL, bench and unit-test patches stand under ``eco/rev3_*.patch`` on top of revision 2's, and its layout is a metal-only ECO on the spare-cell base of run R28.

Bench
-----

``make rev3-bench`` (5 minutes 14 seconds) ran lock, design, bench, coverage and mutants under revision 3's configuration, and all passed: 16 of 16 bench runs, 811 of 813 lines and 285 of 288 branches, and 29 of 30 and 20 of 20 mutants caught. The survivor is the existing ``lane_pop[43]`` stuck-at-0 of the arbiter. ``make rev3-tests-on-rev2`` (55 seconds) ran revision 3's ``csr`` run on revision 2's RTL, where each new test failed by its own message: the ID check read ``0x53474d32``, the saturated clear ``FROZEN 65535 STARVED 842, expected 0 and 0``, and the exact count after the last clear ``STARVED 1157, expected 269``. The tests that a write must not clear pass on revision 2 by design, so they were shown to fail on copies of revision 3 with one term of the clear's decode removed, and a copy whose clear also reaches ``RESULTS`` failed ``RESULTS after 10 tokens: 21, expected 31``. ``make rev3-synth`` and ``make rev3-equiv-synth`` gave the netlist that sign-off's equivalence checks compare with, proved equal to the RTL.

The ECO
-------

Each trial ran the ECO stage (``make rev3-final``), 14 to 21 seconds of routing, and ``make rev3-masks`` against the base's final DEF. E1 to E3 ran on trial B2 of the base and E4 and E5 on B4, the base as released.

The counts share their run net (neither domain in reset) with ``RESULTS``, so the stage moves the 37 pins of that net's buffer tree that feed only the stall counts onto a run net and a reset net of their own:

.. code-block:: text

    rev3: 37 pins of the counts' run net feed only the stall counts, 35 feed other registers

E1 took each spare from the island nearest its input pins, and routed the touched nets with M6 and M7 open to them at an adjustment of 0.99. The changed ends kept +67.0 ps of setup at SS and +43.5 ps of hold at FF in the stage's own reading, but M6 changed on 6 nets and M7 on 5.

E2 routed the touched nets on M2 to M5 only. M6 and M7 then changed only on two start nets that had reached them before, but the worst end missed, because the decode crossed between the two SRAM channels twice. A timing report of E2's database on its own extraction:

.. code-block:: text

         1   12.56  171.50  146.34  574.46 v spare_i15_nor3x1_1/Y (NOR3x1_ASAP7_75t_R)
         2   13.24  240.22  185.39  759.85 ^ spare_i16_nand3x1_1/Y (NAND3x1_ASAP7_75t_R)
        31   20.17  160.80  155.05  914.90 ^ spare_i15_and2x2_1/Y (AND2x2_ASAP7_75t_R)
                                   1007.00   data arrival time
                                    -10.35   slack (VIOLATED)

E3 kept the wires of start nets that reach M6 (the router then adds only the new branches) and put the word's terms in island 16, beside the write address registers at x 111 um, and the rest in island 15 beside the counts at x 67 um, so the decode crosses once. The worst end read +65.0 ps. One net, the read data gate's output to ``csr_rdata[0]``, still lost a 0.1 um M6 jog, since the spare OR stood between the gate and the register.

E4 repeated E3 on the base as released, and E5 moved the ID's OR to an input of the read data gate, so that the gate's output net is not touched. E5 is revision 3:

.. code-block:: text

    rev3: 7 spares in use: spare_i16_and4x1_1, spare_i16_nor3x1_1, spare_i16_nand3x1_1, spare_i15_or4x1_1, spare_i15_and2x2_1, spare_i15_nand2x1_1, spare_i15_or2x2_1
    rev3: 0 routing violations, 24 nets routed again, 21 s
    changed_masks: changed M1 V1 M2 V2 M3 V3 M4 V4 M5; held V5 M6 V6 M7 V7 M8 V8 M9
    rerouted_nets: 17 start nets rerouted, 17 of them touched by the ECO; 7 new nets and 0 removed; 24 in all

===== ============================== ==================== ============ =============================
Trial Change                         Worst end, setup /   Nets routed  Masks changed
                                     hold (stage)
===== ============================== ==================== ============ =============================
E1    nearest islands, M6 and M7 at  +67.0 / +43.5 ps     25           M1 to M7
      0.99
E2    M2 to M5 only                  -10.3 / +43.1 ps     25           M1 to M7 (2 nets on M6)
E3    start nets keep M6 wires,      +65.0 / +43.2 ps     25           M1 to M6 (1 net on M6)
      islands by register place
E4    E3 on base B4                  +60.4 / +43.2 ps     24           M1 to M6 (1 net on M6)
E5    ID term at the gate's input    +60.4 / +33.1 ps     24           M1 to M5
===== ============================== ==================== ============ =============================

The stage now stops on a changed end that misses, since it cannot repair. It was added after E2. A scratch copy of the stage that took three of the gates from island 0, in the far corner, stopped on it:

.. code-block:: text

    rev3: 31 changed ends miss, first u_csr_axil.frozen_count\[0\]$_DFF_P_/D ss_func -57.0; choose other spares or add a spare buffer

The 24 routed nets are the goal's base: 7 new nets and 17 start nets that gained or lost a pin (``make rev3-rerouted`` lists each with its cause). The router moved no other net, and ``nets_rerouted`` may reach 28, with 15% on top as for revision 2.

The spares left free keep every register within reach except near the two islands used: ``check_spares`` on E5 read the farthest register 61.8 um from a free ``OR4x1`` (61.2 um from ``u_csr_axil.write_strobe`` on E5 in release run R30), since islands 15 and 16 have lost theirs.

Sign-off
--------

Sign-off ran on E5 at the release bars with ``--record``, which wrote revision 3's 17 rows of ``runs/signoff.csv``, and passed every check, the frozen check with ``base_layers`` and M6 to M9 held among them:

.. code-block:: text

    PASS  frozen       9 of 9 items passed, 165 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS gemm_slice_rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures give ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0 and ``nets_rerouted`` 24. ``make rev3-ends`` set sign-off's slack at the 33 changed ends beside the stage's:

.. code-block:: text

    rev3_ends: ss_func max: 33 ends, worst 71.9 ps at sign-off (u_csr_axil.starved_count[14]$_DFF_P_/D), 60.4 ps in the ECO's reading; the readings differ by at most 43.5 ps
    rev3_ends: ff_func min: 33 ends, worst 33.2 ps at sign-off (u_csr_axil.csr_rdata[0]$_DFFE_PP_/D), 33.1 ps in the ECO's reading; the readings differ by at most 3.4 ps

The stage reads setup on the router's own extraction, which reads more capacitance than sign-off's, so it is pessimistic on these ends by up to 43.5 ps. The design's worst paths are the base's, +38.0 ps of setup at SS and +3.3 ps of hold at FF, and power rose by 0.001 mW to 80.875 mW. The drop moved by 0.004% on ``VDD``.
