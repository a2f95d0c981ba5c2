# the spare-cell base, from the clock tree on

# timing repair, in ps, from the recovered grade's correlation until the base's own (run R28)
set setup_margin 18
set hold_margin 4

# the routed repair gives back setup over 1% of the period above the margin
set routed_recovery 1

# SRAM clocks at SS may spread this far, in ps, as in the recovered grade
set sram_clock_spread_ss 40
