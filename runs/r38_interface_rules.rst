R38: interface rules checked against the RTL
============================================

The interface specification was read against the RTL of release 1.2, revisions 2 and 3 and the wide-bank derivative at the ports. Three statements were false for some legal input, and eleven rules were missing, so that a reader building a cluster or a testbench had to guess. In every case the RTL meets the requirements, so only the interface specification changed, with one sentence of the integration notes that repeated a false statement. No RTL, test, flow or layout changed, and nothing was laid out or signed off.

Each figure that the new text gives was read from the RTL, and all but the two named under Not checked were then shown in the simulator. The runs used a scratch copy of each configuration's RTL (revisions 2 and 3 with their RTL patches applied, as make applies them) and a small directed testbench of their own that drives the four streams and the AXI4-Lite port and prints port transfers and a few internal registers by core edge. Neither the copy nor that testbench is committed, and the committed testbench was not changed or run.

False statements
----------------

**Release near a group choice.** The arbiter holds every release while ``settle`` counts down the 6 cycles after a group start, because its counts still show the popped heads. A tile with no lane head that becomes resident in the cycle of a group's first step is so released only 7 cycles after the choice, not in its first resident cycle. In the directed case a tile of expert 3, for which no pair is queued, has its last beat at edge 532 (``W``), another tile waits behind it, and a row is cut so that a group of expert 0 is chosen in cycle ``W + 1``:

.. code-block:: text

    E532 wgt beat 255 of expert 3 pass 0
    C533 start, chosen buffer 0, rows 00001 banks 00001
    E534 first step, rows 00001 banks 00001 index 00000
    C540 release_tile 10
    E541 buffer_state 2 0 (buf0 buf1)
    E543 wgt beat 2 of expert 4 pass 0

With the cut 30 cycles later, the tile is released in cycle 534 and the next tile's third beat transfers at edge 537. Revisions 2 and 3 give the same edges, and the derivative too, counted from its choice, which comes 3 cycles before its first step. The release rule now states the 6 cycles, and revision 2's start-up statement is limited to a start-up, where it holds.

**Derivative, act_ready after a cut.** A first beat that cuts a row after an even beat stores the held beat as a word, and the new row's beat 1 stores another in the next cycle. With a bank read in two cycles in a row near the cut, the two-entry write buffer is full when an odd beat needs an entry, and ``act_ready`` falls for one cycle with no freeze. A sweep of the cut over 32 cycles of one group (slots 0 to 4, so bank 0 is read at phases A and B) held the port at 2 phases in every 16:

.. code-block:: text

    C327 cut after an even beat, cutting first beat transferred at E327
    C330 beat held in the port register, 3 cycles after the last even-beat cut
    C331 act_ready low, 4 cycles after the edge of the last even-beat cut
    C329 cut after an even beat, cutting first beat transferred at E329
    C330 beat held in the port register, 1 cycles after the last even-beat cut
    C331 act_ready low, 2 cycles after the edge of the last even-beat cut

The bound comes from an exhaustive search over a cycle model of ``act_ingress_wide``'s port, framing and write buffer, written from the RTL. The cluster chooses each cycle's beat (none, a continuation, or a first beat for an empty or busy slot of any bank), and the array reads any set of banks at a phase A and the next cycle, at least 16 cycles apart. The model lets a row end after any odd beat and lets the read sets change between phases, so it covers more than the RTL can do. Over 477,016 states, ``act_ready`` is low only in cycles ``L + 2`` to ``L + 4`` after the edge ``L`` at which the last such cutting first beat transferred, and a beat is held in the port register only up to cycle ``L + 3``. 200 random runs of the derivative of 100,000 cycles each, with ``res_ready`` high, rows cut after random beats, routing words to expert 0 or to none and 78,000 groups in all, agree:

============================================ ======== ======== ========
Cycles after ``L`` with ``act_ready`` low    2        3        4
============================================ ======== ======== ========
random runs, 177,391 cuts after an even beat 344      4        2,173
model search                                 reached  reached  reached
============================================ ======== ======== ========

No cycle outside that window had ``act_ready`` low, no freeze was requested, and no assertion of the design fired. The interface specification now gives cycles ``L + 1`` to ``L + 4`` as the exception.

**Two core resets close together.** With ``rst_n`` rising after edge 60, falling after 61 and rising after 63, the core left reset at 64, entered it again at 65 and left at 67. The readies stayed low in between, and the restart beats presented from edge 61 transferred at 69 and were taken as new traffic, so the cluster's own restart beats behind them were handled as ordinary beats and cut the stale row. With ``rst_n`` high for 2 cycles, the core entered the second reset at 66, the stale beats transferred at that edge and were discarded with the state, and the new traffic started normally. Both configurations behave alike. The reset section now asks for 2 cycles high between two resets of the core.

Rules that were missing
-----------------------

The new text gives each of these once, in the section where a reader looks for it. Both configurations are release 1.2 and the derivative, and every configuration adds revisions 2 and 3.

================================================= =================================== =======================================
Rule                                              Figure                              Established by
================================================= =================================== =======================================
first beat after a core reset                     the cycle after the edge at which   simulated, both configurations
                                                  the core enters reset
word dropped for a routed slot                    ``RT_ROUTED`` alone                 simulated, both configurations
row dropped and ended by a first beat             no ``ACT_CUT``                      simulated, both configurations
a group reads its tile                            up to cycle ``S_last + 2``          simulated, both configurations
slot with no pair is empty                        from edge ``max(L + 3, D + 4)``     simulated, both, ``D`` from ``L - 21``
                                                                                      to ``L + 9``
heads taken when more are eligible                ``ROWS`` in bank order from the     simulated, both configurations
                                                  bank after the last one taken
two overdue tiles                                 the one with more eligible heads    read in ``group_arbiter``
``AGE_LIMIT`` at the arbiter                      as held before core edge ``c``      read in ``csr_axil`` and the arbiter
write taking effect                               the control edge after the accept   simulated, every configuration
responses held while valid is low                 OKAY and 0 from a control reset     simulated (held), read (reset values)
``BUF0``, ``BUF1``, ``PASS_BUSY`` from loading    ``T + 3``, ``W + 3``, ``c + 2``,    simulated, both configurations
to free                                           ``T + 3`` after a cut
``IDLE``                                          falls ``T + 3``, rises ``P + 2``    simulated, both configurations
================================================= =================================== =======================================

For the slot routed by a word that names no expert, the slot was empty from edge 55 for decisions at 31, 50 and 51 with the row's last beat at 52, and from 56, 57 and 65 for decisions at 52, 53 and 61. That is ``max(L + 3, D + 4)``. A first beat for the slot that transferred one edge earlier was dropped with ``ACT_SLOT_BUSY``, and one at that edge started a row. A first beat that cut the slot's own row flagged ``ACT_CUT`` and ``ACT_SLOT_BUSY`` and was dropped, and the slot was empty from the cut's edge plus 3.

The group after one that took banks 0 to 4 took banks 5, 6, 7, 0 and 1, and the one after it started at bank 2. A tile's last group took its first step at edge 791 (``S_last`` 1046), and the tile was released in cycle 1049. A write to ``CONFIG`` accepted at one control edge was not seen by reads accepted at that edge or the next, and was seen two edges later. ``STATUS`` showed a tile's first beat at ``T + 3``, residency at ``W + 3``, the buffer free 2 edges after the release cycle and ``T + 3`` after a cutting first beat, whose new tile showed loading one edge later, ``IDLE`` falling 3 edges after a row's first beat and rising 2 edges after the last result beat, or at the edge after a slot without pairs became empty.

A freeze cannot fall in cycles ``S_last`` and ``S_last + 1`` of a group. The request comes from the previous group's tail, and while it stands the step register holds, so no group reaches its last step under it. ``S_last + 2`` therefore needs no term for frozen cycles.

Figures set by the RTL
----------------------

- The port of the derivative is held at two phases of the cut in every 16 cycles of the bank reads, with ``act_ready`` low 2 or 4 cycles after the cut. Four cycles of the random runs had it low 3 cycles after. The bound is 4.
- The empty slot's edge is ``max(L + 3, D + 4)``, which is ``L + 3`` for every ``D <= L - 1``.
- ``AGE_LIMIT`` reaches the release rules at the same edge as the choice, since both read the registered overdue flags, so the sentence covers both.

Not checked
-----------

Two overdue tiles and the edge at which ``AGE_LIMIT`` reaches the arbiter were read in the RTL and not simulated. The derivative's bound rests on the model search and the random runs. The model abstracts the read phases, so a read pattern that the arbiter cannot produce is searched too, and the search gave no case outside the window. Revisions 2 and 3 were run on the release choice and the control port cases only, since their patches change ``csr_axil`` and its hookup alone. The testbench, sign-off's bench and the unit tests were not run, since no RTL or test changed.

The specification's section on the derivative says that two stores into the write buffer are at least two cycles apart, and a comment in ``act_ingress_wide`` says that the buffer never fills outside a freeze. A cut after an even beat makes both false for two stores. Neither file is changed here.
