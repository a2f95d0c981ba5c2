# the 1,250 MHz grade, from the clock tree on

# timing repair, in ps
# Without the aim the router read setup at most 1.4 ps and hold at most 3.4 ps above sign-off on
# release 1.4's grade (run R23), and the grade keeps 16 ps of setup at SS.
set setup_margin 18
set hold_margin 4

# The tree stage's placement estimates read the stream inputs' hold a median 3.2 ps below sign-off
# on the final layout, and most other classes up to 0.7 ps above it (run R27 on R25's layout), so the
# repairs on estimated wires aim 3 ps lower and the routed repair pads what is left on extraction.
set estimated_hold_margin 1

# the routed repair gives back setup over 1% of the period above the margin
set routed_recovery 1

# SRAM clocks at SS may spread this far, in ps: a quarter of the 83 ps that the SRAM inputs kept
# over the record's tolerance at the grade's start (run R17) for the earliest SRAM's half
set sram_clock_spread_ss 40
