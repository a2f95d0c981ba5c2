source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] settings_back.tcl]
source [file join [file dirname [file normalize [info script]]] figures.tcl]
set ::clock_tree_built 1
load_design [env_or CHECK_DB $results_dir/4_cts.odb]
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set block [ord::get_db_block]

# a bad tap, to see the check fail
set bad_tap [env_or CHECK_BAD_TAP ""]
if {$bad_tap ne ""} {
    lassign [split $bad_tap =] name net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "clock_checks: no net $net_name for the bad tap"
    }
    set driver [[[[$block findInst $name] findITerm $sram_clock_pin] getNet] getFirstOutput]
    [[$driver getInst] findITerm A] disconnect
    [[$driver getInst] findITerm A] connect $net
    puts "clock_checks: $name hung on $net_name"
}

set spef [env_or CHECK_SPEF ""]
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# SRAM clock arrivals against the plan
# Each SRAM's own lead is held within half the spread bound of the plan, since
# the mean and the spread alone pass one SRAM that leads by 22 ps. CHECK_SRAM_LEAD
# moves the plan, to see the band fail.
set planned_lead [env_or CHECK_SRAM_LEAD $sram_clock_lead]
set band_low [expr {$planned_lead - $sram_clock_spread / 2.0}]
set band_high [expr {$planned_lead + $sram_clock_spread / 2.0}]
set failures 0
set ungated [mean_ps [lmap pin [ungated_clock_pins $block] {arrival_ps $pin ff_func}]]
set arrivals {}
set sram_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr sram_count
    set pin [sta::find_pin [$inst getName]/$sram_clock_pin]
    set arrival [arrival_ps $pin ff_func]
    lappend arrivals $arrival
    set sram_lead [expr {$ungated - $arrival}]
    set verdict [expr {$sram_lead < $band_low || $sram_lead > $band_high ? "FAIL" : "pass"}]
    puts [format "clock_checks: %s %s at %.1f ps at FF, leads the ungated registers by %.1f ps, band %.1f to %.1f" \
        $verdict [$inst getName] $arrival $sram_lead $band_low $band_high]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}
if {$sram_count == 0 || [llength $arrivals] != $sram_count} {
    puts "clock_checks: FAIL [llength $arrivals] SRAM clock pins timed of $sram_count SRAMs"
    incr failures
} else {
    puts "clock_checks: pass $sram_count SRAM clock pins timed"
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
set lead [expr {$ungated - [mean_ps $arrivals]}]
if {$spread > $sram_clock_spread} {
    puts [format "clock_checks: FAIL SRAM clocks spread over %.1f ps at FF, bound %.1f" $spread $sram_clock_spread]
    incr failures
} else {
    puts [format "clock_checks: pass SRAM clocks spread over %.1f ps at FF, bound %.1f" $spread $sram_clock_spread]
}
if {abs($lead - $planned_lead) > $sram_clock_spread / 2.0} {
    puts [format "clock_checks: FAIL SRAM clocks lead the ungated registers by %.1f ps at FF on average, planned %.1f" $lead $planned_lead]
    incr failures
} else {
    puts [format "clock_checks: pass SRAM clocks lead the ungated registers by %.1f ps at FF on average, planned %.1f" $lead $planned_lead]
}

# SRAM clock spread at SS
# The band holds at FF, where hold binds. At SS the SRAM clocks move the SRAM input and read paths'
# setup, so a configuration that sets sram_clock_spread_ss bounds their spread there as well.
# CHECK_SRAM_SPREAD_SS moves the bound, to see it fail.
set arrivals_ss {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend arrivals_ss [arrival_ps [sta::find_pin [$inst getName]/$sram_clock_pin] ss_func]
    }
}
set spread_ss [expr {[tcl::mathfunc::max {*}$arrivals_ss] - [tcl::mathfunc::min {*}$arrivals_ss]}]
set spread_ss_bound [env_or CHECK_SRAM_SPREAD_SS [expr {[info exists sram_clock_spread_ss] ? $sram_clock_spread_ss : ""}]]
if {$spread_ss_bound eq ""} {
    puts [format "clock_checks: note SRAM clocks spread over %.1f ps at SS, which this configuration does not bound" $spread_ss]
} elseif {$spread_ss > $spread_ss_bound} {
    puts [format "clock_checks: FAIL SRAM clocks spread over %.1f ps at SS, bound %.1f" $spread_ss $spread_ss_bound]
    incr failures
} else {
    puts [format "clock_checks: pass SRAM clocks spread over %.1f ps at SS, bound %.1f" $spread_ss $spread_ss_bound]
}

# registers that launch into the SRAM inputs
# The lead was derived for launching registers at most sram_launch_ahead_max ahead
# of the ungated registers at FF. Every register in the fan-in of an SRAM input is
# held to it, gated or not. CHECK_SRAM_LAUNCH_AHEAD moves the bound, to see it fail.
set launch_bound $sram_launch_ahead_max
set bound_source sram_launch_ahead_max
if {[env_or CHECK_SRAM_LAUNCH_AHEAD ""] ne ""} {
    set launch_bound $::env(CHECK_SRAM_LAUNCH_AHEAD)
    set bound_source CHECK_SRAM_LAUNCH_AHEAD
}
set sram_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne $sram_clock_pin} {
            lappend sram_inputs [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set launchers {}
set other_starts {}
foreach start [get_fanin -to $sram_inputs -startpoints_only -flat] {
    set inst [expr {[$start is_top_level_port] ? "NULL" : [$block findInst [get_full_name [$start instance]]]}]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
        lappend other_starts [get_full_name $start]
        continue
    }
    lappend launchers $inst $start
}
set worst_ahead ""
set gated_count 0
foreach {inst start} $launchers {
    lassign [clock_sink_source [$inst findITerm CLK]] port gated
    incr gated_count $gated
    set ahead [expr {$ungated - [arrival_ps $start ff_func]}]
    if {$worst_ahead eq "" || $ahead > $worst_ahead} {
        set worst_ahead $ahead
        set worst_launcher "[get_full_name [$start instance]] on $port"
    }
}
set launcher_count [expr {[llength $launchers] / 2}]
if {$launcher_count == 0} {
    puts "clock_checks: FAIL no register found in the fan-in of [llength $sram_inputs] SRAM input pins"
    incr failures
} else {
    set verdict [expr {$worst_ahead > $launch_bound ? "FAIL" : "pass"}]
    puts [format "clock_checks: %s SRAM launch registers run at most %.1f ps ahead of the ungated registers at FF (%s), bound %.1f (%s), %d registers, %d gated, into %d SRAM input pins" \
        $verdict $worst_ahead $worst_launcher $launch_bound $bound_source $launcher_count $gated_count [llength $sram_inputs]]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}
if {[llength $other_starts]} {
    puts "clock_checks: note [llength $other_starts] other start points reach the SRAM inputs, not held to the bound: [lrange $other_starts 0 4]"
}

if {$failures} {
    error "clock_checks: $failures checks fail"
}
puts "clock_checks: all checks passed"
