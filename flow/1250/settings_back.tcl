# the 1,250 MHz grade, from the clock tree on

# timing repair, in ps
# Without the aim the router read setup at most 1.4 ps and hold at most 3.4 ps above sign-off on
# release 1.4's grade (run R23), and the grade keeps 16 ps of setup at SS.
set setup_margin 18
set hold_margin 4

# power recovery on the routed layout
# The routed repair's own recovery round is kept or taken back whole, and was taken back in R25
# for four ends under the margin among 2,045 smaller cells. The recovery runs ahead of the routed
# repair instead, which then sizes up only the cells of the ends that it left under the margin.
set routed_recovery 0
set routed_power_recovery 100

# SRAM clocks at SS may spread this far, in ps: a quarter of the 83 ps that the SRAM inputs kept
# over the record's tolerance at the grade's start (run R17) for the earliest SRAM's half
set sram_clock_spread_ss 40
