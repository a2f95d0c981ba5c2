R32: the testbench against four mutant draws
============================================

Release 1.6's testbench passed every bar of sign-off's bench, coverage and mutation checks, but further draws of the mutation check (``--seed``) left survivors that the bars allow, and coverage left 2 lines and 3 branches of the arbiter's release logic. This run took those draws on release 1.6's testbench (commit 5380924) and again on this release's, with ``signoff run CONFIG --only lock,design,bench,coverage,mutants --seed N``, on release 1.2's configuration and on revision 3's. Every run passed its bars of 26 of 30 and 14 of 20 and the 90% coverage bars.

Survivors and fixes
-------------------

Draw 2 left three survivors and draw 4 one, all of which change an output in a sequence that no run reached. Draw 3 left five, of which three change an output and two change none. Draw 1, taken on the first bench of this release (commit 46b5a1f), left one more:

.. code-block:: text

    note: survivor 23 (all): rtl/group_arbiter.sv:463: u_group_arbiter.flight_buffer[1] inverted (Yosys's $dff, pin Q, bit 1 of 2)

Each survivor was traced to the traffic that it needs and the state in which it first reaches a port, and a hand-made copy of it was made in ``tests/cases/mutants``. The testbench gained a case for each one that changes an output, in the ``stalls``, ``passes``, ``early_routing`` and ``directed`` runs, and each case fails on its copy (``make mutant-tests``, draws group). The two of draw 3 that change no output (column 2's ``last5`` and slot 2's row-start flag) are argued in the verification notes, and the second is also proved in two SymbiYosys runs. They stay survivors of the check, because its prover does not decide them in its time limit. The traces, the cases and the copies are in the verification notes (Mutants and coverage).

The coverage gap was the case of both resident tiles qualifying for release in one cycle under the second rule, with both arms of the older-one choice. Only a freeze gives it, and the ``early_routing`` run now reaches it by routing one row to both experts while the array is frozen.

The ``resets`` and ``reset_random`` runs gained the cases that the requirements' paragraph on resets names and that the runs lacked or did less than their names (verification notes, Resets). Seven reset faults made by hand fail the new cases in the ``resets`` run. One of them (``csr_irq`` not gated by the reset) passed every run of release 1.6's testbench, and the other six passed its ``resets`` run and were caught only by other runs (``make reset-mutant-tests`` runs five of the seven).

Results
-------

============ ============= ======================== ======================== =====================================
Draw         Configuration Release 1.6's testbench  This testbench           Survivors on this testbench
============ ============= ======================== ======================== =====================================
``--seed 1`` release 1.2   --                       30 of 30, 20 of 20       none
``--seed 1`` revision 3    --                       30 of 30, 20 of 20       none
``--seed 2`` release 1.2   27 of 30, 20 of 20       30 of 30, 20 of 20       none
``--seed 3`` release 1.2   28 of 30, 17 of 20       30 of 30, 18 of 20       91 and 95, which change no output
``--seed 3`` revision 3    28 of 30, 17 of 20       30 of 30, 18 of 20       91 and 95
``--seed 4`` release 1.2   29 of 30, 20 of 20       30 of 30, 20 of 20       none
``--seed 4`` revision 3    29 of 30, 20 of 20       30 of 30, 20 of 20       none
============ ============= ======================== ======================== =====================================

Draw 1 was not taken with release 1.6's testbench. On release 1.2 it was first taken with the testbench of commit 46b5a1f, which gave 29 of 30 with survivor 23, and on revision 3 only with the release's testbench. Draws 2 to 4 in the table were taken on commit d354285, the release's testbench.

Line and branch coverage went from 99.8% and 99.0% (803 of 805 lines, 282 of 285 branches) to 100% of 805 lines and 285 branches on release 1.2's configuration, and to 100% of 813 lines and 288 branches on revision 3's (from 811 and 285), with no exclusion.

Sign-off's time for all twelve runs (``rtl_simulation_s``) read 7.8 to 12.9 s for release 1.6's testbench, 11.8 to 19.5 s for the bench of commit 46b5a1f and 13.9 to 17.0 s for the release's, against the bar of 40 s. Both ranges come from runs taken side by side on a loaded machine. The longest run, ``early_routing``, takes 111,880 core cycles against the watchdog's 150,000. The workload run's figures did not change (array utilization 94.9%, 38,430 cycles).

Gate-level simulation (``--only gatesim``) passed 24 of 24 items on every configuration with the testbench of commit 46b5a1f, on copies of run R30's synthesized and final netlists. The ``directed`` run's late group cases, added after that commit, passed on release 1.2's netlists, and the release run gives every configuration's result on the final testbench.

Revision 2's and revision 3's testbench patches apply without fuzz to the new testbench, and revision 3's tests still fail on revision 2 (``make rev3-tests-on-rev2``).

Not done
--------

The default draw was not taken again here, since the release run takes it on all five configurations. Draws 1 to 4 were not taken on revision 2's, the grade's or the base's configurations. Survivors 91 and 95 of draw 3 remain survivors of the check.
