# the 1,250 MHz grade, read over the release's settings when FLOW_GRADE names this folder

# placed utilization (cells, taps and SRAMs over the core) that the grade's floorplan check allows, in %:
# release 1.2 placed at 57.1% and routed clean at 58.4%, and synthesis at 800 ps adds less than a point
set grade_place_utilization_max 62

# every stage times as sign-off does, without the router's own allowances (run R23)
set timing_aim none

# repairs stop at their margin, keep synthesis's threshold voltages and give slack beyond it to power
set repair_area_per_period 1
set repair_keep_vt 1
set repair_spend_slack 1

# placement blockages over the dead ends of the channels' top two VSS rails, in um
# Each channel's rails reach the grid through one via stack, under the M5 strap that the SRAM pin
# buffers stand at, and the rail west of it ends at the SRAM's halo. A cell there drew its current
# along the dead end and set the worst VSS drop in run R25 (_41140_, 1.67%). The regions come from
# scripts/ir_hotspot.py --blockages 2 on R25's sign-off run, which keeps 1.458 um clear each side of
# a via stack for the two pin buffers (one and a half widths of BUFx12f) and leaves the taps out.
set place_blockages {
    {23.112 111.240 26.730 111.780}
    {66.528 111.240 69.930 111.780}
    {109.998 111.240 113.184 111.780}
    {153.414 111.240 156.384 111.780}
    {196.884 111.240 199.638 111.780}
}
