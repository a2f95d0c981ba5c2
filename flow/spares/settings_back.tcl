# the spare-cell base, from the clock tree on

# timing repair, in ps, from the base's own correlation on trial B2 (run R28): sign-off read setup
# at most 8.4 ps below the router (an SRAM input) and hold at most 4.0 ps below it, so the repairs
# keep the 16 ps of setup that the base must show at SS plus 8.4, and 4 ps of hold
set setup_margin 25
set hold_margin 4

# the repairs on estimated wires aim 3 ps lower, since the tree stage's placement estimates read the
# stream inputs' hold below sign-off (the grade's tree-stage correlation), and the routed repair pads
# what is left on the extraction
set estimated_hold_margin 1

# the routed repair gives back setup over 1% of the period above the margin
set routed_recovery 1

# SRAM clocks at SS may spread this far, in ps, as in the recovered grade
set sram_clock_spread_ss 40
