# the spare-cell base, read over the release's settings when FLOW_GRADE names this folder

# placed utilization that the floorplan check allows, in %: release 1.2 placed at 57.1%
set grade_place_utilization_max 62

# repairs time as sign-off does, stop at their margin, keep synthesis's thresholds and
# give slack beyond the margin to power, as the recovered 1,250 MHz grade does
set timing_aim none
set repair_area_per_period 1
set repair_keep_vt 1
set repair_spend_slack 1

# spare islands (the specification's spare-cell base)
set spare_mix {
    DFFHQNx1_ASAP7_75t_R 2
    INVx2_ASAP7_75t_R 2
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    AND2x2_ASAP7_75t_R 1
    OR2x2_ASAP7_75t_R 1
    NAND3x1_ASAP7_75t_R 1
    NOR3x1_ASAP7_75t_R 1
    AND4x1_ASAP7_75t_R 1
    OR4x1_ASAP7_75t_R 1
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    AOI22x1_ASAP7_75t_R 1
    OAI22x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 1
    BUFx4_ASAP7_75t_R 1
    TIEHIx1_ASAP7_75t_R 1
    TIELOx1_ASAP7_75t_R 1
}
set spare_row_sites 96

# two rows over the logic and one island in each SRAM channel, as {x y} in um
set spare_islands {}
foreach y {17.0 50.0} {
    for {set column 0} {$column < 7} {incr column} {
        lappend spare_islands [list [expr {16.1 + 32.25 * $column}] $y]
    }
}
foreach x {25.98 69.42 112.86 156.30 199.74} {
    lappend spare_islands [list $x 92.0]
}
set spare_reach_um 35

# placement blockages over the dead ends of the channels' top two rails, in um, as the recovered
# grade derives them (its settings): the base keeps release 1.2's floorplan and grid, so the dead
# ends stand in the same places. Trial B2 put a clock buffer in channel 2's (clkbuf_0__10708_ at
# 69.28, 111.51), where it set the worst VDD drop, 1.22%.
set place_blockages {
    {23.112 111.240 26.730 111.780}
    {66.528 111.240 69.930 111.780}
    {109.998 111.240 113.184 111.780}
    {153.414 111.240 156.384 111.780}
    {196.884 111.240 199.638 111.780}
}
