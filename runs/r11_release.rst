R11: release 1.1 from a clean clone
===================================

Release 1.1 carries the view check of R10, the models written from the functional mode alone, the 10% margin on the SRAM's setup and hold times, the invariant of the arbiter's row-complete flag in the control unit test and the document check. The SRAM margin is a change of the constraints, so the layout was built again and signed off whole. A working run on the main checkout (``make signoff SIGNOFF_BARS= SIGNOFF_FLAGS=--record``) renewed the sign-off record on that layout, and commit aee344e holds the record. The release run then cloned aee344e afresh, with an empty ``build/`` and an empty home folder, and ran ``make signoff NUM_THREADS=8 CHECK_THREADS=8``, which builds synthesis, the layout and every view and runs sign-off at the release bars and then every own check.

Verdict
-------

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  slack        36 of 36 items passed, 204 s
    PASS  lvs          7 of 7 items passed, 249 s
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  drc          3 of 3 items passed, 1193 s
    PASS  gatesim      24 of 24 items passed, 1212 s
    PASS  mutants      2 of 2 items passed, 1356 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gemm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on the same layout:

.. code-block:: text

    check_floorplan: pass  scan chains: lengths 624 624 624 624 624 624 624 624 624 624 624 624 624 623 623 623, 9981 of 9981 scan flops chained 
    check_floorplan: all checks passed
    scan shift: PASS, 16 chains of 624 flops at most
    x after reset: PASS on rtl
    x after reset: PASS on build/final/gemm_slice.v
    latency_bounds: SS, gemm_slice.def, clk 889 ps
    latency_bounds: pass
    latency_bounds: FF, gemm_slice.def, clk 889 ps
    latency_bounds: pass
    cells-check: 46749 placed cells, -6.5% from 50000 (within 15%)
    vt-check: 5214 of 46749 cells are SLVT, 11.2% (at most 32%)
    bump_sites: pass, the 162 VDD, 180 VSS sites in signoff/gemm_slice.toml match the layout's M9 straps
    check_views: SS pass, 4340 figures within 2 ps or 2%, pins and obstructions as laid out (gemm_slice_ss.lib)
    check_views: FF pass, 4340 figures within 2 ps or 2%, pins and obstructions as laid out (gemm_slice_ff.lib)
    check_docs: 19 of 19 files parse without a warning

``make signoff`` exited 0, and every figure equalled that of the working run on the main checkout, the models byte for byte. The block is signed off. The README's picture (``doc/layout.png``) is this run's layout.

Before and after
----------------

=============================== ============= =============
Figure                          R09           R11
=============================== ============= =============
setup slack, worst (SS)         +73.5 ps      +99.0 ps
setup slack in ``shift`` (SS)   +4,617.2 ps   +4,636.2 ps
hold slack, worst (FF)          +11.9 ps      +13.9 ps
static drop, VDD                1.46%         1.30%
static drop, VSS                1.79%         1.54%
synthesized cells               37,633        37,614
placed cells                    46,375        46,749
hold buffers                    4,182         4,723
cell area                       7,554 um2     7,585 um2
wire length                     367,356 um    363,932 um
power at the workload           81.3 mW       81.6 mW
clock skew (sign-off)           33.8 ps       37.0 ps
skew G, U, S (flow)             41.3, 21.8,   42.9, 14.7,
                                74.8 ps       76.0 ps
SLVT share                      6.0%          11.2%
view check, SS misses           240 of 2,172  0 of 4,340
view check, FF misses           151 of 2,172  0 of 4,340
view check, largest difference  -20.2 ps      1.6 ps
=============================== ============= =============

Setup at SS gained 25 ps, and the worst path is in the array again, from a multiply-accumulate cell's product register to its sum (``u_mac_array.column[4].row[0]``), where R09's ran from the ``rt_valid`` port. The SRAM margin adds 5 ps to each SRAM pin's setup and hold requirement, and the worst SRAM pin keeps +114 ps of setup at SS and +32 ps of hold at FF on R09's layout. The hold buffers rose by 541. The pins at which the repair's chains end are about as many at the SRAMs as in R09 (near 190 in each), so the margin does not explain most of the rise. The rest is spread over flip-flop data and scan pins and 51 output ports, which R09's chains did not reach, and its cause was not found. The SLVT share nearly doubled with the same repair settings, and stays far under its limit of 32%.

Not checked
-----------

Paths and power through the SRAMs rest on their typical-only view and are estimates. The release bars' faults entry is not applicable, since the configuration lists no fault. The mutant ``lane_pop[43]`` of sign-off's draw survives within the bars (see the verification notes).
