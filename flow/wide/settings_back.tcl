# the wide-bank derivative, from the clock tree on

# timing repair, in ps, as the spare-cell base at the same clocks (run R28), whose margins
# came from its own correlation with sign-off
set setup_margin 25
set hold_margin 4
set estimated_hold_margin 1

# the routed repair gives back setup over 1% of the period above the margin
set routed_recovery 1

# SRAM clocks at SS may spread this far, in ps, as in the base
set sram_clock_spread_ss 40

# M6 is the only signal layer that crosses a bank from east to west, and every bank's read and
# write data cross one bank of its pair there. Derated by 5% as in release 1.2, two gcells at the
# pair channels' bank edges overflowed by a track each (trial W1), so M6 takes no derating.
set route_adjustments {M2-M5 0.25 M6 0.0 M7 0.15}
