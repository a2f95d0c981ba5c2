R41: release 1.2's SRAM taps trimmed after the tree's repair
=============================================================

CI on commit f1fd18f, the commit of release run R40, failed ``make clock-check`` on release 1.2's clock tree database. The release run had passed, because release 1.2's own checks ran only the check on the extracted layout (``make clock-check-final``), not the one on the tree. This run found the cause, moved the SRAM trim that the grade, the base and the derivative already had into the tree stage of every configuration, laid out release 1.2 and revision 2 again, and signed both off at the working bars with ``--record``.

The miss
--------

CI's lines, from a clean clone of f1fd18f with the layout built to the tree stage:

.. code-block:: text

    clock_checks: FAIL u_act_bank6.u_ram at 103.0 ps at FF, leads the ungated registers by 60.8 ps, band 40.0 to 60.0
    clock_checks: FAIL u_act_bank7.u_ram at 103.7 ps at FF, leads the ungated registers by 60.1 ps, band 40.0 to 60.0
    clock_checks: FAIL u_wgt_buf1.u_ram at 100.8 ps at FF, leads the ungated registers by 63.0 ps, band 40.0 to 60.0
    clock_checks: pass SRAM clocks spread over 13.8 ps at FF, bound 20.0
    clock_checks: pass SRAM clocks lead the ungated registers by 55.8 ps at FF on average, planned 50.0

R40's tree database is the same: a clean build of f1fd18f in this run gave a placed DEF equal to R40's byte for byte, and the tree stage the same lines.

Cause
-----

The tree stage taps each SRAM against the ungated registers' mean as the tree builder leaves it. On release 1.2 that mean read 150.9 ps at FF, and the taps gave the SRAMs leads of 37.4 to 52.1 ps. The repair and legalization that follow in the same stage moved the mean to 163.8 ps, while the SRAMs moved by at most 2 ps, so every lead grew by about 12 ps and three left the band. The grade met the same effect in run R18, and its step after the repair (run R19, made two-way in release 1.5) measured the mean again and trimmed each tap; the base and the derivative used the grade's step through a hook of their own. Release 1.2's stage had no such step, since its layout was kept as released while the grade's step was written.

Fix
---

Commit e142f7f makes the grade's step, unchanged, a part of the tree stage of every configuration (``flow/sram_trim.tcl``), and removes the three hooks that sourced it. Release 1.2's stage now prints:

.. code-block:: text

    cts: ungated registers at 163.8 ps at FF after the repair
    cts: u_act_bank5.u_ram would lead by 39.3 ps after the step, so it is taken back
    cts: u_act_bank5.u_ram leads by 56.4 ps at FF, 0 trim buffers added, 0 delay buffers taken out
    cts: u_act_bank6.u_ram leads by 46.7 ps at FF, 1 trim buffers added, 0 delay buffers taken out
    cts: u_act_bank7.u_ram leads by 46.1 ps at FF, 1 trim buffers added, 0 delay buffers taken out
    cts: u_wgt_buf1.u_ram leads by 45.3 ps at FF, 1 trim buffers added, 0 delay buffers taken out

``make clock-check`` on the new tree database passed: leads of 44.8 to 57.1 ps, a spread of 12.3 ps and a mean lead of 51.1 ps at FF. After routing every SRAM led by 42.8 to 56.5 ps, so the final ECO stage kept the database as it was. ``make own-checks`` now holds release 1.2's tree to the band too.

Layouts
-------

Release 1.2 and revision 2 changed; the grade, the base, revision 3 and the derivative did not. The tree stage of those four ran again, since its script changed, and their final DEFs came out at their pinned checksums (``make grade-def-check``, ``spares-def-check``, ``rev3-def-check`` and ``wide-def-check`` passed). Revision 2's removal list and ``[frozen]`` except list were derived again from release 1.2's new netlist: the same 140 start cells, of which three hold buffers carry new names and one decode gate another threshold. Revision 2's ECO reroutes 788 nets, against its goal of at most 800. Both final DEFs have new pinned checksums.

Sign-off at the working bars
----------------------------

``make -k -j2 release-signoff rev2-signoff SIGNOFF_BARS= SIGNOFF_FLAGS=--record CHECK_THREADS=4`` in the working tree, 01:55 to 02:54 UTC:

.. code-block:: text

    SIGNOFF PASS gemm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemm_slice_rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============== ========== ============ ========= ============== ============== ====== ========= ==========
Configuration   Setup SS   Shift SS     Hold FF   Drop VDD       Drop VSS       SLVT   Cells     Power
=============== ========== ============ ========= ============== ============== ====== ========= ==========
release 1.2     +107.4 ps  +4,623.2 ps  +8.7 ps   1.39%          1.77%          10.4%  43,783    81.49 mW
revision 2      +17.0 ps   +4,620.2 ps  +2.3 ps   1.44%          1.77%          10.3%  44,008    81.57 mW
=============== ========== ============ ========= ============== ============== ====== ========= ==========

Against R39's layouts, release 1.2's drop fell from 1.42% to 1.39% on ``VDD`` and from 1.78% to 1.77% on ``VSS``, still at the input buffer ``input5532`` and at ``u_act_bank6``'s SRAM clock buffer, and its hold buffers rose from 1,480 to 1,581. Revision 2's worst setup slack rose from +6.3 to +17.0 ps. Every own check of both passed, the tree check, the latency check (3 and 4 stages), the DEF pins and the targets checks (release 1.2 5 met, revision 2 2 met) among them.

CI
--

``.ci/run`` on a clean clone of eab828b, with an empty home folder, passed in 24 minutes 20 seconds (01:55:47 to 02:20:07 UTC), its tree check among the rest (leads of 44.8 to 57.1 ps, as above). The next commit, d87ecef, adds only the sign-off records of this run.

Not checked
-----------

- The grade's, the base's, revision 3's and the derivative's sign-off were not run again here, since their final DEFs equal those that R40 signed off; release run R42 runs them.
- Why the repair moves the ungated mean by about 12 ps while the SRAMs stay was not traced further than the figures above.
