source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow settings_back.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow figures.tcl]
set results_dir $::env(ECO_RESULTS)
set started [clock seconds]

set ::clock_tree_built 1
load_design $results_dir/r2_6_route.odb
set block [ord::get_db_block]
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
read_spef $results_dir/r2_6_route.spef
read_constraints_again eco_repair_routed

proc misses {} {
    set count 0
    foreach mode {func shift} {
        foreach scene [list ss_$mode ff_$mode] {
            set object [sta::find_scene $scene]
            set setup [expr {[sta::worst_slack_scene $object max] * 1e12}]
            set hold [expr {[sta::worst_slack_scene $object min] * 1e12}]
            puts [format "eco repair routed: %s setup %.1f ps, hold %.1f ps" $scene $setup $hold]
            if {[string match ss_* $scene] && $setup < 0} {
                incr count
            }
            if {$hold < 0} {
                incr count
            }
        }
    }
    with_output_to_variable limits {report_check_types -violators -max_slew -max_capacitance -max_fanout}
    if {[regexp {VIOLATED} $limits]} {
        incr count
    }
    return $count
}

set before [misses]
set violations 0
if {$before == 0} {
    puts "eco repair routed: the routed ECO meets timing and limits, and is kept as it is"
} else {
    puts "eco repair routed: $before kinds of check fail, repairing the new paths"

    # start cells are held, as in the repair before routing
    set start_cells [dict create]
    set file [open $results_dir/start_cells.txt]
    foreach name [split [read $file] \n] {
        if {$name ne ""} {
            dict set start_cells $name 1
        }
    }
    close $file
    set start_places [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
            dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
        }
    }

    remove_fillers
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -start_incremental
    run_hook eco_repair
    repair_design
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}[router_options eco_repair]
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            set status([$inst getName]) [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement

    # The repair nudged two start cells by half a site although they are held, so any
    # start cell off its place goes back, and the new cells are legalized around it.
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_places $name]} {
            continue
        }
        lassign [dict get $start_places $name] x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            $inst setPlacementStatus PLACED
            $inst setLocation $x $y
            $inst setOrient $orient
            $inst setPlacementStatus LOCKED
            incr restored
            puts "eco repair routed: $name put back at its start place"
        }
    }
    if {$restored > 0} {
        detailed_placement
    }
    foreach inst [$block getInsts] {
        if {[info exists status([$inst getName])]} {
            $inst setPlacementStatus $status([$inst getName])
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $results_dir/r2_7_eco_route_drc.rpt \
        -droute_end_iter $route_drc_iterations {*}[router_options detailed_route]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    drt::check_drc -output_file $results_dir/r2_7_eco_drc.rpt
    set violations [drc_count $results_dir/r2_7_eco_drc.rpt]
    run_hook final_checks
}

save_stage r2_7_eco
write_verilog $results_dir/r2_7_eco.v

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/r2_7_eco.spef
read_spef $results_dir/r2_7_eco.spef
read_constraints_again eco_final
set after [misses]
puts "eco repair routed: $after kinds of check fail after the repair"
stage_figures eco_final $started [dict create failing_checks_before $before failing_checks_after $after router_violations $violations]
