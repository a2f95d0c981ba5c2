R12: the timing models against sign-off's timer
===============================================

The view check of R10 times the layout and each model in the router's timer, so it shows that the models were extracted faithfully, but not that a cluster timing them in the open timer of the sign-off command is safe. A second comparison was added to ``make views-check`` (``models-check-ss`` and ``-ff``). It times sign-off's own layout, parasitics, libraries and functional SDC flat in openroad, read as sign-off reads them, and then each model as the one cell of a wrapper, and it fails where a model is more optimistic than flat timing by more than 2 ps or 2%. The run used the release 1.1 layout (R11's commit, built afresh with the same figures) and its completed sign-off output.

Release 1.1's models
--------------------

Both models failed. The router's-timer check passed on the same files, within 1.6 ps.

.. code-block:: text

    check_models: SS setup         856 figures, largest optimism +2.8 ps (scan_in[0] setup clk/rise fall, driver 0ps), largest pessimism +10.8 ps
    check_models: SS hold          848 figures, largest optimism +4.6 ps (scan_in[6] hold clk/rise rise, driver BUFx4_ASAP7_75t_L), largest pessimism +18.1 ps
    check_models: SS late_output  1316 figures, largest optimism +2.1 ps (res_data[222] clock_out_late clk/rise rise, driver 0ps), largest pessimism +14.2 ps
    check_models: SS early_output 1316 figures, largest optimism +13.0 ps (csr_awready clock_out_early ctl_clk/rise rise, driver 0ps), largest pessimism +2.1 ps
    check_models: SS miss csr_awready clock_out_early ctl_clk/rise fall, driver 0ps: model 396.8 ps, flat 385.5 ps, optimistic by 11.3 (allowed 7.7)
    check_models: SS FAIL, 113 figures optimistic or unmatched, 0 other faults (gemm_slice_ss.lib against sign-off's timing)
    check_models: FF FAIL, 23 figures optimistic or unmatched, 0 other faults (gemm_slice_ff.lib against sign-off's timing)

The misses at SS are 99 hold requirements (``wgt_data``, ``scan_in``, ``wgt_expert``, ``wgt_pass``, ``wgt_first``, ``csr_awvalid``), 10 early clock-to-output figures (``csr_awready``, ``csr_bresp``, ``res_data``) and 4 setup requirements of ``scan_in[0]``. Release 1.1's statement that the models match flat timing within 2 ps or 2% therefore holds for the router's timer only.

Cause
-----

The path to ``csr_awready`` holds no AO or OA cell, so the arc readings of R10 cannot explain it. Timed in openroad on the router's extraction (``7_eco.spef``) in place of sign-off's, its early arrival is 397.2 ps against 385.5 ps, which is the model's figure. The output net of ``_41038_`` carries 7.3 fF in the router's extraction and 6.3 fF in sign-off's. Over the whole layout the router's extraction gives each net a median 14.7% more capacitance (10th to 90th percentile 7.1% to 30.8%), 57.0 pF against 52.4 pF in all. The models were written from that extraction, which was also the hand-off SPEF, so their paths are slow. The early clock-to-output arcs come out late, and hold requirements and the setup requirements of short paths come out low.

The router's timer is not the cause. Timed in openroad on the router's extraction, release 1.1's SS model passed, with a largest optimism of 1.4 ps (``scan_in[4]`` hold).

Fix
---

``flow/views_parasitics.tcl`` extracts the final DEF in openroad with the platform's extraction rules and via resistances. On this layout it gave sign-off's ``SS.spef`` line for line, past the header, in about 25 s. The hand-off SPEF is now that extraction, and the router's timer writes both models and both constraint files from it. Timed on the same parasitics, the router's timer wrote models that are at most 1.4 ps optimistic, so only the extraction moved to openroad.

.. code-block:: text

    check_models: SS setup         856 figures, largest optimism +0.3 ps (csr_wdata[3] setup ctl_clk/rise fall, driver BUFx4_ASAP7_75t_L), largest pessimism +9.7 ps (csr_arvalid setup ctl_clk/rise rise, driver BUFx4_ASAP7_75t_L)
    check_models: SS hold          848 figures, largest optimism +1.2 ps (scan_in[4] hold clk/rise rise, driver BUFx4_ASAP7_75t_L), largest pessimism +20.1 ps (csr_araddr[9] hold ctl_clk/rise fall, driver BUFx4_ASAP7_75t_L)
    check_models: SS late_output  1316 figures, largest optimism +0.2 ps (csr_bvalid clock_out_late ctl_clk/rise fall, driver 0ps), largest pessimism +0.9 ps (scan_out[11] clock_out_late clk/rise fall, driver 0ps)
    check_models: SS early_output 1316 figures, largest optimism +0.1 ps (scan_out[12] clock_out_early clk/rise fall, driver 0ps), largest pessimism +0.6 ps (csr_arready clock_out_early ctl_clk/rise fall, driver 0ps)
    check_models: SS pass, 4336 figures, none optimistic by more than 2 ps or 2% (gemm_slice_ss.lib against sign-off's timing)
    check_models: FF pass, 4336 figures, none optimistic by more than 2 ps or 2% (gemm_slice_ff.lib against sign-off's timing)
    check_views: SS pass, 4340 figures within 2 ps or 2%, pins and obstructions as laid out (gemm_slice_ss.lib)
    check_views: FF pass, 4340 figures within 2 ps or 2%, pins and obstructions as laid out (gemm_slice_ff.lib)

The new check was seen to fail on a copy of the fixed SS model with the ``act_first`` ``hold_rising`` rise table 5 ps low (two misses, optimistic by 5.0 and 5.1 ps), on which the router's-timer check failed too, and on a missing sign-off output folder.

============================================ ================== ==================
Figure, against sign-off's timing            Release 1.1 models Fixed models
============================================ ================== ==================
optimistic figures at SS                     113 of 4,336       0 of 4,336
optimistic figures at FF                     23 of 4,336        0 of 4,336
largest optimism, SS                         13.0 ps            1.2 ps
largest optimism, FF                         5.1 ps             0.9 ps
largest pessimism, SS                        18.1 ps            20.1 ps
router's-timer check, largest difference     1.6 ps             1.4 ps
============================================ ================== ==================

How the two timers read an AO cell
----------------------------------

The pessimism left is R10's. It lies on inputs whose paths pass the kit's AO and OA cells, such as ``csr_araddr[10]`` through ``_48985_`` (``AO332x1_ASAP7_75t_R``), on the same parasitics (sign-off's) in both timers. The Liberty gives the arc from ``A2`` to ``Y`` as 19 timing groups: 18 with a ``when`` state of the other inputs and one without, whose tables are those of the slowest state. At the path's input slew of 69.7 ps and 0.47 fF of load, the fastest group is

.. code-block:: text

    when : "(A1 * A3 * !B1 * !B2 * !B3 * !C1 * !C2)";
    cell_fall: slew 40, 80 ps by load 0.72, 1.44 fF:  47.5127, 52.6704 / 56.4442, 61.8113

``report_dcalc -from _48985_/A2 -to _48985_/Y -min`` lists all 19 groups in both timers, with the same table values (69.13 ps for the slowest state, 52.28 ps for the fastest). openroad's path then takes the fastest group, 0.95 of 52.28 ps:

.. code-block:: text

    openroad   69.7    3.6   71.4 v _48985_/A2 (AO332x1_ASAP7_75t_R)
               12.1   49.7  121.0 v _48985_/Y  (AO332x1_ASAP7_75t_R)

The router's timer prints, for every group, a further correction of its own for several inputs switching at once (-20.74 ps of delay on the fastest group), and its path takes 13.9 ps, less than any group of the Liberty gives:

.. code-block:: text

    router     69.7    0.0   44.8 v _48985_/A2 (AO332x1_ASAP7_75t_R)
               11.2   13.9   58.7 v _48985_/Y  (AO332x1_ASAP7_75t_R)

The arrival at ``u_csr_axil.csr_rresp[1]`` is 146.9 ps in openroad and 80.1 ps in the router's timer. openroad's reading is the Liberty's: without case analysis each ``when`` group is an arc, and the earliest path takes the fastest of them. It does not misstate the Liberty. The router's timer adds a correction of its own for several inputs switching at once, which the Liberty's tables do not hold. That correction makes its early paths faster and its late paths slower, so the models that it writes are pessimistic on these arcs, by up to 20.1 ps on a hold requirement at SS.

Not checked
-----------

The fixed models were written on the release 1.1 layout outside its build, and both checks will run again on the release 1.2 layout. The cause of the router's larger capacitance was not traced further than its totals. The flow's own timing still reads the router's extraction. The new check compares the functional mode alone and no clock latency, pulse width or minimum period arcs, as R10's does.
