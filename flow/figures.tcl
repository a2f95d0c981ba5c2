# stage figures
proc stage_figures {stage started {extra {}}} {
    global results_dir
    set figures [dict create stage $stage]
    foreach mode {func shift} {
        set slow [sta::find_scene ss_$mode]
        set fast [sta::find_scene ff_$mode]
        dict set figures ${mode}_setup_wns_ps [sta::format_time [expr {min(0.0, [sta::worst_slack_scene $slow max])}] 1]
        dict set figures ${mode}_setup_worst_ps [sta::format_time [sta::worst_slack_scene $slow max] 1]
        dict set figures ${mode}_setup_tns_ps [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1]
        dict set figures ${mode}_hold_ss_ps [sta::format_time [sta::worst_slack_scene $slow min] 1]
        dict set figures ${mode}_hold_ff_ps [sta::format_time [sta::worst_slack_scene $fast min] 1]
        dict set figures ${mode}_hold_tns_ps [sta::format_time [expr {
            [sta::total_negative_slack_scene_cmd $slow min] + [sta::total_negative_slack_scene_cmd $fast min]}] 1]
    }
    # fillers count for neither area nor utilization
    set areas [design_areas]
    set fill 0.0
    set instances 0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            set fill [expr {$fill + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        } else {
            incr instances
        }
    }
    set cells [expr {[dict get $areas cells] - $fill}]
    dict set figures cell_area_um2 [format %.1f $cells]
    dict set figures utilization_pct [format %.1f [expr {100.0 * ($cells + \
        [dict get $areas taps] + [dict get $areas macros]) / [dict get $areas core]}]]
    dict set figures instances $instances
    set figures [dict merge $figures [clock_figures] $extra]
    dict set figures run_time_s [expr {[clock seconds] - $started}]

    set report [open $results_dir/${stage}_figures.txt w]
    dict for {key value} $figures {
        puts [format "%s: %-20s %s" $stage $key $value]
        puts $report "$key $value"
    }
    close $report
    return $figures
}

# violations listed in a report of the router's checker
proc drc_count {report} {
    if {![file exists $report]} {
        error "no router report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# hold buffers and clock skew by group of sinks
# Latency is the late arrival at the slow corner, the largest that the timer
# holds for a pin. Registers of clk are gated when a clock gate stands between
# them and the port; the SRAMs form a group of their own.
proc clock_figures {} {
    set block [ord::get_db_block]
    set hold_buffers 0
    set groups [dict create gated {} ungated {} sram {} ctl_clk {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match hold* [$inst getName]]} {
            incr hold_buffers
            continue
        }
        if {[$master isBlock]} {
            set pin [$inst findITerm $::sram_clock_pin]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set pin [$inst findITerm CLK]
        } else {
            continue
        }
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        lassign [clock_sink_source $pin] port gated
        if {$port eq "clk"} {
            set group [expr {[$master isBlock] ? "sram" : ($gated ? "gated" : "ungated")}]
        } elseif {$port eq "ctl_clk"} {
            set group ctl_clk
        } else {
            continue
        }
        set sta_pin [sta::find_pin [string map {\\ {}} [$inst getName]]/[[$pin getMTerm] getName]]
        set arrival [sta::Pin_arrival $sta_pin rise max]
        if {abs($arrival) < 1e-6} {
            dict lappend groups $group $arrival
        }
    }

    set figures [dict create hold_buffers $hold_buffers]
    dict for {group arrivals} $groups {
        if {![llength $arrivals]} {
            dict set figures ${group}_skew_ps --
            dict set figures ${group}_latency_ps --
            continue
        }
        set arrivals [lsort -real $arrivals]
        set mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set figures ${group}_skew_ps [sta::format_time [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] 1]
        dict set figures ${group}_latency_ps [sta::format_time $mean 1]
    }
    return $figures
}

# the clock port behind a clock pin, and whether a clock gate stands between
proc clock_sink_source {iterm} {
    set net [$iterm getNet]
    set gated 0
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $gated]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $gated]
}

# port budgets and their reference pins
# The SDC picks each budget's reference pin as it is read, from the arrivals at
# hand, so a stage reads it again once its wires are estimated or extracted.
proc read_constraints_again {stage} {
    unset -nocomplain ::clk_period_ps
    foreach mode {func shift} sdc [list $::sdc_func $::sdc_shift] {
        read_sdc -mode $mode $sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
    report_budget_references $stage
}

proc report_budget_references {stage} {
    foreach clock {clk ctl_clk} {
        set options [at_mean_arrival $clock]
        set index [lsearch -exact $options -reference_pin]
        if {$index < 0} {
            error "$stage: the port budgets of $clock have no reference pin"
        }
        set pin [lindex $options [expr {$index + 1}]]
        set times {}
        foreach scene {ss_func ff_func} {
            with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
            if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "$stage: no arrival at the reference pin [get_full_name $pin] in $scene"
            }
            lappend times [format %.1f [expr {($early + $late) / 2.0}]]
        }
        puts [format "%s: port budgets of %s count from %s, at %s ps at SS and %s ps at FF" \
            $stage $clock [get_full_name $pin] {*}$times]
    }
}

# clock arrivals
# midway between early and late, as the port budgets take them
proc arrival_ps {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_ps {values} {
    return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers of clk with no clock gate between them and the port
proc ungated_clock_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        lassign [clock_sink_source [$inst findITerm CLK]] port gated
        if {$port eq "clk" && !$gated} {
            lappend pins [sta::find_pin [string map {\\ {}} [$inst getName]]/CLK]
        }
    }
    return $pins
}
