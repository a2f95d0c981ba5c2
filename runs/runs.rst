Runs
====

One row per run that decided something. WNS and TNS are setup at SS in ``func`` (``shift`` met setup in every run), hold is the worst hold slack at FF, and area is the standard-cell area without fill. Each record holds the report lines, the diagnosis and the fix.

====== ======================================== ================ ========== =========== ========= ======== ============= ========== ============ ================== ===========================
Run    What                                     Stage reached    WNS (ps)   TNS (ps)    Hold (ps) Overflow DRC           Area (um2) Hold buffers Skew G, U, S (ps)  Record
====== ======================================== ================ ========== =========== ========= ======== ============= ========== ============ ================== ===========================
R01    first synthesis, 4 and 5 rows            synthesis        -87, -136  estimate    --        --       --            5,201      --           --                 ``r01_first_synthesis.rst``
                                                                                                                          5,867
R02a   5 rows, first placement                  placement        -66.2      -2,176      -68.8     --       --            6,969      --           --                 ``r02_placed_timing.rst``
R02b   registered flags, local read copy        placement        -46.3      -357        -65.7     --       --            7,116      --           --                 ``r02_placed_timing.rst``
R02c   synthesis at high effort                 placement        -41.3      -923        -68.0     --       --            6,987      --           --                 ``r02_placed_timing.rst``
R02d   setup repair after placement             placement        -20.9      -58         -68.9     --       --            7,051      --           --                 ``r02_placed_timing.rst``
R03    layout checks on the 5-row layout        sign-off subset  +94.5      0           +10.6     0        0             7,655      --           --                 ``r03_reset_bypass.rst``
R04    clock tree to GDS, runs A to B4          views            +28.5      0           +6.1      0        0             7,645      5,709        --                 ``r04_clock_tree_to_gds.rst``
R05    whole sign-off run, frozen RTL           sign-off         +103.8     0           +7.6      0        0             7,576      --           --                 ``r05_signoff.rst``
R06    IR drop: pad feeds, 10 um M8/M9 mesh     power, IR only   --         --          --        0        --            7,648      --           --                 ``r06_ir_drop.rst``
R07    whole sign-off run, denser mesh          SIGNOFF PASS     +102.4     0           +6.1      0        0             7,648      5,228        39.8, 16.0, 47.1   ``r07_signoff.rst``
R08    clock tree order of the chains, ctl_clk  GDS              +22.9      0           +5.7      0        0             7,488      2,640        36.9, 15.2, 46.7   ``r08_clock_tree.rst``
R09    release run, fix T1, clean clone         SIGNOFF PASS     +73.5      0           +11.9     0        0             7,554      4,182        41.3, 21.8, 74.8   ``r09_release.rst``
R10    timing models against flat timing        views            --         --          --        --       --            --         --           --                 ``r10_view_models.rst``
R11    release 1.1, SRAM check margin           SIGNOFF PASS     +99.0      0           +13.9     0        0             7,585      4,723        42.9, 14.7, 76.0   ``r11_release.rst``
R12    timing models against sign-off's timer   views            --         --          --        --       --            --         --           --                 ``r12_view_timers.rst``
R13    release 1.2, SRAM clock plan, hold       SIGNOFF PASS     +91.1      0           +10.0     0        0             7,351      1,607        39.8, 21.7, 27.4   ``r13_release.rst``
R14    review of release 1.2, V11 to V16        SIGNOFF PASS     +91.1      0           +10.0     0        0             7,351      1,607        39.8, 21.7, 27.4   ``r14_review.rst``
R15    release 1.3, revision 2 as an ECO        SIGNOFF PASS     +91.1      0           +8.3      0        0             7,390      1,670        --                 ``r15_release.rst``
R16    revision 2 ECO reworked, V17 to V21      SIGNOFF PASS     +91.1      0           +10.0     0        0             7,384      1,591        --                 ``r16_eco_rework.rst``
R17    release 1.2's layout at 1,250 MHz        sign-off timing  +2.1       0           +10.0     --       --            7,351      1,607        --                 ``r17_grade_start.rst``
R18    1,250 MHz grade, first layout            SIGNOFF FAIL     +80.7      0           +7.9      0        0             7,424      1,360        34.6, 26.1, 25.1   ``r18_grade_first.rst``
R19    1,250 MHz grade, SRAM taps trimmed       SIGNOFF PASS     +76.4      0           +7.7      0        0             7,426      1,446        34.4, 25.3, 38.4   ``r19_grade_trim.rst``
R20    release 1.4, three configurations        SIGNOFF PASS     +76.4      0           +7.7      0        0             7,426      1,446        34.4, 25.3, 38.4   ``r20_release.rst``
R21    release 1.2 at its release commit        views            --         --          --        --       --            --         --           --                 ``r21_release12_trace.rst``
R22    revision 2 ECO without the aim, V23      SIGNOFF PASS     +5.3       0           +10.0     0        0             7,380      1,556        --                 ``r22_rev2_aim.rst``
R23    timers against sign-off on R19           sign-off timing  +76.4      0           +7.7      --       --            7,426      1,446        --                 ``r23_timer_correlation.rst``
R24    grade power recovery, six trials         part sign-off    +36.7      0           +4.2      0        0             7,310      713          --                 ``r24_recovery_trials.rst``
R25    release 1.5, the recovered grade         SIGNOFF PASS     +36.7      0           +4.2      0        0             7,310      713          --                 ``r25_release.rst``
R26    grades rebuilt at release commits        GDS              --         --          --        --       --            --         --           --                 ``r26_release14_rebuild.rst``
R27    grade fourth attempt, three trials       SIGNOFF PASS     +26.2      0           +1.0      0        0             7,272      895          --                 ``r27_grade_fourth_attempt.rst``
R28    spare-cell base, four trials             SIGNOFF PASS     +38.0      0           +3.3      0        0             7,263      637          --                 ``r28_spare_base.rst``
R29    revision 3, bench and metal-only ECO     SIGNOFF PASS     +38.0      0           +3.3      0        0             7,263      637          --                 ``r29_rev3.rst``
R30    release 1.6, five configurations         SIGNOFF PASS     +38.0      0           +3.3      0        0             7,263      637          --                 ``r30_release.rst``
R31    the base's drop traced on R30's run      sign-off output  --         --          --        --       --            --         --           --                 ``r31_base_drop_trace.rst``
R32    four mutant draws, old and new bench     bench, mutants   --         --          --        --       --            --         --           --                 ``r32_bench_draws.rst``
R33    release 1.7, five configurations         SIGNOFF PASS     +38.0      0           +3.3      0        0             7,263      637          --                 ``r33_release.rst``
R34    wide-bank derivative, five placements    placement        +12.8      0           -57.1     --       --            7,494      --           --                 ``r34_wide_floorplan.rst``
R35    wide-bank derivative routed, M5 trials   sign-off, record +40.3      0           +3.7      0        0             7,765      679          32.9, 27.2, 31.4   ``r35_wide_route_grid.rst``
R36    wide-bank derivative, release bars       SIGNOFF PASS     +40.3      0           +3.7      0        0             7,765      679          32.9, 27.2, 31.4   ``r36_wide_signoff.rst``
R37    release 1.8, six configurations          SIGNOFF PASS     +38.5      0           +3.6      0        0             7,757      776          --                 ``r37_release.rst``
R38    interface rules against the RTL          RTL simulation   --         --          --        --       --            --         --           --                 ``r38_interface_rules.rst``
R39    freeze request, six layouts again        SIGNOFF PASS     +107.3     0           +8.7      0        0             7,346      1,480        --                 ``r39_freeze_layouts.rst``
R40    release 1.9, six configurations          SIGNOFF PASS     +107.3     0           +8.7      0        0             7,346      1,480        --                 ``r40_release.rst``
R41    release 1.2's SRAM taps trimmed          SIGNOFF PASS     +107.4     0           +8.7      0        0             7,354      1,581        --                 ``r41_tree_trim.rst``
R42    release 1.9, six configurations          SIGNOFF PASS     +107.4     0           +8.7      0        0             7,354      1,581        --                 ``r42_release.rst``
====== ======================================== ================ ========== =========== ========= ======== ============= ========== ============ ================== ===========================

Hold buffers are the hold repair's cells in the final layout, and skew is the spread of the late clock arrival at SS within each group of ``clk`` sinks (registers behind a clock gate, registers without one, SRAM clock pins), on the final extraction. The flow prints both at every stage from the clock tree on, and R07's were read off its databases. R08 gives the flow's own figures, since it was not signed off. R15's, R16's and R22's figures are revision 2's, and their hold buffers are sign-off's count of that group, since the ECO does not report the flow's skew groups. R39's to R42's are release 1.2's. R34 to R36 are the wide-bank derivative's, and R37's figures are the derivative's too: R34's figures are those of its kept placement before the tree, with ideal clocks, R35's sign-off failed only its record, which had no row for the configuration yet, and R36 signs off the same layout.

R03 and R05 give sign-off's slack on extracted parasitics, which reads better than the flow's own figures of R04, since the flow keeps a margin on every path. The DRC column of R03 and R05 is sign-off's count beyond the markers that stock blocks also show.
