source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_design $results_dir/2_pdn.odb

# scan flop swap
if {$scan_swap_script ne "" && [file exists $scan_swap_script]} {
    source $scan_swap_script
} else {
    puts "place: no scan flop swap"
}

# global placement, with the array columns held over their result lanes
source [file join [file dirname [file normalize [info script]]] wide_guides.tcl]

# placement blockages that a configuration's settings give, in um
if {[info exists place_blockages]} {
    foreach region $place_blockages {
        create_blockage -region $region
    }
    puts "place: [llength $place_blockages] placement blockages from the settings"
}
run_hook place
global_placement -timing_driven -density $place_density

# read buffers at the SRAM pins
# An SRAM output whose loads lie farther than read_buffer_reach from its pin gets a buffer
# in the channel beside the pin, so that the SRAM drives a few fF, as release 1.2's banks
# did, and its own supply current stays at theirs. The buffers are held, since the
# repairs would take out a buffer that does not pay for its delay.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set read_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set reach 0
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} {
                set load_box [[$load getInst] getBBox]
                set reach [expr {max($reach, abs([$load_box xCenter] - [$pin xCenter]) + abs([$load_box yCenter] - [$pin yCenter]))}]
            }
        }
        if {$reach < $read_buffer_reach * $dbu} {
            continue
        }
        set side [expr {[$pin xCenter] < [$box xCenter] ? -1 : 1}]
        set x [expr {([$pin xCenter] + $side * ($sram_halo + $read_buffer_inset) * $dbu) / double($dbu)}]
        lappend read_buffers [insert_buffer -net [[$iterm getNet] getName] -buffer_cell $read_buffer_cell \
            -location [list $x [expr {[$pin yCenter] / double($dbu)}]] -buffer_name read_buffer -net_name read_data]
    }
}
foreach buffer $read_buffers {
    $buffer setDoNotTouch 1
}
puts "place: [llength $read_buffers] SRAM outputs buffered beside their pins"

# the column bands guide the spreading only
foreach group $groups {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# scan stitch by location, then legalize again
if {$scan_stitch_script ne "" && [file exists $scan_stitch_script]} {
    source $scan_stitch_script
} else {
    puts "place: no scan stitch"
}
estimate_parasitics -placement
repair_design
run_hook placed

# setup repair on placed wires, so that the clock tree starts from a design near its period
# (the 8 x 8 products miss by up to 47 ps before it)
repair_timing -setup -setup_margin 0
detailed_placement
global_connect

# timing and area
estimate_parasitics -placement
set report [open $results_dir/3_place_timing.rpt w]
foreach mode {func shift} {
    set scene [sta::find_scene ss_$mode]
    set wns [sta::format_time [expr {min(0.0, [sta::worst_slack_scene $scene max])}] 1]
    set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]
    set hold [sta::format_time [sta::worst_slack_scene [sta::find_scene ff_$mode] min] 1]
    set line [format "place: %-5s SS setup WNS %9s ps TNS %11s ps, FF hold worst %8s ps" $mode $wns $tns $hold]
    puts $line
    puts $report $line
}
set areas [design_areas]
set line [format "place: %.1f um2 of cells, %.1f of taps and %.1f of SRAMs, utilization %.1f%%" \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] \
    [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / [dict get $areas core]}]]
puts $line
puts $report $line
close $report
report_checks -path_delay max -group_path_count 5 -format end

save_stage 3_place
write_verilog $results_dir/3_place.v
