R13: release 1.2 from a clean clone
===================================

Release 1.2 recovers area and power in the clock tree and the hold repair, and checks the timing models against sign-off's own timing. The RTL, the constraints' timing values and the outline are those of release 1.1. The flow changed in five places:

- each SRAM is clocked at a planned 50 ps ahead of the ungated registers at FF, through a tap of its own on the ungated tree or the ``clk`` port (the specification's SRAM clock plan);
- the ``ctl_clk`` port delay is a count from the 0 to 60 ps window, where a loop had added buffers one at a time;
- every stage reads the SDC again once its wires are estimated or extracted, so that the port budgets' reference pins are picked on real arrivals, and logs them;
- hold repair pads only the ends that miss the margin, in every stage and in the repair after detailed routing;
- the flow's hold margin fell from 5 to 2 ps, as far as the correlation below allows.

The views' SPEF now comes from an extraction equal to sign-off's, and the models are written from it (run R12). A working run on the main checkout (``make signoff SIGNOFF_BARS= SIGNOFF_FLAGS=--record``) renewed the sign-off record on the new layout, and commit eb4cc16 holds the record. The release run then cloned commit a1a4943 afresh, with an empty ``build/`` and an empty home folder, and ran ``make signoff NUM_THREADS=8 CHECK_THREADS=8``, which builds synthesis, the layout and every view, runs sign-off at the release bars and then every own check.

Verdict
-------

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  slack        36 of 36 items passed, 132 s
    PASS  lvs          7 of 7 items passed, 152 s
    PASS  ir           2 of 2 items passed, 626 s
    PASS  gatesim      24 of 24 items passed, 775 s
    PASS  drc          3 of 3 items passed, 786 s
    PASS  mutants      2 of 2 items passed, 850 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gemm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on the same layout:

.. code-block:: text

    check_floorplan: all checks passed
    scan shift: PASS, 16 chains of 624 flops at most
    x after reset: PASS on rtl
    x after reset: PASS on build/final/gemm_slice.v
    latency_bounds: SS, gemm_slice.def, clk 889 ps
    latency_bounds: pass
    latency_bounds: FF, gemm_slice.def, clk 889 ps
    latency_bounds: pass
    cells-check: 43714 placed cells, -12.6% from 50000 (within 15%)
    vt-check: 3208 of 43714 cells are SLVT, 7.3% (at most 32%)
    bump_sites: pass, the 162 VDD, 180 VSS sites in signoff/gemm_slice.toml match the layout's M9 straps
    clock_checks: pass SRAM clocks spread over 14.1 ps at FF, bound 20.0
    clock_checks: pass SRAM clocks lead the ungated registers by 52.0 ps at FF, planned 50.0
    check_views: SS pass, 4340 figures within 2 ps or 2%, pins and obstructions as laid out (gemm_slice_ss.lib)
    check_views: FF pass, 4340 figures within 2 ps or 2%, pins and obstructions as laid out (gemm_slice_ff.lib)
    check_models: SS pass, 4336 figures, none optimistic by more than 2 ps or 2% (gemm_slice_ss.lib against sign-off's timing)
    check_models: FF pass, 4336 figures, none optimistic by more than 2 ps or 2% (gemm_slice_ff.lib against sign-off's timing)
    check_docs: 21 of 21 files parse without a warning

``make signoff`` exited 0, and every figure of sign-off's report equalled that of the working run on the main checkout but the simulation time, the models and the DEF byte for byte. The block is signed off by the project's definition. The view checks printed these largest differences:

.. code-block:: text

    check_views: SS hold          848 figures, largest difference +1.3 ps (act_valid hold clk/rise rise, driver 0ps)
    check_models: SS setup         856 figures, largest optimism +0.2 ps (csr_wdata[3] ...), largest pessimism +9.8 ps (csr_arvalid ...)
    check_models: SS hold          848 figures, largest optimism +1.0 ps (scan_in[4] ...), largest pessimism +20.4 ps (csr_araddr[10] ...)
    check_models: SS late_output  1316 figures, largest optimism +0.1 ps (csr_arready ...), largest pessimism +0.8 ps (res_valid ...)
    check_models: SS early_output 1316 figures, largest optimism +0.1 ps (scan_out[12] ...), largest pessimism +0.6 ps (csr_rdata[1] ...)
    check_models: FF hold          848 figures, largest optimism +0.7 ps (scan_in[4] ...), largest pessimism +10.7 ps (csr_araddr[9] ...)

Of the lines at FF only the hold line was kept here. Run R14 quotes every class line at both corners.

The README's picture (``doc/layout.png``) was this run's layout, drawn from the run's build by ``make build/final/gemm_slice.png`` once the run had ended and copied at its full 1,600 px (2.4 MB). Run R14 drew it again at 640 px with ``make doc/layout.png``.

Hold buffers
------------

``make hold-classes`` classes each hold buffer by the pins where its chain ends, timed in the flow's timer at FF in the mode where each end is worst. A buffer whose chain ends in several classes is split between them.

==================================== ====================== ======================
Class                                R11 buffers (ends)     R13 buffers (ends)
==================================== ====================== ======================
SRAM inputs                          1,713 (576)            233 (120)
scan inputs                          320 (258)              118 (60)
flip-flop data inside ``clk``        2,509 (1,927)          1,143 (411)
``clk`` and ``ctl_clk`` crossings    81 (67)                74 (56)
output ports                         51 (51)                0 (0)
resets                               19 (5)                 20 (5)
other                                31 (61)                20 (42)
total                                4,723 (2,945)          1,607 (694)
==================================== ====================== ======================

The launching and capturing clock branches of each class's ends, as ``make hold-classes`` prints them (``port`` is a path from an input port, or an output port's budget):

=========================== ============================================== ==============================================
Class                       R11 launch / capture                           R13 launch / capture
=========================== ============================================== ==============================================
SRAM inputs                 clk gated 568, ungated 8 /                     clk gated 120 /
                            SRAM 576                                       SRAM 120
scan inputs                 clk gated 229, port 16, ungated 7, ctl_clk 6 / clk gated 42, port 16, ungated 1, ctl_clk 1 /
                            clk gated 215, ungated 37, ctl_clk gated 6     clk gated 45, ungated 14, ctl_clk gated 1
flip-flop data in ``clk``   clk gated 1,559, port 322, ungated 46 /        clk port 326, gated 81, ungated 4 /
                            clk gated 1,819, ungated 108                   clk gated 393, ungated 18
crossings                   clk ungated 35, port 18, ctl_clk 14 /          clk ungated 34, port 21, ctl_clk 1 /
                            ctl_clk gated 43, ungated 10, clk ungated 14   ctl_clk gated 40, ungated 15, clk ungated 1
output ports                clk gated 51 / port 51                         none
resets                      port 5 / clk ungated 3, ctl_clk ungated 2      port 5 / clk ungated 3, ctl_clk ungated 2
other                       clk port 29, ctl_clk port 18, clk ungated 14 / clk port 25, ctl_clk port 17 /
                            clk gated 42, ctl_clk gated 18, clk ungated 1  clk gated 23, ctl_clk gated 17, clk ungated 2
=========================== ============================================== ==============================================

In R11 the SRAM inputs were launched by gated registers and captured at SRAM clocks that stood between 33 ps ahead of and 8 ps behind the ungated registers at FF, against a hold requirement of about 58 ps. The SRAM clock plan puts every SRAM 44 to 60 ps ahead, and the class fell by 86%. Most of the rest hang on ``u_wgt_buf1``, the latest of the ten at 101.7 ps (63 ends).

Flip-flop data is the largest class left. In R11 most of it was captured behind the drain's row gate (755 ends) and padded far past the margin: the repair after detailed routing met 23 failing ends with 1,100 buffers, and in the flow's own final timing only 90 of them were still needed. With padding only for ends that miss the margin, the drain's ends fell to 32. Of the 411 ends left, 326 are launched at stream input ports, and they carry about 900 of the 1,607 buffers (``u_wgt_ingress`` and ``u_act_ingress`` skid and head registers, and ``u_rt_ingress``). At the clock tree stage their clock gates stood between 4 ps before and 19 ps after the mean register arrival at FF. Two attempts on this class were judged at the clock tree stage, and neither went into the layout:

- the tree builder's own useful skew (20 ps) changed nothing, because the tree's 35 ps skew bound, which keeps port registers near the mean, leaves it no room;
- moving the 45 clock gates of the stream input registers one level up the tree, after this run, put their registers 13 to 15 ps earlier at FF, but the stage still inserted 1,432 hold buffers against 1,437, and the skew among gated registers rose from 42 to 65 ps and among ungated ones from 22 to 57 ps.

A stream input's hold counts from the reference register's early arrival and ends at the capturing register's late one, so 5% of on-chip variation on each clock path adds about 14 ps at FF to every input's hold requirement on top of the skew, and this class stays as it is.

The 51 output-port buffers of R11 came from the port budgets' reference pin. R11's stages after the clock tree read the SDC before any wire was estimated, and picked ``u_act_gather.row[0].word[15]``, 7.3 ps later than the mean at SS and 5.2 ps at FF, which made every output 5 ps harder to hold than sign-off reads it. R09's stages had picked ``u_drain.row_data[342]``, 3.1 ps earlier than the mean at SS, and R09 had no output-port chains. Each stage now logs its pins, and R13's final stages count from ``u_mac_array.column[7].row[0].u_mac_cell.sum[24]`` (247.1 ps at SS, 141.5 ps at FF) for ``clk`` and ``u_csr_axil.irq_en_q[5]`` for ``ctl_clk``.

The scan chains were already reordered after the tree in R08, within each chain and its balance, and the clock tree stage logs 4,814 neighbours on different clock nets before and 1,638 after. Scan-input buffers fell from 320 to 118 with the padding and the margin. The crossings stay near R11's count, as the ``ctl_clk`` delay now balances the two ways rather than the sum (below).

SRAM clocks
-----------

``make clock-check-final`` on the extracted layout, and the same check on R11's layout for comparison:

.. code-block:: text

    R11  clock_checks: FAIL SRAM clocks spread over 41.5 ps at FF, bound 20.0
    R11  clock_checks: FAIL SRAM clocks lead the ungated registers by 10.7 ps at FF, planned 50.0
    R13  clock_checks: pass SRAM clocks spread over 14.1 ps at FF, bound 20.0
    R13  clock_checks: pass SRAM clocks lead the ungated registers by 52.0 ps at FF, planned 50.0

``make sram-slack`` times the SRAM input pins in sign-off's own session settings, with the 10% margin on the SRAM's setup and hold times:

.. code-block:: text

    R11  sram_pin_slack: SS setup 740 pins timed, worst +153.5 ps at u_act_bank0.u_ram/ce_in
    R11  sram_pin_slack: FF hold 740 pins timed, worst +39.9 ps at u_act_bank0.u_ram/addr_in[4]
    R13  sram_pin_slack: SS setup 740 pins timed, worst +188.3 ps at u_act_bank2.u_ram/ce_in
    R13  sram_pin_slack: FF hold 740 pins timed, worst +24.0 ps at u_act_bank3.u_ram/addr_in[3]

Setup at the SRAM pins gained 35 ps although the SRAMs are clocked 41 ps earlier on average, because the hold buffers that the lead made unnecessary had sat on the enable paths.

``ctl_clk`` delay
-----------------

.. code-block:: text

    cts: crossing registers of clk at 153.2 ps and of ctl_clk at 66.7 ps at FF, over 51 and 40 clock pins
    cts: ctl_clk leads by 86.5 ps at FF, and a delay buffer adds 13.9 ps, so 4 buffers for a lead of 30.0 ps
    cts: 4 buffers delay ctl_clk, 30.4 ps ahead of its crossing clk registers at FF and 42.7 at SS; crossings miss hold by 86.2 ps into clk and 214.2 ps into ctl_clk at FF

R09's loop stopped at 2 buffers and R11's at 3, each where the summed deficit stopped falling on placement estimates. Four buffers put the ``ctl_clk`` registers at the window's centre. The deficits are sums over ends before repair, at the 2 ps margin, and more crossings run into ``ctl_clk`` than out of it, so the sum is not balanced while each end's margin is.

Hold margin
-----------

``make hold-correlation`` compares each end's hold slack in the flow's timer on its final database with sign-off's timer on sign-off's own layout and extraction, one mode and corner a session. On R11's layout, over the ends with less than 30 ps in the flow:

.. code-block:: text

    mode   corner  count  minimum  1st pct   median  lower
    func   FF      13418     -1.8      3.6      7.3     77
    shift  FF      13427     -1.8      3.6      7.3     77

Sign-off read at most 1.8 ps less than the flow, on 77 stream inputs into ``u_act_ingress.skid_data``, where the two sessions' budget reference pins differed by 5.8 ps. The flow's margin is therefore 2 ps. These are the report's FF rows alone, without its counts of unmatched ends, and R11's SS rows and unmatched counts were not kept. The report also picked ends by the flow's slack alone, so an end that the flow read as safe and sign-off as low was never compared. On R13's layout, in the main checkout's identical build, the report printed:

.. code-block:: text

    mode   corner  count  minimum  1st pct   median  lower no sign-off sign-off only
    func   FF      13659      3.3      3.9      7.6      0           0             0
    func   SS         55      6.4      6.4     15.8      0           0             0
    shift  FF      13675      3.3      3.9      7.6      0           0             0
    shift  SS         55      6.4      6.4     15.8      0           0             0

Run R14 compared every end that either timer reads under 30 ps on the same layout and found the same rows. With the budgets' reference pins now picked on estimated wires, sign-off read more than the flow at every end, by 3.3 ps at least, so this layout would have allowed a margin of 0 ps. The margin stays at 2 ps in this release. The same run estimates that sign-off's timer would not need 1,089 of the 1,607 hold buffers, most of them at the SRAM inputs and on stream inputs, because the flow's timer reads early wires faster than sign-off's does. That pessimism is the flow timer's own and was left as it is.

Power
-----

``make power-breakdown`` sums sign-off's instance power at the workload by group. Sign-off's figure also holds the 3 mW that the limits add to each SRAM.

=============================== ============= =============
Group                           R11           R13
=============================== ============= =============
clock tree                      5.91 mW       6.10 mW
registers                       7.04 mW       6.96 mW
combinational logic             4.99 mW       4.99 mW
hold buffers                    0.61 mW       0.37 mW
SRAMs, from the cells' table    33.05 mW      33.06 mW
SRAMs, added by the limits      30.00 mW      30.00 mW
total                           81.60 mW      81.48 mW
=============================== ============= =============

The hold buffers gave back 0.24 mW. The clock tree group holds 19 more cells than R11's (the SRAM taps' drivers and delay buffers, and a fourth ``ctl_clk`` delay buffer) and drew 0.19 mW more, and how that splits among them was not measured.

Before and after
----------------

=================================== ================= =================
Figure                              R11               R13
=================================== ================= =================
setup slack, worst (SS)             +99.0 ps          +91.1 ps
hold slack, worst (FF)              +13.9 ps          +10.0 ps
setup slack in ``shift`` (SS)       +4,636.2 ps       +4,491.0 ps
hold slack in ``shift`` (FF)        +13.9 ps          +10.0 ps
static drop, VDD                    1.30%             1.16%
static drop, VSS                    1.54%             1.43%
synthesized cells                   37,614            37,614
placed cells                        46,749            43,714
hold buffers                        4,723             1,607
cell area                           7,585 um2         7,351 um2
wire length                         363,932 um        358,474 um
power at the workload               81.6 mW           81.5 mW
clock skew (sign-off)               37.0 ps           36.5 ps
skew G, U, S (flow, SS)             42.9, 14.7,       39.8, 21.7,
                                    76.0 ps           27.4 ps
SRAM clock spread (FF)              41.5 ps           14.1 ps
SLVT share                          11.2%             7.3%
models against sign-off, misses     113 (SS), 23 (FF) 0, 0
largest optimism, SS and FF         13.0 ps           1.0 ps
largest pessimism, SS and FF        18.1 ps           20.4 ps
router's-timer check, largest diff  1.6 ps            1.3 ps
=================================== ================= =================

The shift figures are sign-off's ``setup_slack_shift_SS_ns`` and ``hold_slack_shift_FF_ns``. R11's model figures are those of R12, on the same layout. Setup at SS lost 8 ps and the worst path is in the array. Hold at FF lost 3.9 ps to the smaller margin and stays positive at every corner and mode. The ungated registers' skew rose from 14.7 to 21.7 ps at SS, and its cause was not traced.

Not checked
-----------

Paths and power through the SRAMs rest on their typical-only view and are estimates. The hold correlation was measured on R11's layout before the margin changed, and again on R13's after, in the main checkout's identical build. The release bars' faults entry is not applicable, since the configuration lists no fault. The mutant ``lane_pop[43]`` of sign-off's draw survives within the bars (see the verification notes).
