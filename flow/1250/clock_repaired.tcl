# SRAM clocks trimmed again after the tree's repair
# The taps aim at the ungated registers' mean as it stands once the tree is built. At 800 ps the
# repair that follows sizes up enough registers to move that mean about 9 ps later at FF (run R18:
# 147.3 ps at the taps, 156.3 ps after the repair), so an SRAM that was tapped near the top of its
# band leaves it. A delay buffer ahead of that SRAM's tap driver takes one step off its lead.
set trim_limit [expr {$sram_clock_lead + $sram_clock_spread / 2.0 - 1.0}]
set ungated_after [mean_ps [lmap pin [ungated_clock_pins $block] {arrival_ps $pin ff_func}]]
puts [format "cts: ungated registers at %.1f ps at FF after the repair" $ungated_after]
set trimmed 0
dict for {name root_name} $sram_roots {
    set pin [sta::find_pin $name/$sram_clock_pin]
    set steps 0
    while {$ungated_after - [arrival_ps $pin ff_func] > $trim_limit} {
        if {$steps == $sram_delay_limit} {
            error "cts: $name still leads by more than [format %.1f $trim_limit] ps behind $steps trim buffers"
        }
        # the SRAM's pin buffer, then the tap's driver ahead of it (the router numbers the names that it is given)
        set pin_buffer [[[[$block findInst $name] findITerm $sram_clock_pin] getNet] getFirstOutput]
        set driver [[[[[$pin_buffer getInst] findITerm A] getNet] getFirstOutput] getInst]
        set location [$driver getLocation]
        set trim [insert_buffer -load_pins [list [$driver getName]/A] -buffer_cell $sram_delay_buffer \
            -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
            -buffer_name ${name}_clock_trim -net_name ${name}_clock_trim]
        estimate_parasitics -placement
        incr steps
        incr trimmed
    }
    puts [format "cts: %s leads by %.1f ps at FF after %d trim buffers" $name [expr {$ungated_after - [arrival_ps $pin ff_func]}] $steps]
}
if {$trimmed} {
    detailed_placement
    check_placement
    estimate_parasitics -placement
}
