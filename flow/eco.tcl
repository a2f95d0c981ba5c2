source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] settings_back.tcl]
source [file join [file dirname [file normalize [info script]]] figures.tcl]
set started [clock seconds]

set ::clock_tree_built 1
load_design $results_dir/6_final.odb
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
read_spef $results_dir/6_final.spef
read_constraints_again eco

# what is left to mend, on the final stage's extraction
proc misses {} {
    set count 0
    foreach mode {func shift} {
        foreach scene [list ss_$mode ff_$mode] {
            set scene_object [sta::find_scene $scene]
            if {[string match ss_* $scene] && [sta::worst_slack_scene $scene_object max] < 0} {
                incr count
            }
            if {[sta::worst_slack_scene $scene_object min] < 0} {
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

# SRAM clocks outside the band of the clock checks
# The taps aim at the planned lead on the placed tree, and routing moved the SRAMs of one layout
# by 8 to 13 ps against the ungated registers (run R39), which took one out of the band.
proc sram_leads {} {
    global sram_clock_pin
    set block [ord::get_db_block]
    set ungated [mean_ps [lmap pin [ungated_clock_pins $block] {arrival_ps $pin ff_func}]]
    set leads [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [sta::find_pin [$inst getName]/$sram_clock_pin]
            dict set leads [$inst getName] [expr {$ungated - [arrival_ps $pin ff_func]}]
        }
    }
    return $leads
}

proc sram_outside {leads} {
    global sram_clock_lead sram_clock_spread
    set outside [dict create]
    dict for {name lead} $leads {
        if {abs($lead - $sram_clock_lead) > $sram_clock_spread / 2.0} {
            dict set outside $name $lead
        }
    }
    return $outside
}

set sram_off [sram_outside [sram_leads]]
dict for {name lead} $sram_off {
    puts [format "eco: %s leads the ungated registers by %.1f ps at FF, outside %.1f +/- %.1f" \
        $name $lead $sram_clock_lead [expr {$sram_clock_spread / 2.0}]]
}

set before [misses]
if {$before == 0 && [dict size $sram_off] == 0 && [env_or ECO_FORCE 0] == 0} {
    puts "eco: the final database meets timing and limits, and is kept as it is"
    set violations 0
} else {
    puts "eco: $before kinds of check fail, repairing"

    # repair on the routed database
    # The repairs keep the final stage's extraction, which global route estimates
    # would replace with figures several ps off. Fillers go first to give the
    # repairs room, and come back after routing.
    remove_fillers
    global_route -start_incremental

    # a delay buffer ahead of the pin buffer of an SRAM that leads too far, or one taken out
    # of an SRAM that leads too little
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    dict for {name lead} $sram_off {
        set pin_buffer [[[[[$block findInst $name] findITerm $sram_clock_pin] getNet] getFirstOutput] getInst]
        if {$lead > $sram_clock_lead} {
            lassign [$pin_buffer getLocation] x y
            insert_buffer -load_pins [list [$pin_buffer getName]/A] -buffer_cell $sram_delay_buffer \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name ${name}_clock_final -net_name ${name}_clock_final
            puts "eco: $name gets a delay buffer ahead of [$pin_buffer getName]"
        } else {
            set upstream [[[$pin_buffer findITerm A] getNet] getFirstOutput]
            if {$upstream eq "NULL" || ![regexp {_clock_(delay|trim)[0-9]*$} [[$upstream getInst] getName]]} {
                puts "eco: $name has no delay buffer to take out"
            } else {
                remove_buffers [list [[$upstream getInst] getName]]
                puts "eco: $name loses [[$upstream getInst] getName]"
            }
        }
    }

    repair_design
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}[router_options repair_timing]
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results_dir/7_eco_route_drc.rpt \
        -droute_end_iter $route_drc_iterations {*}[router_options detailed_route]

    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    drt::check_drc -output_file $results_dir/7_eco_drc.rpt
    set violations [drc_count $results_dir/7_eco_drc.rpt]
    run_hook final_checks
}

save_stage 7_eco
write_verilog $results_dir/7_eco.v

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/7_eco.spef
read_spef $results_dir/7_eco.spef
read_constraints_again eco_extracted
set after [misses]
puts "eco: $after kinds of check fail after the ECO"
dict for {name lead} [sram_leads] {
    puts [format "eco: %s leads the ungated registers by %.1f ps at FF" $name $lead]
}

stage_figures eco $started [dict create failing_checks_before $before failing_checks_after $after router_violations $violations]
