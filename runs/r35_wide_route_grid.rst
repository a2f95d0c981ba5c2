R35: the wide-bank derivative routed, its grid below M8 and its first sign-off
==============================================================================

Trial P5's placement (run R34) was taken through the tree, routing, fill and the ECO stage with ``make wide-final wide-views NUM_THREADS=8``, and signed off at the working bars with ``signoff run signoff/gemm_slice_wide.toml -j 4 --out build/wide/signoff_try``. A second layout with release 1.2's M5 pitch over the SRAMs was built beside it in a build folder of its own and analysed for power and drop alone.

M6 over the banks (W1, W2)
--------------------------

W1 stopped at global routing with 2 tracks of overflow on M6:

.. code-block:: text

    route: global routing ends with an overflow of 2 tracks, see build/wide/fp/5_route_congestion.rpt

Both gcells lie in the halo between a channel's rows and the bank beyond it, at (30.2, 42.8) um west of ``u_act_bank1`` and at (194.4, 44.5) um east of ``u_act_bank2``, and read-data nets of the channel's read buffers pass both (the router's lines are in ``tools/logs/r35_router_messages.txt``). The banks block M1 to M4, so M6 is the only layer on which a bank's read data and the write data of the bank beside it cross from the channel to the fetch band and the ingress, and each pair's 256 read-data nets leave their channel over one bank within the 36.6 um of its read pins. Derated by 5%, as in release 1.2, M6 had just too few tracks at the two gcells. W2 routes with M6 not derated (``flow/wide/settings_back.tcl``), and global routing ended with no overflow, 29.1% of M6 and 23.7% of all tracks in use, and detailed routing with no violation and no antenna fault.

============== =============== ============ ============== ===============
Stage (W2)     Setup at SS     Hold at FF   Hold buffers   Overflow, DRC
============== =============== ============ ============== ===============
tree           +35.7 ps        +1.3 ps      657            --
global route   +21.4 ps        -1.7 ps      657            0
its repair     +36.8 ps        +1.8 ps      665            0
detail route   +32.9 ps        +4.3 ps      679            0, 0
final, ECO     +33.0 ps        +4.3 ps      679            0, 0
============== =============== ============ ============== ===============

The figures are the flow's own, in ``func``, from each stage's lines in ``build/wide/fp``. The ECO stage found nothing to mend. The SRAM clocks stood within their band on the tree and on the extracted layout:

.. code-block:: text

    clock_checks: pass 6 SRAM clock pins timed
    clock_checks: pass SRAM clocks spread over 12.4 ps at FF, bound 20.0
    clock_checks: pass SRAM clocks lead the ungated registers by 48.4 ps at FF on average, planned 50.0
    clock_checks: pass SRAM clocks spread over 29.8 ps at SS, bound 40.0

M5 over the SRAMs (G1, G2)
--------------------------

The derivative's M5 pairs keep release 1.2's 5.4 um over the logic, put a pair 0.2 um inside each end of every channel row, and stand on a pitch of their own over the SRAMs: 2.7 um in W2 (G1), and release 1.2's 5.4 um in G2, which was otherwise the same layout and the same netlist. Sign-off's drop analysis read:

================================ ======================= ========================
Figure                           G1, 2.7 um              G2, 5.4 um
================================ ======================= ========================
worst ``VSS`` point              ``u_act_bank3.u_ram``,  ``u_act_bank3.u_ram``,
                                 6.90 mV, 0.99%          7.71 mV, 1.10%
worst ``VDD`` point              a clock driver of       ``u_wgt_buf0.u_ram``,
                                 ``u_act_bank2``,        6.27 mV, 0.90%
                                 5.55 mV, 0.79%
``u_act_bank0`` on ``VSS``       5.41 mV                 6.15 mV
the weight buffers on ``VSS``    5.00 and 5.43 mV        6.18 and 6.33 mV
power at the workload            70.65 mW                70.67 mW
================================ ======================= ========================

.. code-block:: text

    drop/VDD 0.79357 % (at most 3), 5.55 mV at u_act_bank2.u_ram_clock_driver5774 (160.434, 36.99)
    drop/VSS 0.98514 % (at most 3), 6.9 mV at u_act_bank3.u_ram (213.1, 69.648)

Release 1.2's ``u_act_bank7`` read 10.04 mV at the same bump sites. The pitch was set from an estimate of the part below M6. Over an SRAM each M5 strap runs 5.4 um between two M6 straps of its net, so at a pair pitch p one segment gathers j x p x 5.4 um2 of the SRAM's current density j, and the segment (3.86 ohm/um, fed at both ends) and its two-cut M5-M6 via take about 8.5 ohm of it. Bank 3 draws 9.3 uA/um2 on each rail, which gives 2.30 mV at 5.4 um and 1.15 mV at 2.7 um. Halving the pitch took 0.81 mV off bank 3's pin, and G1 is the grid that the derivative keeps. Bank 3 draws 9.17 mW in the analysis (6 mW from the limits and 3.17 mW of its view at the workload) over 1,404 um2, 73% of the current per um2 of release 1.2's bank 7 (6.28 mW over 702 um2), so its pin reads less than that bank's although it stands in the same place. Each bank's read-data nets carry 0.25 to 0.38 fF a net in the hand-off parasitics, against 10.97 fF for release 1.2's ``u_act_bank7`` (``make wide-read-load``), since the read buffers stand at the pins.

Sign-off
--------

At the working bars every check passed but the record, which has no row for the new configuration yet:

.. code-block:: text

    figures: bench_array_utilization_pct=95.3 ... cell_area_um2=7764.9 wire_length_um=4.2348e+05 power_mw=70.647 period_ns=0.889 setup_slack_ns=0.0403 hold_slack_ns=0.003724 ...
    SIGNOFF FAIL gemm_slice_wide (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The worst setup path at SS is an accumulate path, ``u_mac_array.column[1].row[1].u_mac_cell.weight_operand[1]`` to ``product[14]``, at +40.3 ps, and the worst hold path at FF is the activation port's restart bit into ``u_act_ingress.discard``, at +3.7 ps. The frozen check held the ports, pins, pin order, outline and every wire and via on M8 and M9 to release 1.2's final DEF, and the floorplan check held the die, core, row grid, pins and the M8 and M9 grid to the same DEF, whose checksum is the released one.

Own checks
----------

The floorplan check, scan shift through 16 chains of 679 to 680 flops, the four-state check on the RTL and the final netlist, both latency bounds on the routed layout at SS and FF, 45,409 placed cells with 3.2% SLVT, the bump sites, the SRAM clocks on the tree and on the extracted layout, the banks' read-data load and the abstract's pins and obstructions above M7 against release 1.2's passed on this layout. Each new check was seen to fail once on a bad input, with its log under ``build/wide/bad``: the floorplan check on a floorplan DEF with ``act_data[0]`` moved by 0.144 um (``FAIL  reference pins: 580 signal pins, 1 differ from the reference {act_data[0]}``), the SRAM clock check with the plan moved to a lead of 62 ps (four SRAMs out of their band), and the read-load check with ``u_act_bank3``'s own 0.25 fF as the bound (three banks over it).

Not checked
-----------

G2 was analysed for power and drop alone. The view checks, the SRAM pin slack and the targets check need the release-bar run, which the next record gives. The SRAMs' power and every path through them rest on their typical-only views and are estimates.
