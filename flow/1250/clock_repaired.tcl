# power recovery
# Paths with slack over the margin give it back by smaller cells and higher thresholds. It runs
# ahead of the SRAM trim, since smaller registers move the clock arrivals that the trim aims at.
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

# SRAM clocks trimmed again, in both directions
# The taps aim at the ungated registers' mean as it stands once the tree is built, and the repair
# and the recovery move that mean. Each SRAM is brought back to the planned lead within half a delay
# step: a delay buffer goes ahead of its tap driver where it leads by more, and one of its delay
# buffers comes out where it leads by less. A step that would cross the window stops there.
set half_step [expr {$sram_delay_step / 2.0}]
set ungated_after [mean_ps [lmap pin [ungated_clock_pins $block] {arrival_ps $pin ff_func}]]
puts [format "cts: ungated registers at %.1f ps at FF after the repair and the recovery" $ungated_after]

proc sram_tap_driver {block name} {
    set pin_buffer [[[[$block findInst $name] findITerm $::sram_clock_pin] getNet] getFirstOutput]
    return [[[[[$pin_buffer getInst] findITerm A] getNet] getFirstOutput] getInst]
}

set trimmed 0
dict for {name root_name} $sram_roots {
    set pin [sta::find_pin $name/$sram_clock_pin]
    set added 0
    set removed 0
    while {1} {
        set lead [expr {$ungated_after - [arrival_ps $pin ff_func]}]
        set driver [sram_tap_driver $block $name]
        if {$lead > $sram_clock_lead + $half_step && $removed == 0} {
            if {$added == $sram_delay_limit} {
                error "cts: $name still leads by [format %.1f $lead] ps behind $added trim buffers"
            }
            set location [$driver getLocation]
            insert_buffer -load_pins [list [$driver getName]/A] -buffer_cell $sram_delay_buffer \
                -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
                -buffer_name ${name}_clock_trim -net_name ${name}_clock_trim
            incr added
        } elseif {$lead < $sram_clock_lead - $half_step && $added == 0} {
            set upstream [[[$driver findITerm A] getNet] getFirstOutput]
            if {$upstream eq "NULL" || ![regexp {_clock_(delay|trim)[0-9]*$} [[$upstream getInst] getName]]} {
                puts [format "cts: %s leads by %.1f ps with no delay buffer left to take out" $name $lead]
                break
            }
            remove_buffers [list [[$upstream getInst] getName]]
            incr removed
        } else {
            break
        }
        estimate_parasitics -placement
        incr trimmed
    }
    puts [format "cts: %s leads by %.1f ps at FF, %d trim buffers added, %d delay buffers taken out" \
        $name [expr {$ungated_after - [arrival_ps $pin ff_func]}] $added $removed]
}
if {$trimmed} {
    detailed_placement
    check_placement
    estimate_parasitics -placement
}
