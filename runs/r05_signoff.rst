R05: whole sign-off run at 5 rows
=================================

The frozen RTL was taken through every stage with ``make final views`` (6 min 52 s with 8 threads) and the whole sign-off run followed (``signoff run signoff/gemm_slice.toml -j 8 --record``, 24 minutes). It recorded its main figures in ``runs/signoff.csv``. Every check passed but the static IR drop.

::

  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  crossings    6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 4.0127 % (at most 3), 28.1 mV at clockgate$_667 (110.484, 76.41)
        fail drop/VSS: 5.1907 % (at most 3), 36.3 mV at u_act_bank6.u_ram_clock_buffer5949 (197.154, 111.78)
  figures: setup_slack_ns=0.10375 hold_slack_ns=0.007581 power_mw=81.633 placed_cells=46421
           clock_skew_ns=0.0347 port_skew_ns=0.0187 clock_slew_ps=37.2 drc_violations=0

=============================== ===========
Figure                          Value
=============================== ===========
setup slack, worst mode/corner  +103.8 ps
hold slack, worst mode/corner   +7.6 ps
placed cells                    46,421
cell area                       7,576 um2
utilization after routing       59.4%
power at the workload           81.6 mW, of which 63.0 mW in the SRAMs
clock skew                      34.7 ps
DRC markers beyond stock        0
=============================== ===========

The drop is spread over the whole die rather than at one spot: cells at the rows of the bump sites already see 15 mV on VSS, and the worst lie in the top rows beside the SRAMs, 31 um from the nearest VSS bump row. The block draws 3.2 W/mm2, twice the density for which the platform's grid was sized, and two thirds of it in the SRAM row along the north edge. Each bump was fed as one point on a 1.6 um M9 strap, with the M8 and M9 mesh on a 20 um pitch. R06 follows with a denser mesh and each bump fed over its pad.

Also run on this layout, by ``make own-checks``: the scan shift through all 16 chains passed, no control output was unknown after reset on the RTL or the final netlist, every hop of both latency bounds met setup and hold at SS and FF, the placed cell count was 46,421 (7.2% under 50,000) and the SLVT share 9.3%. The checks' own result lines of this run were not kept, and its layout was not rebuilt to print them again.
