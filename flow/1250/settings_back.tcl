# the 1,250 MHz grade, from the clock tree on

# the gated registers that launch into the SRAMs' inputs may run this far ahead of the ungated
# registers' mean at FF, in ps, the figure that the SRAM clock lead was derived for
set sram_launch_ahead_max 27
