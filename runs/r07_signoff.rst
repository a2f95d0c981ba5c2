R07: whole sign-off run with the denser mesh
============================================

The layout of R06 (M8 and M9 on a 10 um pitch) was built from commit d745b63 with ``make final views`` and signed off whole (``signoff run signoff/gemm_slice.toml -j 8 --record``, 27 minutes), with each bump fed over its pad. Every check passed, and the run recorded its figures in ``runs/signoff.csv``.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 69 s
  PASS  structure    7 of 7 items passed, 74 s
  PASS  design       14 of 14 items passed, 79 s
  PASS  parasitics   3 of 3 items passed, 273 s
  PASS  electrical   13 of 13 items passed, 274 s
  PASS  crossings    6 of 6 items passed, 280 s
  PASS  placement    4 of 4 items passed, 281 s
  PASS  slack        36 of 36 items passed, 285 s
  PASS  corners      11 of 11 items passed, 286 s
  PASS  grid         7 of 7 items passed, 311 s
  PASS  lvs          7 of 7 items passed, 351 s
  PASS  macros       7 of 7 items passed, 543 s
  PASS  routing      5 of 5 items passed, 809 s
  PASS  exceptions   3 of 3 items passed, 846 s
  PASS  constrained  19 of 19 items passed, 847 s
  PASS  clocks       16 of 16 items passed, 847 s
  PASS  sdc          21 of 21 items passed, 848 s
  PASS  power        4 of 4 items passed, 872 s
  PASS  equiv        6 of 6 items passed, 914 s
  PASS  bench        16 of 16 items passed, 915 s
  PASS  coverage     3 of 3 items passed, 1181 s
  PASS  rtl          7 of 7 items passed, 1306 s
  PASS  ir           2 of 2 items passed, 1314 s
  PASS  gatesim      24 of 24 items passed, 1449 s
  PASS  drc          3 of 3 items passed, 1472 s
  PASS  mutants      2 of 2 items passed, 1616 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gemm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, le

=============================== ============= =============
Figure                          R05           R07
=============================== ============= =============
setup slack, worst              +103.8 ps     +102.4 ps
hold slack, worst (FF)          +7.6 ps       +6.1 ps
static drop, VDD                4.01%         1.38%
static drop, VSS                5.19%         1.69%
placed cells                    46,421        47,299
cell area                       7,576 um2     7,648 um2
power at the workload           81.6 mW       81.7 mW
clock skew                      34.7 ps       37.7 ps
=============================== ============= =============

Per mode and corner, setup slack was +102 ps (func, SS), +232 ps (TT) and +299 ps (FF), and +574 ps in shift at SS. Hold slack was +25.9 ps at SS and +6.1 ps at FF in both modes. The project's own checks (``make own-checks``) passed on the same layout: the floorplan and scan targets, the scan shift through all 16 chains, no unknown control output after reset on the RTL and the final netlist, every hop of both latency bounds at SS and FF, 47,299 placed cells (5.4% under 50,000) and an SLVT share of 8.8%.

Three mutants of the draw still survive (listed in the verification document), within the check's bars. The wider mesh added no DRC marker beyond the stock classes.

Own checks
----------

The result lines of ``make own-checks`` on this layout, as the checks printed them (the x check's lines are those
of the final netlist):

.. code-block:: text

    latency_bounds: SS, gemm_slice.def, clk 889 ps
    freeze 1  ready register to drain occupancy        SS  setup    412.9 ps  hold    182.3 ps  ends 5/5
    freeze 5  replicas to capture and broadcast gates  SS  setup    516.0 ps  hold    216.3 ps  ends 13/13
    weight 1  read address to SRAM pins                SS  setup    255.8 ps  hold    147.3 ps  ends 18/18
    weight 4  broadcast to every operand register      SS  setup    566.5 ps  hold     69.4 ps  ends 320/320
    latency_bounds: pass
    latency_bounds: FF, gemm_slice.def, clk 889 ps
    weight 3  capture to column broadcast register     FF  setup    601.9 ps  hold     20.6 ps  ends 64/64
    latency_bounds: pass
    check_floorplan: pass  utilization: 52.8% of the core at the floorplan (cells 6039.4 um2, SRAMs 7022.4 um2), target 53.0%
    check_floorplan: pass  south order: west to east: rt_ 2.0-11.1, act_ 12.2-49.2, res_ 50.2-186.2, wgt_ 187.2-223.7 um
    check_floorplan: pass  scan chains: lengths 624 624 624 624 624 624 624 624 624 624 624 624 624 623 623 623, 9981 of 9981 scan flops chained
    check_floorplan: all checks passed
    chain 0 length 624 true: 0 of 64 bits wrong
    chain 13 length 623 inverted: 0 of 65 bits wrong
    SCAN SHIFT PASS
    rt_ready: known in cycles 7 to 71, unknown last in cycle 3
    csr_irq: known in cycles 7 to 71, unknown last in cycle 6
    X AFTER RESET PASS

The other chains read 0 bits wrong as well, and the other control outputs were known from cycle 7.
