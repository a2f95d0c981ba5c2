R09: release run from a clean clone
===================================

The fix of review finding T1 (the arbiter's row-complete flag), the scan chains in clock-tree order with the delayed ``ctl_clk`` tree of R08, the resets timed on the scan clock in shift, and the new own checks were built together from a clean clone of commit @COMMIT@ with an empty ``build/``, by ``make signoff NUM_THREADS=8 CHECK_THREADS=4`` at the release bars. The flow reproduced, figure for figure, a working build of the same inputs in the main checkout, and a working whole run on that build (not recorded) had passed every check but those that the bench's mid-run change and the record broke.

A first clean-clone attempt asked for ``--release --record`` together, which sign-off refuses, since a release compares its figures with the record. The record was therefore renewed first, by ``signoff run --only routing,slack,exceptions --record`` on the clean clone's layout, for the four figures that had moved beyond 2% since R07 (setup slack, wire length, the exceptions and the endpoints they cover, the last two from the shift mode's reset budgets), and ``runs/signoff.csv`` was committed before the release run.

Verdict
-------

@VERDICT_LINES@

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

Setup slack fell by 29 ps. The worst setup path at SS now runs from the input port ``rt_valid`` to the enable of a clock gate (+73.5 ps), with ``res_ready`` into the result skid gate next (+81.3 ps), so the port budgets, not the array, set it. Hold at FF rose by 5.8 ps with half the hold buffers of R07.

Own checks
----------

.. code-block:: text

@OWN_LINES@

The view check fails, and stands in ``signoff/pending``. At SS 240 of 2,172 figures and at FF 151 lie outside 2 ps or 2% of flat timing, by -20 to +18 ps at SS and -9 to +10 ps at FF. The pins, the obstructions and the clock pins' capacitance agree. Most of the misses are arcs of ``ctl_clk`` at the ``csr_`` port, and the rising-data setup arcs of the stream inputs read about 4 ps high at SS. The writer of the models warns that the generated clock ``ctl_clk`` has no path from its master, which is the likely cause, but it was not settled in this run.

Not checked
-----------

Paths and power through the SRAMs rest on their typical-only view and are estimates. The release bars' faults entry is not applicable, since the configuration lists no fault.
