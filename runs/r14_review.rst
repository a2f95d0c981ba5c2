R14: release 1.2 measured for review findings V11 to V16
========================================================

Release 1.2's layout was rebuilt in the main checkout from the release's sources, and its final DEF equals byte for byte the one that sign-off had exported in the checkout's earlier run of the same release. A sign-off run at the release bars on that build (``make signoff``) gave verdict PASS with the figures of R13: setup slack +91.1 ps at SS, hold slack +10.0 ps at FF, 43,714 placed cells, 7,351 um2 of cells and 81.5 mW. The checks below ran from the review branch against that build and its sign-off output, read only, with their own output in the branch's build folder. None of them changes the frozen RTL or layout.

SRAM clocks
-----------

The clock check now prints each SRAM's lead and fails one outside 40 to 60 ps. On the clock tree database (``make clock-check CLOCK_CHECK_DB=...``) every SRAM passed, between 44.5 ps (``u_wgt_buf1``) and 59.9 ps (``u_act_bank5``), spread over 15.5 ps and 52.2 ps ahead on average. On the extracted layout (``make clock-check-final CLOCK_CHECK_FINAL_DB=.../7_eco.odb``):

.. code-block:: text

    clock_checks: pass u_act_bank4.u_ram at 88.2 ps at FF, leads the ungated registers by 56.8 ps, band 40.0 to 60.0
    clock_checks: pass u_act_bank7.u_ram at 95.2 ps at FF, leads the ungated registers by 49.7 ps, band 40.0 to 60.0
    clock_checks: pass u_wgt_buf1.u_ram at 102.2 ps at FF, leads the ungated registers by 42.7 ps, band 40.0 to 60.0
    clock_checks: pass SRAM clocks spread over 14.1 ps at FF, bound 20.0
    clock_checks: pass SRAM clocks lead the ungated registers by 52.0 ps at FF on average, planned 50.0
    clock_checks: all checks passed

With the plan moved to 58 ps (``CHECK_SRAM_LEAD=58``) the same layout failed on the band alone:

.. code-block:: text

    clock_checks: FAIL u_wgt_buf1.u_ram at 102.2 ps at FF, leads the ungated registers by 42.7 ps, band 48.0 to 68.0
    clock_checks: pass SRAM clocks spread over 14.1 ps at FF, bound 20.0
    clock_checks: pass SRAM clocks lead the ungated registers by 52.0 ps at FF on average, planned 58.0

``make hold-classes`` gave R13's table again (1,607 buffers, 120 SRAM input ends with 233 buffers, 63 of the ends captured by ``u_wgt_buf1``). The plan's derivation had counted the removal of clock pessimism as giving back all of the OCV. A path with no hold buffer, timed in the router's timer on the final database (``report_checks -path_delay min -format full_clock_expanded`` at FF), shows what stays (the launching clock, the data, then the capturing clock):

.. code-block:: text

      49.6   27.3   19.0   32.2 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
              6.1    0.0  132.3 ^ u_wgt_broadcast.addr0[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
             30.4   -9.4  170.4 ^ u_wgt_buf1.u_ram/addr_in[6] (fakeram_256x64)
      55.1   29.9   21.6   37.1 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
             14.5    2.5  109.4 ^ u_wgt_buf1.u_ram/clk (fakeram_256x64)
                     8.0  117.4   clock uncertainty
                    -4.9  112.5   clock reconvergence pessimism
                    55.0  167.5   library hold time
                            2.9   slack (MET)

The pessimism removed is the 4.9 ps of the common path. Below it the launching branch keeps 5.3 ps of OCV, the SRAM's tap branch 3.4 ps and the data path 2.0 ps, as the early arrivals above over 0.95 and the late ones over 1.05 give them. In the same session, the worst hold path into each of the 740 SRAM input pins started at a register whose clock stood at most 12.8 ps (median 5.1 ps) ahead of the ungated registers at FF, with arrivals taken midway between early and late as the clock check takes them. That session was a reading outside the project's targets. The plan had assumed 27 ps, and the specification's SRAM clock plan now derives the lead from these terms.

``make hold-correlation`` estimates, from each hold buffer's slack and delay, which buffers the flow's timer would not need:

.. code-block:: text

    class                       buffers                flow 2 ps            sign-off 0 ps      SRAMs 20 ps earlier
    SRAM inputs                   233.0              162.0 (70%)             233.0 (100%)             233.0 (100%)
    total                          1607                388 (24%)               1089 (68%)                459 (29%)

At its own margin the flow's timer still needs 71 of the SRAM inputs' 233 buffers at the present lead, and none with every SRAM 20 ps earlier. At 5, 10 and 15 ps earlier (``HOLD_SRAM_LEAD``) it would still need 41, 29 and 22. The 70 ps lead is listed for a later release.

Hold correlation
----------------

``make hold-correlation`` now picks every end that either timer reads under 30 ps. On release 1.2's layout it printed:

.. code-block:: text

    mode   corner  count  minimum  1st pct   median  lower sign-off low no sign-off  no flow
    func   FF      13659      3.3      3.9      7.6      0            0           0        0
    func   SS         55      6.4      6.4     15.8      0            0           0        0
    shift  FF      13675      3.3      3.9      7.6      0            0           0        0
    shift  SS         55      6.4      6.4     15.8      0            0           0        0

    FF: the least difference is 3.3 ps (func), so on this layout a flow hold margin of 0.0 ps would have kept every endpoint of the window at 0 or more at sign-off.
    SS: the least difference is 6.4 ps (func), so on this layout a flow hold margin of 0.0 ps would have kept every endpoint of the window at 0 or more at sign-off.

No end was read low by sign-off alone, and none was timed by one timer only. SS agrees with FF, and both support the flow's 2 ps margin with room.

Derates and model margins
-------------------------

``make derate-figures`` printed the integration notes' derate figures:

.. code-block:: text

    derate_figures: flat, the block's derates: act_data[0] setup -34.4 ps, hold 138.9 ps, csr_irq late 526.0 ps, early 384.4 ps
    derate_figures: flat, no derates: act_data[0] setup -51.8 ps, hold 121.3 ps, csr_irq late 500.9 ps, early 404.6 ps
    derate_figures: model, no derates: act_data[0] setup -34.4 ps, hold 139.6 ps, csr_irq late 501.0 ps, early 404.3 ps
    derate_figures: model, cell derates 1.05 and 0.95: act_data[0] setup -34.4 ps, hold 139.6 ps, csr_irq late 526.1 ps, early 384.1 ps
    derate_figures: model, check derate 1.05: act_data[0] setup -36.1 ps, hold 146.6 ps, csr_irq late 501.0 ps, early 404.3 ps

The model's clock-to-output arcs are underated and the cluster's cell derates bring them to flat timing within 0.3 ps, while its check arcs already hold the block's derates (-34.4 ps against -51.8 ps without). The integration notes had given 435.4 and 457.2 ps for ``csr_irq``, from release 1.1's layout, without a record. The open timer's part of ``make views-check`` printed these class lines:

.. code-block:: text

    check_models: SS setup         856 figures, largest optimism +0.2 ps (csr_wdata[3] ...), largest pessimism +9.8 ps (csr_arvalid ...)
    check_models: SS hold          848 figures, largest optimism +1.0 ps (scan_in[4] ...), largest pessimism +20.4 ps (csr_araddr[10] ...)
    check_models: SS late_output  1316 figures, largest optimism +0.1 ps (csr_arready ...), largest pessimism +0.8 ps (res_valid ...)
    check_models: SS early_output 1316 figures, largest optimism +0.1 ps (scan_out[12] ...), largest pessimism +0.6 ps (csr_rdata[1] ...)
    check_models: SS pass, 4336 figures, none optimistic by more than 2 ps or 2% (gemm_slice_ss.lib against sign-off's timing)
    check_models: FF setup         856 figures, largest optimism +0.1 ps (csr_wdata[4] ...), largest pessimism +3.9 ps (csr_arvalid ...)
    check_models: FF hold          848 figures, largest optimism +0.7 ps (scan_in[4] ...), largest pessimism +10.7 ps (csr_araddr[9] ...)
    check_models: FF late_output  1316 figures, largest optimism -0.1 ps (scan_out[2] ...), largest pessimism +0.5 ps (rt_ready ...)
    check_models: FF early_output 1316 figures, largest optimism +0.1 ps (res_data[123] ...), largest pessimism +0.2 ps (csr_arready ...)
    check_models: FF pass, 4336 figures, none optimistic by more than 2 ps or 2% (gemm_slice_ff.lib against sign-off's timing)

The SS lines equal R13's. The check ran with the reading of sign-off's session moved into ``scripts/view_figures.tcl``, which ``make derate-figures`` shares.

Hand-off SPEF
-------------

``make spef-check``, which ``make signoff`` now runs after sign-off:

.. code-block:: text

    spef_compare: SS pass, 2743725 lines past the header equal (.../views/gemm_slice.spef against .../parasitics/SS.spef)
    spef_compare: FF pass, 2743725 lines past the header equal (.../views/gemm_slice.spef against .../parasitics/FF.spef)
    spef_compare: TT pass, 2743725 lines past the header equal (.../views/gemm_slice.spef against .../parasitics/TT.spef)
    spef_compare: pass at every corner (SS FF TT)

It failed on a copy of the hand-off SPEF with the ground capacitance of ``act_data[0]`` raised by half (``1 of 2743725 lines past the header differ`` at each corner) and on a missing parasitics folder.

Picture
-------

``make doc/layout.png LAYOUT_IMAGE=.../final/gemm_slice.png`` drew the README's picture from this build's 1,600 px drawing at 640 x 338 px in 92 KB, where R13's copy was 2.4 MB. No large picture is kept.

Before and after
----------------

=============================================== ============================= ===================================
Item                                            R13                           R14
=============================================== ============================= ===================================
SRAM leads held by the clock check              mean and spread               each SRAM, 42.7 to 56.8 ps, and both
hold correlation, ends compared                 flow under 30 ps              either timer under 30 ps
hold correlation, rows quoted                   FF                            FF and SS, with unmatched counts
margin supported, FF and SS                     0 ps at FF                    0 ps at both
derate figures                                  no record                     ``make derate-figures``
model class lines at FF                         hold only                     all four
hand-off SPEF against sign-off's                SS on R11's layout            SS, FF and TT, after every sign-off
README picture                                  1,600 px, 2.4 MB              640 px, 92 KB
=============================================== ============================= ===================================

Not checked
-----------

The router's-timer part of ``make views-check`` was not run again, since its inputs are R13's. The 70 ps lead was not built, and its gain is an estimate on release 1.2's layout that leaves out the change of load and slew once a buffer is gone. The flow's settings still give R11's FF figures as the reason for the 2 ps margin, because the flow's scripts of release 1.2 are frozen.
