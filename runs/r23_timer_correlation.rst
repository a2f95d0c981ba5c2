R23: the router's timer against sign-off's on release 1.4's grade
=================================================================

Release 1.4's grade (run R19's layout, as run R20 rebuilt it) was timed end by end in the router's timer, on its own extraction as its repairs read it, under each of its three aims, and in sign-off's own sessions of R20 (``make grade-timer-correlation``). The figures are sign-off's slack less the router's, over the ends where either timer reads under 30 ps of hold at FF or 100 ps of setup at SS, so a positive figure is pessimism that the repairs paid for. The run also gave the hold buffers by class with sign-off's need (``make grade-hold-classes`` and ``scripts/hold_correlation.py --margin 0``) and the SLVT cells by class (``make slack-classes`` with ``SLACK_VT=SL``). The plan of the specification's power recovery section quotes it.

A first pass read the output ports' hold 24 ps worse in the router than in sign-off without the aim. The router's session had picked the port budgets' reference pins before it read the extraction, so it counted from another register's clock pin than sign-off did. The script now picks them again after the extraction, as the final stages do, and only the second pass is quoted.

With the aim (release 1.4's setting):

.. code-block:: text

    mode   corner  count  minimum  1st pct   median  lower
    func   FF      14879      3.3      4.0      7.6      0
    func   SS        196      4.7      4.9     10.2      0

    mode   class                   count  minimum   median  maximum flow worst sign-off worst
    func   stream ports              560      4.4     24.1     51.5        7.0           15.9
    func   SRAM inputs               370     16.3     43.8    121.4        2.4           24.4
    func   scan hops                9606      3.3      5.9     50.1        2.9            7.7
    func   multiply-accumulate      1434      6.5     19.4     59.5        2.3           12.0

    setup: sign-off minus flow setup slack at SS
    func   all                      1004     26.1     74.3    152.1       17.1           76.4
    func   SRAM inputs                16    102.5    139.0    152.1       75.3          184.8
    func   multiply-accumulate       642     55.2     73.4     95.2       24.3           97.8

Without it (``timing_aim`` none):

.. code-block:: text

    mode   corner  count  minimum  1st pct   median  lower
    func   FF       9051     -3.4     -1.4     -0.4   8762
    func   SS         58     -1.3     -1.3     -0.4     57

    setup: sign-off minus flow setup slack at SS
    func   all                        21     -1.4      2.8     14.8       75.8           76.4
    func   stream ports               12     -1.4      1.8      4.0       75.8           76.4
    func   multiply-accumulate         9      2.8      4.0     14.8       93.7           97.8

The aim ``tables`` read hold as ``none`` did, and setup up to 48.1 ps pessimistic on the accumulate ends (median 31.2 ps). The grade's recovery therefore runs without the aim, with 18 ps of setup margin (16 ps kept at SS and the router's worst optimism of 1.4 ps) and 4 ps of hold margin (its worst optimism of 3.4 ps at FF).

Hold buffers by the chains' end class, with the buffers that sign-off's timing on the same layout does not need at a margin of 0:

.. code-block:: text

    class                       buffers                flow 2 ps            sign-off 0 ps
    stream inputs                 731.0              403.0 (55%)              427.0 (58%)
    SRAM inputs                   258.5             258.5 (100%)             258.5 (100%)
    scan hops                     137.5               99.5 (72%)              101.5 (74%)
    drain and egress               24.5               20.0 (82%)               20.0 (82%)
    the rest                      294.5              260.0 (88%)              270.0 (92%)
    total                          1446               1041 (72%)               1077 (74%)

The first SLVT count crashed the open timer (signal 11) in its path search through each cell, and the count now walks every end's worst path instead. Its total counted the fillers too, so the table in the specification takes the total from the power table (6,975 cells). No SLVT cell lies on a path under 50 ps of setup at SS.
