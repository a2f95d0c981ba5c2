# threads
# settings.tcl holds placement to four, and the later stages take up to eight from make
set thread_count [expr {min(8, max(1, [env_or NUM_THREADS 4]))}]
set_thread_count $thread_count

# ports
set clock_ports {clk ctl_clk}
set port_buffer BUFx2_ASAP7_75t_R

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_gate_buffer BUFx4_ASAP7_75t_L
# ps at the slow corner, which keeps register clock pins near 45 ps at typical, under the kit's 60
set cts_max_slew 60
# ps, under the 5% of the period that sign-off allows registers on port paths
set cts_max_skew 35
set cts_cluster_size 24
set cts_cluster_diameter 40
set sram_clock_pin clk
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# SRAM clock plan at FF, in ps and um (the specification's SRAM clock section)
set sram_clock_lead 50
set sram_clock_spread 20
set sram_buffer_delay 40
set sram_tap_reach 120
set sram_tap_cost 0.2
set sram_delay_buffer BUFx4_ASAP7_75t_L
set sram_delay_step 12
set sram_delay_limit 6
# the gated registers that launch into the SRAMs' inputs may run this far ahead of the ungated
# registers' mean at FF, in ps, the figure that the SRAM clock lead was derived for
set sram_launch_ahead_max 27
# ctl_clk reaches its port 0 to 60 ps after clk, as the SDC's uncertainties hold
set ctl_clk_window 60
set ctl_clk_delay_buffer BUFx4_ASAP7_75t_L
set ctl_clk_delay_limit 8

# timing repair, in ps
# On R11's layout sign-off's hold slack at FF was at most 1.8 ps below the
# flow's over 13,418 ends under 30 ps, and 7.3 ps above it at the median, so
# 2 ps of hold margin covers the flow's worst optimism.
set setup_margin 5
set hold_margin 2

# The repairs on estimated wires (the tree stage and global routes) take estimated_hold_margin
# where a configuration gives one from its own correlation, since the routed repair pads hold
# again on extracted wires at hold_margin.
proc estimated_hold_margin {} {
    return [expr {[info exists ::estimated_hold_margin] ? $::estimated_hold_margin : $::hold_margin}]
}

# routing
set route_signal_layers M2-M7
set route_clock_layers M4-M7
# M6 and M7 already lose a tenth of their tracks to the grid's straps, which
# global routing counts as blockages. Derated like the lower layers, the M6 gcells
# that a strap half covers in the SRAM channels overflow by a track, which
# detailed routing finds free.
set route_adjustments {M2-M5 0.25 M6 0.05 M7 0.15}
set route_congestion_iterations 100
set route_drc_iterations 64
set route_time_limit 5400

# fill
# each threshold voltage needs fillers of its own
set filler_cells {}
foreach vt $vt_flavours {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# the platform's extraction rules
set extraction_rules $platform_dir/rcx_patterns.rules

# router options that only some routers have
proc router_options {point} {
    if {[llength [info procs hook_options_$point]]} {
        return [hook_options_$point]
    }
    return {}
}

# a speed grade's own settings for the stages from the clock tree on
if {$grade_dir ne "" && [file exists $grade_dir/settings_back.tcl]} {
    source $grade_dir/settings_back.tcl
}
