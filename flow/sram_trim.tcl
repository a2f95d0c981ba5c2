# SRAM clocks trimmed after the tree's repair, in both directions
# The taps aim at the ungated registers' mean as it stands once the tree is built, and the repair
# and legalization that follow move that mean (release 1.2 in run R41: from 150.9 to 163.8 ps at
# FF, which left three SRAMs leading by 60.1 to 63.0 ps). Each SRAM is brought back towards the
# planned lead: a delay buffer goes ahead of its tap driver where it leads by more than half a
# step, and one of its delay buffers comes out where it leads by less. A step measures 14 to 17 ps,
# more than the plan's 12, so a move that leaves the SRAM further from the lead is taken back.
# Sourced by the clock tree stage of every configuration, after its repair.
set half_step [expr {$sram_delay_step / 2.0}]
set ungated_after [mean_ps [lmap pin [ungated_clock_pins $block] {arrival_ps $pin ff_func}]]
puts [format "cts: ungated registers at %.1f ps at FF after the repair" $ungated_after]

proc sram_tap_driver {block name} {
    set pin_buffer [[[[$block findInst $name] findITerm $::sram_clock_pin] getNet] getFirstOutput]
    return [[[[[$pin_buffer getInst] findITerm A] getNet] getFirstOutput] getInst]
}

proc add_sram_delay {block name} {
    set driver [sram_tap_driver $block $name]
    set location [$driver getLocation]
    set dbu [$block getDbUnitsPerMicron]
    set added [insert_buffer -load_pins [list [$driver getName]/A] -buffer_cell $::sram_delay_buffer \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name ${name}_clock_trim -net_name ${name}_clock_trim]
    estimate_parasitics -placement
    return [$added getName]
}

# the delay or trim buffer right ahead of the tap driver, or none
proc sram_delay_ahead {block name} {
    set upstream [[[[sram_tap_driver $block $name] findITerm A] getNet] getFirstOutput]
    if {$upstream eq "NULL" || ![regexp {_clock_(delay|trim)[0-9]*$} [[$upstream getInst] getName]]} {
        return ""
    }
    return [[$upstream getInst] getName]
}

proc take_sram_delay {name buffer} {
    remove_buffers [list $buffer]
    estimate_parasitics -placement
}

set trimmed 0
dict for {name root_name} $sram_roots {
    set pin [sta::find_pin $name/$sram_clock_pin]
    set error [expr {$ungated_after - [arrival_ps $pin ff_func] - $sram_clock_lead}]
    set added 0
    set removed 0
    while {abs($error) > $half_step && $added + $removed < $sram_delay_limit} {
        if {$error > 0 && $removed == 0} {
            set buffer [add_sram_delay $block $name]
            set undo [list take_sram_delay $name $buffer]
            incr added
        } elseif {$error < 0 && $added == 0} {
            set buffer [sram_delay_ahead $block $name]
            if {$buffer eq ""} {
                puts [format "cts: %s trails the plan by %.1f ps with no delay buffer left to take out" $name [expr {-$error}]]
                break
            }
            take_sram_delay $name $buffer
            set undo [list add_sram_delay $block $name]
            incr removed
        } else {
            break
        }
        set moved [expr {$ungated_after - [arrival_ps $pin ff_func] - $sram_clock_lead}]
        if {abs($moved) >= abs($error)} {
            {*}$undo
            puts [format "cts: %s would lead by %.1f ps after the step, so it is taken back" $name [expr {$moved + $sram_clock_lead}]]
            incr added [expr {$removed ? 0 : -1}]
            incr removed [expr {$removed ? -1 : 0}]
            break
        }
        set error $moved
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
