# the 1,250 MHz grade, from the clock tree on

# input port buffers
# Port buffering takes the strongest of the smallest buffers, an SLVT one, and the repairs keep its
# threshold. The stream inputs' paths keep 100 ps or more of setup at SS behind the 355 ps port
# budget, so their buffer is RVT, which is slower at FF too and shortens no hold path.
set input_port_buffer BUFx2_ASAP7_75t_R

# timing repair, in ps
# Without the aim the router read setup at most 1.4 ps and hold at most 3.4 ps above sign-off on
# release 1.4's grade (run R23), and the grade keeps 16 ps of setup at SS.
set setup_margin 18
set hold_margin 4

# the routed repair gives back setup over 1% of the period above the margin
set routed_recovery 1

# SRAM clocks at SS may spread this far, in ps: a quarter of the 83 ps that the SRAM inputs kept
# over the record's tolerance at the grade's start (run R17) for the earliest SRAM's half
set sram_clock_spread_ss 40
