# timing, repairs and reports aim at what sign-off will read, from the first stage on
# timing_aim: signoff adds the router's allowances for crosstalk, stacked inputs and port delays that grow
# with the period; tables times by the tables, derates and wires alone, as sign-off does; none takes the aim off
proc hook_setup {} {
    set aim [expr {[info exists ::timing_aim] ? $::timing_aim : "signoff"}]
    switch -- $aim {
        signoff { set_signoff_aim }
        tables { set_signoff_aim -plain }
        none { set_signoff_aim -off }
        default { error "hooks: timing_aim is $aim, not signoff, tables or none" }
    }

    # repair_area_per_period under 3 gives near misses no higher price, so repairs stop at their margin;
    # repair_keep_vt keeps each cell's threshold voltage through sizing
    if {[info exists ::repair_area_per_period]} {
        set_opt_config -area_per_period $::repair_area_per_period
    }
    if {[info exists ::repair_keep_vt]} {
        set_opt_config -keep_sizing_vt $::repair_keep_vt
    }
    # repair_spend_slack gives the slack beyond the repairs' target to area and power
    if {[info exists ::repair_spend_slack]} {
        set_opt_config -spend_slack $::repair_spend_slack
    }
}

# the tree builder spends skew on timing unless it is bounded
proc hook_options_clock_tree {} {
    return [list -max_skew $::cts_max_skew -max_slew $::cts_max_slew]
}

# timing on extracted wires after detailed routing, repaired and routed again; with routed_recovery
# its first round also gives back setup over 1% of the period above the margin
proc hook_routed {} {
    set recover [expr {[info exists ::routed_recovery] && $::routed_recovery ? "-recover" : ""}]
    repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin {*}$recover \
        -hold_args [hook_options_repair_timing] -extract_args [list -ext_model_file $::extraction_rules]
}

# opens, dead ends and loops in the metal alone
proc hook_final_checks {} {
    set faults [check_wiring]
    puts "final: check_wiring finds $faults faults"
    if {$faults} {
        error "final: the wiring has $faults faults"
    }
}

# a bound on the detailed route's wall time, with the violations left reported
proc hook_options_detailed_route {} {
    return [list -droute_time_limit $::route_time_limit]
}

# under the sign-off aim, ports with a budget and a driver get no buffer, and
# repairs take out those that do not pay
proc hook_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# an ECO's few new paths are worth more area than the flow's trade of area for slack allows
proc hook_eco_repair {} {
    set_opt_config -area_per_period 30
}

# The ECO decides whether to repair, and repairs, on timing as sign-off reads it. The aim's
# allowances cost its new paths hold buffers and sizing that sign-off does not need (run R16).
proc hook_eco_timing {} {
    set_signoff_aim -off
}

# an ECO's repair moves no cell but those it adds, and places nothing again
proc hook_options_eco_repair {} {
    return [concat [hook_options_repair_timing] -skip_cell_moves -skip_placing_again]
}

# the views are timed as sign-off times them, without the aim's extra factors
proc hook_views {} {
    set_signoff_aim -off
}

# hold repair pads only the ends that miss the margin, and keeps nothing more in hand at those that meet it
proc hook_options_repair_timing {} {
    return [list -hold_missed_only]
}
