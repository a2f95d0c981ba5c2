R36: the wide-bank derivative signed off
========================================

R35's layout was signed off twice in one working tree. A run at the working bars with ``--record`` (``signoff run signoff/gemm_slice_wide.toml --record -j 4 --out build/wide/signoff_try``) passed every check and wrote the configuration's 17 figures to ``runs/signoff.csv``. ``make wide-signoff NUM_THREADS=8 CHECK_THREADS=4`` then ran sign-off at the release bars and the derivative's own checks. Between the two runs a comment change in ``rtl/act_gather_wide.sv`` came in, and synthesis gave the same netlist byte for byte, so nothing was laid out again. Release 1.2 was rebuilt in the same clone to its released checksum before both runs (``make start-def-check``).

.. code-block:: text

    figures: bench_array_utilization_pct=95.3 ... cell_area_um2=7764.9 wire_length_um=4.2348e+05 power_mw=70.647 period_ns=0.889 setup_slack_ns=0.0403 hold_slack_ns=0.003724 ...
    SIGNOFF PASS gemm_slice_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults

Targets
-------

.. code-block:: text

    wide_ir_vdd                  0.79% (at u_act_bank2.u_ram_clock_driver5774), at most 1.16%: met, not listed
    wide_ir_vss                  0.99% (at u_act_bank3.u_ram), at most 1.43%: met, not listed
    wide_power                   70.65 mW, at most 81.48 mW: met, not listed
    wide_slvt                    3.18% (1445 of 45409 cells), at most 32%: met, not listed
    wide_placed_cells            45409, at least 42500 and at most 57500: met, not listed
    check_targets: 5 met, 0 missed, pass

=============================== ===================== ===================== ===============================
Figure                          Release 1.2 (R13)     Derivative            Derivative's target
=============================== ===================== ===================== ===============================
setup at SS, both modes         +91.1 ps              +40.3 ps              0 or more
hold at FF, both modes          +10.0 ps              +3.7 ps               0 or more
drop on ``VDD``                 1.16%                 0.79%                 1.16%
drop on ``VSS``                 1.43%                 0.99%                 1.43%
power at the workload           81.48 mW              70.65 mW              81.48 mW
SLVT share                      7.3%                  3.2%                  32%
placed cells                    43,714                45,409                42,500 to 57,500
utilization at the floorplan    52.8%                 54.2%                 53% +/- 2%
array utilization, workload     94.9%                 95.3%                 90%
wire length                     358,474 um            423,480 um            --
=============================== ===================== ===================== ===============================

Release 1.2's figures are its record in ``runs/signoff.csv``, its placed cells and SLVT share those of release run R25. The derivative's power is lower because each SRAM's view gives the same energy for an access at either width and the six SRAMs draw 19.02 mW against the ten's 33.06 mW, and because its banks drive their read buffers in place of wires of 11 fF a net. Every figure through an SRAM rests on its typical-only view and is an estimate.

Power by group at the workload (``make wide-signoff-figures``): clock tree 6.67 mW, registers 7.65 mW, logic 7.09 mW, hold buffers 0.21 mW, SRAM cells 19.02 mW, and the 30 mW of SRAM supply that the limits add. The worst setup path at SS is an accumulate path (``u_mac_array.column[1].row[1].u_mac_cell.weight_operand[1]`` to ``product[14]``, +40.3 ps), and the worst hold at FF is the activation port's ``act_restart`` into ``u_act_ingress.discard`` (+3.7 ps). The SRAM pins keep +53.8 ps of setup at SS (``u_act_bank3.u_ram/ce_in``, from the read flags at the fetch band to the east pair) and +14.7 ps of hold at FF (``u_act_bank1.u_ram/addr_in[0]``).

Own checks
----------

Every own check passed on this layout: the floorplan check against release 1.2's final DEF (54.2% at the floorplan, 59.1% placed), the abstract's pins and obstructions above M7, scan shift through 16 chains of 679 to 680 flops, the four-state check on the RTL and the final netlist, both latency bounds at SS and FF, 45,409 placed cells with 3.2% SLVT, the bump sites, the six SRAM clocks on the tree and on the extracted layout, the banks' read-data load, the views against the layout and against sign-off's timing at SS and FF, the hand-off SPEF against sign-off's at SS, FF and TT, the SRAM pin slack, power by group and the targets.

The first run of the own checks failed the models' comparison at both corners, before any figure was compared:

.. code-block:: text

    Error: check_models.tcl, 21 check_models: sign-off read 2 SDC files, where one is compared

The derivative's modes read release 1.2's constraints and then the banks' derates, and the view checks took one file. They now read every file of sign-off's session in its order, which gives the same copy as before for one file, and the comparison passed:

.. code-block:: text

    check_models: SS pass, 4336 figures, none optimistic by more than 2 ps or 2% (gemm_slice_ss.lib against sign-off's timing)
    check_models: FF pass, 4336 figures, none optimistic by more than 2 ps or 2% (gemm_slice_ff.lib against sign-off's timing)

Not checked
-----------

The derivative was not rebuilt from a clean clone, and its final DEF's checksum is not pinned. The release's other configurations were not built again here; release 1.2's stage stamps in this clone are those of its build before the derivative's files were added.

Note added in release 1.8: this layout was built from the RTL before the activation ingress fix of review row W7, which lets an even beat move on while the write buffer is full. The layout on the fixed RTL was recorded again (``runs/signoff.csv``) and is the one that release run R37 signed off and pinned.
