source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] settings_back.tcl]
source [file join [file dirname [file normalize [info script]]] figures.tcl]
set started [clock seconds]

# port budgets count from the tree, so the SDC reads it as built
set ::clock_tree_built 1
load_design $results_dir/4_cts.odb
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# layers
# M8 and M9 carry the grid alone
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# global route
# Overflow stops the stage, and the congestion report names its gcells, so that
# a crowded floorplan shows here and not as detours after detailed routing.
utl::teeStringBegin
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $results_dir/5_route_congestion.rpt -verbose
set global_log [utl::teeStringEnd]
set overflow 0
foreach {line count} [regexp -all -inline -line {^Total\s.*?\s(\d+)\s*$} $global_log] {
    set overflow $count
}
estimate_parasitics -global_routing
read_constraints_again global_route
stage_figures global_route $started [dict create overflow $overflow]
if {$overflow > 0} {
    error "route: global routing ends with an overflow of $overflow tracks, see $results_dir/5_route_congestion.rpt"
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin [estimated_hold_margin] {*}[router_options repair_timing]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_figures global_route_repaired $started [dict create overflow $overflow]

# detailed route
detailed_route -output_drc $results_dir/5_route_drc.rpt \
    -droute_end_iter $route_drc_iterations {*}[router_options detailed_route]
run_hook routed
set violations [drc_count $results_dir/5_route_drc.rpt]
set antennas [check_antennas]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
stage_figures route $started [dict create overflow $overflow router_violations $violations antenna_violations $antennas]
save_stage 5_route
write_verilog $results_dir/5_route.v
