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
