# the wide-bank derivative, read over the release's settings when FLOW_GRADE names this folder

# the shift constraints stand beside the functional ones, both with the banks' derates
set sdc_shift [file join [file dirname $sdc_func] shift.sdc]

# floorplan
# The banks stand in two mirrored pairs on the flanks, from the top of the core down, and the
# weight buffers in a mirrored pair at the north centre. Each pair faces one channel.
set bank_channel 10.0
set buffer_channel 10.0
# Release 1.2's u_act_bank7 is centred at x 213.1 um, east of the last VSS bump column, and the
# east pair may stand no further east, so that the last bank's supply path is no longer than its.
set bank_centre_east_max 213.1
# the same spare width at the west end as the east pair leaves at the east end
set bank_pairs_symmetric 1

# placed utilization that the floorplan check allows, in %: release 1.2 placed at 57.1%,
# and the derivative adds about 830 flops
set grade_place_utilization_max 62

# power grid below M8
# M5 pairs on a pitch of their own over the SRAMs, and one pair near each end of every
# channel row; the logic keeps release 1.2's 5.4 um. The pitches come from the drop over
# each SRAM (the specification's grid of the derivative).
set m5_width 0.12
set m5_spacing 0.072
set m5_logic_pitch 5.4
set m5_sram_pitch 2.7
set m5_channel_inset 0.2

# placement
# the array's columns stand in bands below the band of fetch and row registers, which lies
# between the weight buffers and the array
set fetch_band_height 10.0
set fetch_band_pattern {^u_act_gather[./]row\\?\[}
set array_band_density 0.65
set unit_places {
    south_west {u_rt_ingress u_act_ingress u_slot_table}
    south_east {u_wgt_ingress}
}

# read buffers, in um
set read_buffer_cell BUFx4_ASAP7_75t_R
set read_buffer_reach 20.0
set read_buffer_inset 0.6

# repairs time as sign-off does, stop at their margin, keep synthesis's thresholds and
# give slack beyond the margin to power, as the spare-cell base does
set timing_aim none
set repair_area_per_period 1
set repair_keep_vt 1
set repair_spend_slack 1
