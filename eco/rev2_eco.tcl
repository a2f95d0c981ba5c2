source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow settings_back.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow figures.tcl]
source [file join [file dirname [file normalize [info script]]] rev2_start.tcl]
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

# the routed layout's extraction in the open timer, which equals sign-off's
read_spef $::env(ECO_ROUTED_SPEF)
read_constraints_again eco_repair_routed
run_hook eco_timing

# Misses are counted at the repair's own margins, which cover the timer's worst optimism
# against sign-off on the new endpoints (0.2 ps of setup and 0.1 ps of hold, run R16).
proc misses {} {
    set count 0
    foreach mode {func shift} {
        foreach scene [list ss_$mode ff_$mode] {
            set object [sta::find_scene $scene]
            set setup [expr {[sta::worst_slack_scene $object max] * 1e12}]
            set hold [expr {[sta::worst_slack_scene $object min] * 1e12}]
            puts [format "eco repair routed: %s setup %.1f ps, hold %.1f ps" $scene $setup $hold]
            if {[string match ss_* $scene] && $setup < $::setup_margin} {
                incr count
            }
            if {$hold < $::hold_margin} {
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

    # start cells fixed and untouched, start nets unbuffered, as in the repair before routing
    set start_places [read_start_places $results_dir/start_places.txt]
    set start_nets [dict create]
    set file [open $results_dir/start_nets.txt]
    foreach name [split [read $file] \n] {
        if {$name ne ""} {
            dict set start_nets $name 1
        }
    }
    close $file
    foreach inst [$block getInsts] {
        if {[dict exists $start_places [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[dict exists $start_nets [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    puts "eco repair routed: [fix_start_cells $block $start_places] start cells fixed"

    remove_fillers
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -start_incremental
    run_hook eco_repair
    repair_design
    check_start_places $block $start_places "eco repair routed design"
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}[router_options eco_repair]
    check_start_places $block $start_places "eco repair routed timing"
    set blockages [block_sram_row $block $eco_sram_band 0]
    detailed_placement
    unblock_sram_row $block $blockages
    release_start_cells $block $start_places
    check_start_places $block $start_places "eco repair routed"
    check_channel_cells $block $start_places "eco repair routed"
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    global_route -end_incremental
    detailed_route -output_drc $results_dir/r2_7_eco_route_drc.rpt \
        -droute_end_iter $route_drc_iterations {*}[router_options detailed_route]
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
run_hook eco_timing
set after [misses]
puts "eco repair routed: $after kinds of check fail after the repair"
stage_figures eco_final $started [dict create failing_checks_before $before failing_checks_after $after router_violations $violations]
