R09: release run from a clean clone
===================================

The fix of review finding T1 (the arbiter's row-complete flag), the scan chains in clock-tree order with the delayed ``ctl_clk`` tree of R08, the resets timed on the scan clock in shift, and the new own checks were built from a fresh clone of commit 505d1f1 with an empty ``build/``, by ``make signoff NUM_THREADS=8 CHECK_THREADS=4 SIGNOFF_FLAGS=--record``. Synthesis, the layout, the views and the own checks ran, and the layout matched, figure for figure, a working build of the same inputs in the main checkout. Sign-off itself refused to start, because a release run compares its figures with the record and cannot write it (``CI and releases compare figures with the record; write it in a run of your own``).

The record was therefore renewed first, by ``signoff run --only routing,slack,exceptions --record`` on that clone's layout, for the four figures that had moved beyond 2% since R07: setup slack, wire length, and the exceptions and the endpoints they cover, which fell with the shift mode's reset budgets. The clone was then brought to commit 25479d1, which adds the renewed ``runs/signoff.csv`` and documents only, and ``make signoff NUM_THREADS=8 CHECK_THREADS=8`` ran sign-off at the release bars and every own check on the same build, which make left as it was. A working whole run on the main checkout's identical layout, not recorded, had passed every check but those that a bench change during that run and the old record broke.

Commit e8fc13d came after the run and changes only the equivalence job of CI's placed netlist, which sign-off does not read. The commits after it change documents and one comment in the view script. CI passed on e8fc13d from a fresh clone with an empty home folder, in about 20 minutes.

Verdict
-------

Sign-off at the release bars passed every check that it judges. Of the own checks, which ran after it in the same make signoff and printed the same lines as in the first clean-clone attempt, only the view check failed, so make signoff exited 2:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 338 s
    PASS  lvs          7 of 7 items passed, 423 s
    PASS  ir           2 of 2 items passed, 1464 s
    PASS  gatesim      24 of 24 items passed, 1479 s
    PASS  drc          3 of 3 items passed, 1531 s
    PASS  mutants      2 of 2 items passed, 1644 s
    PASS  record       19 of 19 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS gemm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

=============================== ============= =============
Figure                          R07           R09
=============================== ============= =============
setup slack, worst              +102.4 ps     +73.5 ps
hold slack, worst (FF)          +6.1 ps       +11.9 ps
static drop, VDD                1.38%         1.46%
static drop, VSS                1.69%         1.79%
synthesized cells               37,561        37,633
placed cells                    47,299        46,375
hold buffers                    5,228         4,182
cell area                       7,648 um2     7,554 um2
wire length                     346,123 um    367,356 um
power at the workload           81.7 mW       81.3 mW
clock skew                      37.7 ps       33.8 ps
SLVT share                      8.8%          6.0%
=============================== ============= =============

Setup slack fell by 29 ps. The worst setup path at SS now runs from the input port ``rt_valid`` to the enable of a clock gate (+73.5 ps), with ``res_ready`` into the result skid gate next (+81.3 ps), so the port budgets, not the array, set it. Hold at FF rose by 5.8 ps with 20% fewer hold buffers than R07 (4,182 against 5,228).

Shift mode
----------

Setup in ``shift`` had +4,617.2 ps at SS, from sign-off's own report (``timing/shift/SS/setup.rpt``). The worst path runs from a chain's lockup latch, open on the falling scan clock at 5 ns, through seven hold buffers into the next flip-flop's scan input:

.. code-block:: text

    Startpoint: scan_lockup_6 (negative level-sensitive latch clocked by ctl_clk)
    Endpoint: u_group_arbiter.pair_done_slot[6]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
                                  5.5063   data arrival time
                                 10.1235   data required time
                                  4.6172   slack (MET)

Hold buffers and the SRAM clock group
-------------------------------------

R08's run D ended with 2,640 hold buffers, and R09 with 4,182. The cause is not found. At the clock tree stage R09's repair found 852 ends that miss hold, fewer than run D's 979, but put in 2,900 buffers there against D's 1,326, so each end took a deeper repair. Three inputs differ between the two: the T1 fix in the arbiter (72 cells), the resets timed with hold as scan inputs in ``shift``, and the ``ctl_clk`` delay, where the deficit rule stopped at 2 buffers (82.2 ps ahead of ``clk``) rather than 3. R09's hold buffers drive 1,661 flip-flop data pins and 226 scan inputs outside the repair's own chains. No run separated the three inputs.

The SRAM clock pins spread over 74.8 ps at SS, where the tree's target of 35 ps binds only the sinks that the tree builder balances. The SRAMs are taken off the tree before it is built and each is then hung, through a buffer of its own at its pin, on the leaf net with the register nearest to it. Nothing balances the SRAMs against each other or against the registers, and their late arrivals run from 173.1 ps (``u_wgt_buf1``) to 248.1 ps (``u_act_bank6``), against 253.9 ps for the registers without a clock gate. The spread is therefore not a target that was missed but a result of the hook-up rule, whose comment expected the SRAMs about level with the gated registers. Every path into and out of the SRAMs is timed with these arrivals, and the worst SRAM pin keeps +114 ps of setup at SS and +32 ps of hold at FF with the 10% margin on the SRAM's setup and hold times. The early SRAM clock costs hold buffers ahead of the SRAM pins, and balancing it is left open.

Own checks
----------

The own checks' result lines, as printed on this layout by ``make own-checks`` in the first clean-clone attempt (the x check's output lines are those of the final netlist):

.. code-block:: text

    latency_bounds: SS, gemm_slice.def, clk 889 ps
    freeze 1  ready register to drain occupancy        SS  setup    465.2 ps  hold    175.9 ps  ends 5/5
    weight 1  read address to SRAM pins                SS  setup    304.3 ps  hold    177.0 ps  ends 18/18
    weight 4  broadcast to every operand register      SS  setup    533.4 ps  hold     84.8 ps  ends 320/320
    latency_bounds: pass
    latency_bounds: FF, gemm_slice.def, clk 889 ps
    weight 3  capture to column broadcast register     FF  setup    635.9 ps  hold     18.7 ps  ends 64/64
    latency_bounds: pass
    check_floorplan: pass  utilization: 52.8% of the core at the floorplan (cells 6040.6 um2, SRAMs 7022.4 um2), target 53.0%
    check_floorplan: pass  south order: west to east: rt_ 2.0-11.1, act_ 12.2-49.2, res_ 50.2-186.2, wgt_ 187.2-223.7 um
    check_floorplan: pass  scan chains: lengths 624 624 624 624 624 624 624 624 624 624 624 624 624 623 623 623, 9981 of 9981 scan flops chained
    check_floorplan: all checks passed
    chain 0 length 624 true: 0 of 64 bits wrong
    chain 13 length 623 inverted: 0 of 65 bits wrong
    scan shift: PASS, 16 chains of 624 flops at most
    rt_ready: known in cycles 7 to 71, unknown last in cycle 3
    csr_irq: known in cycles 7 to 71, unknown last in cycle 6
    x after reset: PASS on rtl
    x after reset: PASS on build/final/gemm_slice.v
    cells-check: 46375 placed cells, -7.2% from 50000 (within 15%)
    vt-check: 2805 of 46375 cells are SLVT, 6.0% (at most 32%)
    bump_sites: pass, the 162 VDD, 180 VSS sites in signoff/gemm_slice.toml match the layout's M9 straps
    check_views: SS FAIL, 240 of 2172 figures off or unmatched, 0 other faults (gemm_slice_ss.lib)
    check_views: FF FAIL, 151 of 2172 figures off or unmatched, 0 other faults (gemm_slice_ff.lib)

The view check fails, and stands in ``signoff/pending``. At SS 240 of 2,172 figures and at FF 151 lie outside 2 ps or 2% of flat timing, by -20 to +18 ps at SS and -9 to +10 ps at FF. The pins, the obstructions and the clock pins' capacitance agree. Most of the misses are arcs of ``ctl_clk`` at the ``csr_`` port, and the rising-data setup arcs of the stream inputs read about 4 ps high at SS. The writer of the models warns that the generated clock ``ctl_clk`` has no path from its master, which is the likely cause, but it was not settled in this run.

Not checked
-----------

Paths and power through the SRAMs rest on their typical-only view and are estimates. The release bars' faults entry is not applicable, since the configuration lists no fault.
