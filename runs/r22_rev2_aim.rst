R22: revision 2's ECO repaired on timing as sign-off reads it
=============================================================

Revision 2 was made again from release 1.2's final database after finding V23. Its repairs, and the routed step's choice of whether to repair, now time the layout without the flow's sign-off aim, through the router hook ``eco_timing``, which only the ECO's scripts call. R16 had measured that the router's timer on sign-off's parasitics without the aim agrees with sign-off within 0.1 ps at the median and 10.2 ps at worst on the new and changed endpoints. The routed step counts a miss at the repair's own margins (5 ps of setup, 2 ps of hold), which cover the timer's worst optimism there (0.2 ps of setup, 0.1 ps of hold in R16).

The hook file is an input of every release stage, so this build ran release 1.2 from synthesis to its final DEF again at ``NUM_THREADS=8``. The DEF matched the released checksum:

.. code-block:: text

    sha256sum --check --strict signoff/release_1_2_final_def.sha256
    build/final/gemm_slice.def: OK

The ECO, its views, a sign-off run with ``--record`` and the release run (``make rev2-signoff NUM_THREADS=8 CHECK_THREADS=4``, at the release bars) followed on the same build.

The ECO
-------

The patch, placement, clock and scan steps gave DEFs equal to R16's layout as R20 rebuilt it, so R16's picture of the new cells still holds. The repair before routing read -130.8 ps of setup at SS where R16's had read -478.1 ps under the aim, and found no end short of hold:

.. code-block:: text

    eco repair: before, ss_func {setup -130.8 ps, hold 29.8 ps} ff_func {setup 309.8 ps, hold 10.1 ps} ...
    eco repair: after, ss_func {setup 8.6 ps, hold 29.8 ps} ff_func {setup 309.8 ps, hold 10.1 ps} ...
    eco repair: 0 cells added by repair, 369 by the patch
    eco route: 544 nets routed again, 0 router violations
    eco repair routed: ss_func setup -16.7 ps, hold 29.8 ps
    eco repair routed: 1 kinds of check fail, repairing the new paths

Note added at release 1.6: the router's own lines after each repair, 17 resized cells before routing and 4 in the routed repair with no hold violation in either, are kept in ``tools/logs/r22_router_messages.txt``.

R16's repair before routing had also read -16.5 ps of hold at FF, and added 34 hold buffers and resized 94 cells. Its routed repair read -58.0 ps and added one hold buffer and 23 resizes.

The routed step still had to repair. The repair before routing had left +8.6 ps on placement estimates for the touched nets, but on the routed wires, with sign-off's parasitics, the path from ``starved_count[9]`` through the counter's incrementer into ``starved_count[14]`` read -16.7 ps. Four resizes brought it to +5.4 ps in the repair's own rows, and sign-off read +5.3 ps at the same end. The step's last lines time the layout once more on the router's own extraction, which reads 27 ps worse than sign-off's here, and print ``ss_func setup -22.0 ps`` and one kind of check failing. These lines decide nothing.

The new endpoints now keep the repair's 5 ps of setup margin and no more. Under the aim they kept +140.4 ps. Revision 2's worst setup slack at SS is therefore the new counters' +5.3 ps, where it was release 1.2's +91.1 ps. The minimum period of ``clk`` in the SS model rose by 86.4 ps, and the ``csr_araddr`` setup requirement by 250.4 ps at SS, since the new read decode is no longer sized beyond sign-off's need. Both still meet the specification's clock and the AXI4-Lite budget of 980 ps, and the integration notes give the figures.

Endpoints and the two timers
----------------------------

``make rev2-endpoint-slack`` on the ``--record`` run's output, with release 1.2's sign-off run of R20 for the tapped start nets, since release 1.2's DEF is the same:

=============================== ============= ============= ============= =============
Endpoints                       Setup, SS     Hold, SS      Setup, FF     Hold, FF
=============================== ============= ============= ============= =============
32 new, ``func``                +5.3 ps       +91.8 ps      +437.7 ps     +38.8 ps
34 changed, ``func``            +43.9 ps      +102.3 ps     +404.1 ps     +18.5 ps
32 new, ``shift``               +9,116.3 ps   +91.8 ps      +9,548.7 ps   +38.8 ps
34 changed, ``shift``           +8,265.9 ps   +102.3 ps     +8,626.1 ps   +18.5 ps
99 tapped start nets            +43.9 ps      +43.3 ps      +404.1 ps     +13.5 ps
the same pins, release 1.2      +163.4 ps     +45.7 ps      +472.2 ps     +14.1 ps
=============================== ============= ============= ============= =============

The worst setup path through a tapped start net is now a new one, from ``csr_araddr[5]`` through its input buffer and tap into the new read decode and ``csr_rdata[21]``. Hold through the tapped nets stays within 2.4 ps of release 1.2's at SS and 0.6 ps at FF. The timer without the aim agreed with sign-off again:

.. code-block:: text

    rev2_endpoints: flow timer 'flow' at SS setup: sign-off reads +134.1 to +326.7 ps against it, median +230.0 ps, over 66 endpoints
    rev2_endpoints: flow timer 'signoff_spef' at SS setup: sign-off reads +116.8 to +300.4 ps against it, median +191.8 ps, over 66 endpoints
    rev2_endpoints: flow timer 'signoff_spef_no_aim' at SS setup: sign-off reads -0.2 to +14.5 ps against it, median +0.0 ps, over 66 endpoints
    rev2_endpoints: flow timer 'signoff_spef_no_aim' at FF hold: sign-off reads -0.1 to +9.2 ps against it, median +0.1 ps, over 66 endpoints

Rerouted nets
-------------

The ECO touches 674 nets: 369 new, 130 removed and 175 start nets that gained or lost a pin. Without repair buffers there are 35 new nets fewer than in R16. The goal of ``nets_rerouted`` is 775, the touched nets and about 15% for start nets that the router moves beside them, as in R16. R16 moved 63 such nets (9% of its 709) and R22 moved 54 (8% of 674). Sign-off counted 728, as the own comparison of the two DEFs did:

.. code-block:: text

    rerouted_nets: 229 start nets rerouted, 175 of them touched by the ECO; 369 new nets and 130 removed; 728 in all
    rerouted_nets: 78 start nets, lost a pin
    rerouted_nets: 75 start nets, tap buffer
    rerouted_nets: 54 start nets, moved beside a touched net
    rerouted_nets: 11 start nets, new clock sinks
    rerouted_nets: 11 start nets, new scan enable pins

New checks
----------

The placement step fails when a legalizing move exceeds the depth of the SRAM row's keep-out from the core's top edge (46.0 um, the row, its halo and the 2 um band) plus 4 um for the legalizer's step to a free site, which gives 50.0 um. A cell that the pull draws into the row must cross that depth to leave it, and the 26 longest moves of R16's layout were of that kind, with at most 3.1 um sideways. The step, the repair before routing and the routed repair each fail when a new cell other than a tap stands in an SRAM channel. The channels hold release 1.2's SRAM capture registers and their hold buffers, and they are open during the repairs only so that the taps keep their places, so the bound is 0. In this run:

.. code-block:: text

    eco place: 0 new cells other than taps in the SRAM channels, at most 0
    eco place: 355 new cells placed, largest legalizing move 43.0 um (eco__64413_), at most 50.0 um
    eco repair: 0 new cells other than taps in the SRAM channels, at most 0
    eco repair routed: 0 new cells other than taps in the SRAM channels, at most 0

Each failed once on a bad input, in a scratch copy of the step's results, from scripts that are not kept. The placement step was run with one line added before its bound, which moved ``eco__64413_`` 10 um west of its legal place. The channel check was run on the repair step's database with the same cell moved between two SRAMs:

.. code-block:: text

    bad input: eco__64413_ moved 10 um west of its legal place
    eco place: 355 new cells placed, largest legalizing move 53.0 um (eco__64413_), at most 50.0 um
    Error: place_moved.tcl, 153 eco place: the legalizing move of eco__64413_, 53.0 um, is above 50.0 um
    bad input: eco__64413_ moved to (25.98 89.744) um, between two SRAMs
    bad input, eco__64413_ in a channel: eco__64413_ stands in an SRAM channel
    Error: channel.tcl, 27 bad input, eco__64413_ in a channel: 1 new cells other than taps in the SRAM channels, above 0

Sign-off
--------

``make rev2-signoff NUM_THREADS=8 CHECK_THREADS=4`` signed revision 2 off at the release bars, against the record's rows that the ``--record`` run had written from the same layout, and every own check of revision 2 passed. Sign-off's lines:

.. code-block:: text

    PASS  frozen       9 of 9 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 301 s
    PASS  slack        36 of 36 items passed, 583 s
    PASS  rtl          7 of 7 items passed, 881 s
    PASS  bench        16 of 16 items passed, 1059 s
    PASS  gatesim      24 of 24 items passed, 1688 s
    PASS  drc          3 of 3 items passed, 1769 s
    PASS  mutants      2 of 2 items passed, 1946 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gemm_slice_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision 2's rows of the sign-off record were written by the ``--record`` run on this layout, which also passed every check. Its setup slack moved from 0.091103 to 0.005314 ns, beyond the record's 2%. The frozen check counted ``cells_added`` 369 (355 from the patch and 14 scan taps), ``cells_removed`` 130, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 728. The own checks:

.. code-block:: text

    removals: 130 start cells, 69 read_decode, 51 hold_buffer, 10 net_buffer; 70 decode gates in synthesis, 1 of them gone from the layout (_64266_)
    frozen_except: pass, the layout removed exactly the 130 start cells of eco/rev2_removals.txt
    frozen_except: pass, signoff/gemm_slice_rev2.toml lists the 130 removals of eco/rev2_removals.txt and the 32 new sinks
    scan shift: PASS, 16 chains of 628 flops at most
    x after reset: PASS on rtl
    x after reset: PASS on build/rev2/final/gemm_slice.v
    latency_bounds: pass
    latency_bounds: pass
    cells-check: 43953 placed cells, -12.1% from 50000 (within 15%)
    vt-check: 3212 of 43953 cells are SLVT, 7.3% (at most 32%)
    bump_sites: pass, the 162 VDD, 180 VSS sites in signoff/gemm_slice_common.toml match the layout's M9 straps
    clock_checks: pass SRAM clocks spread over 14.1 ps at FF, bound 20.0
    clock_checks: pass SRAM clocks lead the ungated registers by 52.7 ps at FF on average, planned 50.0
    check_views: SS pass, 4340 figures within 2 ps or 2%, pins and obstructions as laid out (gemm_slice_ss.lib)
    check_views: FF pass, 4340 figures within 2 ps or 2%, pins and obstructions as laid out (gemm_slice_ff.lib)
    check_models: SS pass, 4336 figures, none optimistic by more than 2 ps or 2% (gemm_slice_ss.lib against sign-off's timing)
    check_models: FF pass, 4336 figures, none optimistic by more than 2 ps or 2% (gemm_slice_ff.lib against sign-off's timing)
    spef_compare: pass at every corner (SS FF TT)
    sram_pin_slack: SS setup 740 pins timed, worst +187.6 ps at u_act_bank2.u_ram/ce_in
    sram_pin_slack: FF hold 740 pins timed, worst +24.1 ps at u_act_bank3.u_ram/addr_in[3]

The models were within 1.3 ps of flat timing in the writer's timer and at most 1.0 ps optimistic against sign-off's timing. ``make start-def-check`` passed again after the run. Power by group (``make power-breakdown``) gives 1,556 hold buffers, the release's 1,607 less the 51 that the patch removes, and 51.56 mW in the cells' table, as in R16.

Before and after
----------------

Revision 2 of R16 as R20 rebuilt it, against R22:

========================================= ================== ==================
Figure                                    Revision 2 (R16)   Revision 2 (R22)
========================================= ================== ==================
hold buffers added by the repairs         35                 0
cells resized by the repairs              117                21
cells added, removed (sign-off)           404, 130           369, 130
nets touched by the ECO                   709                674
nets rerouted (sign-off), goal            772, 815           728, 775
setup slack, SS, ``func``                 +91.1 ps           +5.3 ps
setup slack, SS, ``shift``                +4,485.9 ps        +4,486.2 ps
hold slack, FF, both modes                +10.0 ps           +10.0 ps
setup slack, SS, new and changed ends     +140.4, +212.7 ps  +5.3, +43.9 ps
hold slack, FF, new and changed ends      +35.5, +40.4 ps    +38.8, +18.5 ps
flow timer before the routed repair       -58.0 ps           -16.7 ps
placed cells, hold buffers                43,988; 1,591      43,953; 1,556
cell area                                 7,383.87 um2       7,380.06 um2
SLVT share                                7.4%               7.3%
wire length                               364,808 um         364,731 um
power at the workload                     81.56 mW           81.56 mW
``clk`` minimum period, SS model          798.6 ps           885.0 ps
``csr_araddr`` setup requirement, SS      +74.6 ps           +250.4 ps
========================================= ================== ==================

The last two rows are read from the SS models. Release 1.2's minimum period is 798.6 ps, and the ``csr_araddr`` row is the change against release 1.2's model that ``make rev2-model-changes`` prints, R16's as the integration notes gave it. R16's minimum period was read from R20's build of the same layout.

Not checked or open
-------------------

- The new counters now meet setup at SS with 5.3 ps, the repair's margin, where release 1.2's worst path keeps 91.1 ps. Whether the ECO's repair should keep a larger setup margin, so that revision 2's models keep release 1.2's minimum period, was not decided.
- The routed step's last timing runs on the router's own extraction and still prints a miss that sign-off does not see.
- ``make rev2-repeat-check`` was not run on this layout.
- The picture of the new cells was not drawn again for the record, since the steps up to scan gave R16's DEFs and the repairs added no cell.
