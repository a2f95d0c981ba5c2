R16: revision 2's ECO reworked at its causes
============================================

Revision 2 was made again from release 1.2's final database after the findings V17 to V21 of the design review. Release 1.2's RTL, testbench, constraints, flow and layout are unchanged, and its final DEF matched the released checksum before the ECO started. The changes lie in ``eco/``, revision 2's Make targets and sign-off configuration, and the documents.

The build was seeded with release 1.2's stages as rebuilt from the same commit, and the ECO, its views, a sign-off run with ``--record`` and the release run (``make rev2-signoff CHECK_THREADS=4``, at the release bars) ran on it at ``NUM_THREADS=8``. Once, a fresh checkout's newer file times made ``make`` run release 1.2's floorplan, power grid and placement stages again in this build, and their databases came out byte for byte equal to the seeded ones, so the seed was copied again. A first sign-off of the reworked ECO, before the tap buffers went back beside their drivers and before the workload's first ``STALLS`` read moved beside the traffic, passed every check but the record, whose bench figures then still came from R15's traffic. Its layout is not the one handed over.

The ECO
-------

The patch is the same as R15's: 32 new registers and 34 changed ones in ``u_csr_axil``, 236 gates copied from revision 2's netlist and 87 start nets tapped. What changed is how it is placed, clocked, repaired and routed.

.. code-block:: text

    eco patch: 130 cells removed, as eco/rev2_removals.txt lists
    eco place: 0 start cells moved, 46718 in place
    eco place: 0 new cells other than taps in the SRAM channels
    eco place: 355 new cells placed, largest legalizing move 43.0 um
    eco clock: 771 registers and macros launch to or capture from ports
    eco clock: 33 ungated leaf nets of clk without a port register, 17 more with one
    eco clock: 499 leaf nets of the scan_en tree
    eco scan: chains of 624 624 624 628 628 628 628 628 628 628 628 624 624 623 623 623 flops, 0.8% apart, ..., 14 behind a tap
    spef_filter: 175 of the 544 nets of build/rev2/fp/repair_touched_nets.txt left out of build/rev2/fp/start_untouched.spef
    eco repair: after, ss_func {setup -34.0 ps, hold 14.4 ps} ff_func {setup 281.6 ps, hold 1.5 ps} ...
    eco repair: 34 cells added by repair, 369 by the patch
    eco route: 578 nets routed again, 0 router violations
    eco repair routed: ss_func setup -18.8 ps, hold 13.2 ps

Scan enable and placement (V17). The patch leaves each new register's ``SE`` open, and the clock step hangs it on the nearest leaf of the ``scan_en`` tree, three at most on a leaf, as it does the clock. The placement pull leaves out clock, reset and scan nets and every net of more than 8 pins. The new cells are legalized under a blockage over the SRAM row, its channels, its halos and a 2 um band below it, and the 101 tap buffers are then legalized again beside their start drivers with the channels open. In a first try the taps stayed out of the channels, up to 49 um from their drivers, and the start paths through the control reset register's net lost about 40 ps (``csr_awready`` clock-to-output +45 ps at SS). The new cells other than the taps now lie in one group of x 73.8 to 113.6 um and y 56.2 to 65.6 um, below the band under ``u_act_bank3``, ``u_wgt_buf0`` and ``u_wgt_buf1``, and 79 of the taps stand in the channels beside their drivers:

.. image:: r16_eco_cells.png

The picture is drawn by ``make build/rev2/final/gemm_slice.png`` and reduced to 800 px, with every added cell framed. The ``scan_en`` port's pin capacitance is 1.006 fF at SS and 1.077 fF at FF in both releases' models (``make rev2-model-changes``), where R15's model had 6.953 fF at SS.

Start cells (V18). Every step that repairs or legalizes fixes the start cells first, sets do-not-touch on start nets, compares every start cell with its place in release 1.2's layout after each command, and fails on a move. The new scan inputs that follow a start flop hang on taps of their own, since the hold repair could not pad a do-not-touch net (-16.1 ps at ``starved_count[13]/SI`` in a first try). R15's repair before routing, run again on R15's scan database with a check after each command, moved one start cell:

.. code-block:: text

    probe repair_design: 0 start cells off their places
    probe repair_timing_setup: rebuffer674 moved from (114156 80190 MX) to (114102 80190 MX) INVx1_ASAP7_75t_R

The setup repair upsized the new register ``frozen_count[0]``, which abutted ``rebuffer674`` on its east side, and the repair's legalizing of the larger cell pushed the start cell one site west, since do-not-touch does not stop a move. R15's repair on the routed layout moved ``_64182_`` and ``_67218_`` the same way. Note added at release 1.6: the router's own count of resized cells, which this record quoted between the two probe lines, is kept in ``tools/logs/r16_router_messages.txt``. No start cell moved in R16, and the check failed on a database with ``rebuffer674`` moved by one site:

.. code-block:: text

    bad input, rebuffer674 one site west: start cell rebuffer674 moved from (114156 80190 MX) to (114102 80190 MX)
    bad input, rebuffer674 one site west: 1 start cells moved, 46718 in place
    Error: moved.tcl, 11 bad input, rebuffer674 one site west: 1 start cells moved

Removals, rerouted nets and the start (V19). ``eco/rev2_removals.txt`` is derived from the two synthesized netlists and release 1.2's final netlist before the ECO is placed. It holds 69 gates of the old read decode, 51 hold buffers and 10 repair buffers on the decode's nets, each class with its reason. One decode gate of synthesis (``_64266_``) had already been taken out by the release's repairs. R16's layout removed exactly those 130 cells. The ECO touched 709 nets: 404 new, 130 removed and 175 start nets that gained or lost a pin. The goal of 815 allows about 15% more for neighbours that the router moves, and sign-off counted 772:

.. code-block:: text

    rerouted_nets: 238 start nets rerouted, 175 of them touched by the ECO; 404 new nets and 130 removed; 772 in all
    rerouted_nets: 78 start nets, lost a pin
    rerouted_nets: 75 start nets, tap buffer
    rerouted_nets: 63 start nets, moved beside a touched net
    rerouted_nets: 11 start nets, new clock sinks
    rerouted_nets: 11 start nets, new scan enable pins

``build/rev2/fp/rerouted_nets.txt`` names each rerouted start net with its cause. Eleven ``clk`` leaf nets and eleven leaf nets of the ``scan_en`` tree are routed again for their new sinks, and the ``scan_en`` port's net is not touched. Sign-off's count equals the own count, whose three parts sum to 772. On the layout of the first try sign-off counted one net fewer than the own count, which was not traced. Each new check was seen to fail once:

.. code-block:: text

    $ python3 eco/frozen_except.py /tmp/.../rev2_removals_missing.txt build/rev2/fp/patch.tcl signoff/gemm_slice_rev2.toml --start-def ... --final-def ...
    frozen_except: hold6394 removed from the layout but not in /tmp/.../rev2_removals_missing.txt
    frozen_except: FAIL: the layout removed 130 start cells, 1 of them unlisted, and 0 listed cells were not removed
    frozen_except: FAIL: signoff/gemm_slice_rev2.toml does not list the 129 removals of /tmp/.../rev2_removals_missing.txt and the 32 new sinks
    $ make rev2-removals-check REV2_REMOVALS=/tmp/.../rev2_removals_missing.txt
    > hold6394 hold_buffer BUFx4_ASAP7_75t_R
    rev2-removals-check: FAIL, /tmp/.../rev2_removals_missing.txt differs from its derivation
    $ the patch step with ECO_REMOVALS=/tmp/.../rev2_removals_missing.txt
    eco patch: hold6394 removed, but not in /tmp/.../rev2_removals_missing.txt
    Error: rev2_patch.tcl, 239 eco patch: the removals differ from /tmp/.../rev2_removals_missing.txt
    $ make start-def-check START_DEF_SHA256=/tmp/.../release_1_2_final_def.sha256
    build/final/gemm_slice.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    $ signoff run build/goal_demo_rev2.toml --only frozen,goals   (the configuration with nets_rerouted at most 700)
    FAIL  goals        2 of 5 items passed, 0 s
            error bench_array_utilization_pct: this run measured no figure bench_array_utilization_pct; ...
            error die_area_um2: this run measured no figure die_area_um2; ...
            fail nets_rerouted: 772 (at most 700)

The ECO starts only after ``make`` has checked release 1.2's final DEF against ``signoff/release_1_2_final_def.sha256``, and the DEF that the patch session writes of its start database matched the same checksum (``build/rev2/fp/start_db.sha256``).

Timing models (V20). R15's comparison took the tables value by value, but the model writer picks each table's load and slew points from the layout, and 2,052 of R15's 2,182 SS tables stand on other points than release 1.2's. Its ``res_data[232]`` +37.7 ps at SS compared a load of 11.52 fF with one of 23.04 fF, and its ``csr_rdata[17]`` -38.4 ps and ``csr_rdata[5]`` +17.0 ps at FF the same loads the other way. Read at release 1.2's points, R15's ``res_data`` moved under 0.5 ps, but ``res_valid`` moved +11.9 ps at SS, since R15 hung three new registers on ``clknet_leaf_222_clk``, which clocks ``rst_res_egress``, the register behind it. R16's clock step keeps the new registers off every leaf that clocks a register of a port. The arcs that still move were timed through both layouts in the open timer on each hand-off SPEF, in a diagnostic session that is not kept:

============================== ============ ============ ===============================================
Arc                            Release 1.2  Revision 2   Where the time goes
============================== ============ ============ ===============================================
``scan_out[5]`` at SS          495.7 ps     507.2 ps     flop output 3.75 to 4.31 fF, buffer output
                                                         5.31 to 5.88 fF, clock +2.4 ps
``csr_rdata[1]`` at SS         456.6 ps     451.2 ps     flop output 4.01 to 3.57 fF
============================== ============ ============ ===============================================

Neither path's nets were routed again, so the loads changed by coupling to the ECO's new wires and to the old decode's removed ones. The first session was on the layout of the first try, whose ``scan_out[5]`` moved +12.3 ps against +8.8 ps in the handed-over layout. The integration notes give the full list and what a cluster must time again. ``make rev2-model-changes``:

.. code-block:: text

    ss model_changes: 2182 tables, 2072 on other index points, 247 moved by more than 0.5 ps at the release's index points
    ss model_changes: clk min_pulse_width rise_constraint from clk: +29.5 ps at index point (0, 0)
    ss model_changes: scan_out[5] rising_edge cell_rise from clk: +8.8 ps at index point (160, 5.76)
    ss model_changes: scan_out[6] rising_edge cell_rise from clk: +8.1 ps at index point (160, 5.76)
    ss model_changes: csr_bresp[1] rising_edge cell_rise from ctl_clk: +21.1 ps at index point (0, 11.52)
    ss model_changes: csr_awready rising_edge cell_rise from ctl_clk: +6.2 ps at index point (160, 6.4274)
    ss model_changes: 580 pin capacitances, 68 changed
    ss model_changes: scan_en capacitance 1.0063 fF and 1.0063 fF
    ff model_changes: 2182 tables, 2076 on other index points, 124 moved by more than 0.5 ps at the release's index points
    ff model_changes: scan_en capacitance 1.0769 fF and 1.0769 fF

New endpoints and the two timers (V21). Sign-off's own timing output (``timing/MODE/CORNER/sta.tsv`` of the release run), read by ``make rev2-endpoint-slack`` after it (the ``--record`` run gave the same figures), and the paths through each tapped start net in sign-off's ``func`` sessions of revision 2 and of release 1.2 (R15's run of the same layout):

=============================== ============= ============= ============= =============
Endpoints                       Setup, SS     Hold, SS      Setup, FF     Hold, FF
=============================== ============= ============= ============= =============
32 new, ``func``                +140.4 ps     +80.4 ps      +502.3 ps     +35.5 ps
34 changed, ``func``            +212.7 ps     +136.1 ps     +483.6 ps     +40.4 ps
32 new, ``shift``               +9,251.4 ps   +80.4 ps      +9,613.3 ps   +35.5 ps
34 changed, ``shift``           +8,434.7 ps   +136.1 ps     +8,705.6 ps   +40.4 ps
99 tapped start nets            +161.3 ps     +43.4 ps      +473.1 ps     +14.3 ps
the same pins, release 1.2      +163.4 ps     +45.7 ps      +472.2 ps     +14.1 ps
=============================== ============= ============= ============= =============

The worst new setup paths run through the counters' incrementers (``frozen_count[10]``). Through the tapped start nets the worst paths keep their slack within 2.3 ps of release 1.2's at either corner. Net by net the worst path through a tapped pin can be a new one, such as the path from ``u_group_arbiter.status[8]`` through its tap into the ``STARVED`` count, so the release's and the revision's figures of one net do not always time the same path. The flow's timer read the same 66 endpoints three ways, and the differences to sign-off, endpoint by endpoint, are in ``build/rev2/fp/endpoints/endpoints.txt``:

.. code-block:: text

    rev2_endpoints: flow timer 'flow' at SS setup: sign-off reads +126.5 to +232.4 ps against it, median +196.0 ps, over 66 endpoints
    rev2_endpoints: flow timer 'flow' at FF hold: sign-off reads +19.6 to +57.8 ps against it, median +42.7 ps, over 66 endpoints
    rev2_endpoints: flow timer 'signoff_spef' at SS setup: sign-off reads +106.7 to +210.6 ps against it, median +171.0 ps, over 66 endpoints
    rev2_endpoints: flow timer 'signoff_spef' at FF hold: sign-off reads +18.7 to +58.5 ps against it, median +43.1 ps, over 66 endpoints
    rev2_endpoints: flow timer 'signoff_spef_no_aim' at SS setup: sign-off reads -0.2 to +10.2 ps against it, median +0.1 ps, over 66 endpoints
    rev2_endpoints: flow timer 'signoff_spef_no_aim' at FF hold: sign-off reads -0.1 to +6.7 ps against it, median +0.1 ps, over 66 endpoints

The flow's own extraction accounts for about 25 ps of the gap, and the flow's sign-off aim, which every session of the router sets up to time late data with allowances for crosstalk and stacked inputs, for the rest: on sign-off's parasitics without it the two timers agree within 0.1 ps at the median and 10.2 ps at worst. R15's suspicion of release 1.2's SPEF on split nets holds for the repair before routing, which now reads the hand-off parasitics with estimates on the 175 nets that the patch changed, and the routed repair reads the extraction that equals sign-off's. The aim stays, since it is set in the router's hooks, which every release stage reads. The ECO therefore still repairs the new paths against about 170 ps of setup and 43 ps of hold that sign-off does not count, which cost the 35 hold buffers and most of the 117 resized cells.

``make rev2-repeat-check`` ran the ECO again in ``build/rev2/fp_repeat`` at 8 threads, and every step's DEF was equal to the first run's (the final one ``5713bb85...``). Revision 2's rows of the sign-off record were written by the ``--record`` run on R16's layout, and the release run compared itself with them.

Sign-off
--------

``make rev2-signoff NUM_THREADS=8 CHECK_THREADS=4`` signed revision 2 off at the release bars, with the record's rows that the ``--record`` run had written from the same layout, and every own check of revision 2 passed. Sign-off's lines:

.. code-block:: text

    PASS  frozen       9 of 9 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 322 s
    PASS  slack        36 of 36 items passed, 324 s
    PASS  rtl          7 of 7 items passed, 531 s
    PASS  bench        16 of 16 items passed, 933 s
    PASS  gatesim      24 of 24 items passed, 1404 s
    PASS  drc          3 of 3 items passed, 1519 s
    PASS  mutants      2 of 2 items passed, 1638 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gemm_slice_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its frozen check counted ``cells_added`` 404 (355 from the patch, 14 scan taps and 35 from the repairs), ``cells_removed`` 130, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 772. The own checks:

.. code-block:: text

    removals: 130 start cells, 69 read_decode, 51 hold_buffer, 10 net_buffer; 70 decode gates in synthesis, 1 of them gone from the layout (_64266_)
    frozen_except: pass, the layout removed exactly the 130 start cells of eco/rev2_removals.txt
    frozen_except: pass, signoff/gemm_slice_rev2.toml lists the 130 removals of eco/rev2_removals.txt and the 32 new sinks
    scan shift: PASS, 16 chains of 628 flops at most
    x after reset: PASS on rtl
    x after reset: PASS on build/rev2/final/gemm_slice.v
    latency_bounds: pass
    latency_bounds: pass
    cells-check: 43988 placed cells, -12.0% from 50000 (within 15%)
    vt-check: 3242 of 43988 cells are SLVT, 7.4% (at most 32%)
    bump_sites: pass, the 162 VDD, 180 VSS sites in signoff/gemm_slice_common.toml match the layout's M9 straps
    clock_checks: pass SRAM clocks spread over 14.1 ps at FF, bound 20.0
    clock_checks: pass SRAM clocks lead the ungated registers by 52.7 ps at FF on average, planned 50.0
    check_views: SS pass, 4340 figures within 2 ps or 2%, pins and obstructions as laid out (gemm_slice_ss.lib)
    check_views: FF pass, 4340 figures within 2 ps or 2%, pins and obstructions as laid out (gemm_slice_ff.lib)
    check_models: SS pass, 4336 figures, none optimistic by more than 2 ps or 2% (gemm_slice_ss.lib against sign-off's timing)
    check_models: FF pass, 4336 figures, none optimistic by more than 2 ps or 2% (gemm_slice_ff.lib against sign-off's timing)
    spef_compare: pass at every corner (SS FF TT)
    sram_pin_slack: SS setup 740 pins timed, worst +187.8 ps at u_act_bank2.u_ram/ce_in
    sram_pin_slack: FF hold 740 pins timed, worst +24.2 ps at u_act_bank3.u_ram/addr_in[3]

The models were within 1.3 ps of flat timing in the writer's timer and at most 1.0 ps optimistic against sign-off's timing. Release 1.2 itself was not signed off again in this run. Its final DEF matched the released checksum, and R15's release 1.2 run was used for the comparisons.

Before and after
----------------

Figures of release 1.2 and of R15's revision 2 are from R15's build, and R16's from its release run.

========================================= ================== ================== ==================
Figure                                    Release 1.2 (R15)  Revision 2 (R15)   Revision 2 (R16)
========================================= ================== ================== ==================
setup slack, SS, ``func``                 +91.1 ps           +91.1 ps           +91.1 ps
hold slack, FF, ``func`` and ``shift``    +10.0 ps           +8.3 ps            +10.0 ps
setup slack, SS, ``shift``                +4,491.0 ps        +4,470.7 ps        +4,485.9 ps
setup slack, SS, new endpoints            --                 +177.7 ps          +140.4 ps
hold slack, FF, new and changed ends      --                 +44.9 ps           +35.5 ps
start cells moved                         --                 0, three put back  0
cells added, removed                      --                 469, 130           404, 130
nets rerouted                             --                 975                772
placed cells                              43,714             44,053             43,988
cell area                                 7,351 um2          7,390 um2          7,384 um2
hold buffers                              1,607              1,670              1,591
SLVT share                                7.3%               7.4%               7.4%
wire length                               358,474 um         365,559 um         364,808 um
IR drop, VDD and VSS                      1.16%, 1.43%       1.16%, 1.43%       1.16%, 1.43%
scan chains                               623 to 624         623 to 628         623 to 628
SRAM clock lead, mean and spread at FF    52.0 ps, 14.1 ps   53.0 ps, 14.1 ps   52.7 ps, 14.1 ps
``scan_en`` pin capacitance, SS model     1.006 fF           6.953 fF           1.006 fF
array utilization, workload               94.9%              96.3%              94.9%
power at the workload                     81.48 mW           81.82 mW           81.56 mW
========================================= ================== ================== ==================

R15's slack at the new endpoints was read afterwards from its sign-off output with the same script. With the workload's traffic now equal to release 1.2's, the power of revision 2 splits by group (``make power-breakdown``, the 30 mW that the limits add to the SRAMs outside the table):

=============== ============ ============ ===========
Group           Release 1.2  Revision 2   Difference
=============== ============ ============ ===========
clock tree      6.10 mW      6.13 mW      +0.03 mW
registers       6.96 mW      7.01 mW      +0.05 mW
combinational   4.99 mW      5.00 mW      +0.01 mW
hold buffers    0.37 mW      0.37 mW      0.00 mW
SRAMs           33.06 mW     33.07 mW     +0.01 mW
total           51.48 mW     51.56 mW     +0.08 mW
=============== ============ ============ ===========

The 32 counter registers and their clock pins cost about 0.08 mW, and R15's +0.34 mW was mostly its other traffic. The revision's groups include the release's cells that the patch kept, so the registers' share holds the new counts alone only as far as the old registers' activity is unchanged, which the equal traffic gives.

Not checked or open
-------------------

- The flow's sign-off aim makes the ECO's repairs work against about 170 ps of setup and 43 ps of hold that sign-off does not count on the new paths. Turning it off for the ECO's sessions is a change to the router's hooks, which every release stage reads, and was not made.
- The scan step put a second tap behind the first where two new flops follow the same start flop (``eco_tap_scan_1`` and ``eco_tap_scan_5`` each drive another tap), two buffers that serve nothing. The tapped start nets are 99, not 101.
- The new cells other than the taps still form one group directly below the 2 um band. Whether the band should be wider was not measured.
- ``scan_out[5]`` and ``scan_out[6]`` moved by coupling to new wires, and ``csr_bresp[1]`` by its tap. Neither was fixed, and both are listed for the cluster.
- On the first try's layout sign-off counted one rerouted net fewer than the own comparison of the two DEFs, and the net was not found.
- The diagnostic timing of ``scan_out[5]`` and ``csr_rdata[1]`` is not a kept target.
