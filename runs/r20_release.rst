R20: release 1.4, three configurations from a clean clone
=========================================================

A fresh clone of commit 27e6c62 with an empty build folder and an empty home folder ran ``make -k -j3 signoff NUM_THREADS=8 CHECK_THREADS=4``, which built release 1.2, revision 2 (the reworked ECO) and the 1,250 MHz grade side by side, signed each off at the release bars and ran each one's own checks. It took 46.9 minutes and exited 0. Release 1.2's final DEF was rebuilt byte for byte (``make start-def-check``, twice, before revision 2's and the grade's sign-off):

.. code-block:: text

    sha256sum --check --strict signoff/release_1_2_final_def.sha256
    build/final/gemm_slice.def: OK

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS gemm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_slice_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

============================================ ==================== ==================== ====================
Figure                                       Release 1.2          Revision 2           1,250 MHz grade
============================================ ==================== ==================== ====================
clock                                        889 ps               889 ps               800 ps
setup slack at SS, ``func``                  +91.1 ps             +91.1 ps             +76.4 ps
setup slack at SS, ``shift``                 +4,491.0 ps          +4,485.9 ps          +4,229.2 ps
hold slack at FF, both modes                 +10.0 ps             +10.0 ps             +7.7 ps
latency bounds (3 and 4 cycles), SS and FF   pass                 pass                 pass, at 800 ps
scan chains                                  16, 623 to 624       16, 623 to 628       16, 623 to 624
placed cells                                 43,714               43,988               45,227
hold buffers                                 1,607                1,591                1,446
SLVT share                                   7.3%                 7.4%                 15.4%
IR drop ``VDD``, ``VSS``                     1.16%, 1.43%         1.16%, 1.43%         1.53%, 1.87%
power at the workload                        81.48 mW             81.56 mW             91.37 mW
array utilization, workload                  94.9%                94.9%                94.9%
wire length                                  358,474 um           364,808 um           376,959 um
============================================ ==================== ==================== ====================

The grade's figures equal those of run R19, and revision 2's those of run R16. Every own check passed on each layout: for the grade the floorplan check against release 1.2's rows (53.0% at the floorplan, 57.5% placed against 62%), pins and obstructions above M7 equal to release 1.2's, scan shift, the reset check at 800 ps, the latency bounds, cells, SLVT and hold buffers, bump sites, SRAM clocks on the tree and on the extracted layout (launch registers at most 12.8 ps ahead against 27 ps), the views and models at SS and FF, the SPEF at SS, FF and TT, SRAM pin slack, power by group and hold classes.

The grade's classes
-------------------

The classes of the starting point (run R17, release 1.2's layout timed at 800 ps) against the grade, setup at SS, worst slack and the ends under 100 ps (``make slack-classes``):

===================================== ================== ================== =====================================================
Class                                 R17                R20                Fix that gained it
===================================== ================== ================== =====================================================
multiply-accumulate                   +2.1 ps, 681       +97.8 ps, 2        synthesis at 800 ps, repair at the flow's aim
stream ports                          +19.8 ps, 41       +76.4 ps, 10       synthesis at 800 ps; no useful skew on port registers
AXI4-Lite ports                       +56.7 ps, 7        +135.3 ps, 0       synthesis at 1,600 ps for ``ctl_clk``
clock gate enables                    +62.4 ps, 38       +148.8 ps, 0       repair
arbiter                               +73.8 ps, 17       +120.1 ps, 0       synthesis at 800 ps, repair
register file                         +74.4 ps, 4        +120.7 ps, 0       synthesis at 1,600 ps, repair
SRAM inputs                           +99.3 ps, 1        +184.8 ps, 0       repair; SRAM taps trimmed after the tree's repair
SRAM read to gather                   +194.1 ps, 0       +332.7 ps, 0       none needed
``clk``/``ctl_clk`` crossings         +209.5 ps, 0       +283.1 ps, 0       none needed
===================================== ================== ================== =====================================================

The gains cannot be split between synthesis and repair, since no run placed the grade's netlist without the other.

Note added at release 1.6: the grade uses no useful skew, so "no useful skew on port registers" in the stream ports' row is not a fix, and that class gained from synthesis at 800 ps alone (review finding M16). The row had been shortened after the release and stands here as released. Hold at FF keeps at least +7.7 ps in every class.

Worst paths at SS
-----------------

The worst setup path at SS is the stream input ``res_ready`` into ``u_res_egress.in_ready``, through four hold buffers that the hold repair put on the port path, with +76.4 ps; the worst hold path at FF is a scan hop in the result egress, ``res_data[56]`` to ``res_data[57]``, with +7.7 ps. Both are printed in full in R19's record, whose layout this run rebuilt unchanged. The worst at SS in each mode and group, as sign-off's reports give them:

.. code-block:: text

    func SS setup: 0.0764 ns
    func SS hold: 0.0239 ns
    shift SS setup: 4.2292 ns
    shift SS hold: 0.0239 ns

The grade's layout
------------------

.. image:: r20_grade_layout.png
   :alt: the 1,250 MHz grade's routed layout, with release 1.2's floorplan

The grade's routed layout from this run, with release 1.2's SRAM row, channels and pins.

Time
----

The three configurations shared the 15 cores: two flows of eight threads ran at once for about ten minutes, and three sign-off runs of four at once. The 46.9 minutes fit a working session, so the configurations need not be split across runs. Each can also run alone: ``make release-signoff``, ``make rev2-signoff`` and ``make grade-signoff``.
