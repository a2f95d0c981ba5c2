source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] settings_back.tcl]
source [file join [file dirname [file normalize [info script]]] figures.tcl]
set started [clock seconds]
load_design $results_dir/3_place.odb

set block [ord::get_db_block]

# port buffers
# Sign-off wants a buffer between every port and the logic, and the repairs take
# out buffers that do not pay for their delay unless told to keep them.
run_hook port_buffers
if {[info exists input_port_buffer] || [info exists output_port_buffer]} {
    foreach direction {input output} {
        if {[info exists ${direction}_port_buffer]} {
            buffer_ports -${direction}s -buffer_cell [set ${direction}_port_buffer]
            puts "cts: ${direction} ports buffered with [set ${direction}_port_buffer]"
        } else {
            buffer_ports -${direction}s
        }
    }
} else {
    buffer_ports -inputs -outputs
}
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND CLOCK} || [$port getName] in $clock_ports} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match TIE* [$master getName]]} {
            set bare 0
            break
        }
        if {![string match BUF* [$master getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer
        incr port_buffers
    }
}
puts "cts: $port_buffers ports that the port buffering left out given a buffer"

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, so their
# clock pins join the register tree at a planned arrival once it stands.
set sram_roots [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm $sram_clock_pin]
    dict set sram_roots [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
puts "cts: [dict size $sram_roots] SRAM clock pins taken off the tree"

# tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}[router_options clock_tree]

# ungated tree nets under a root
proc tree_nets {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}

# SRAM clock pins onto the register tree
# Each SRAM takes the tree net whose arrival, with a driver at the tap and the
# SRAM's own buffer at its pin, comes nearest the planned lead ahead of the
# ungated registers at FF, and delay buffers at the tap make up the rest. Clock
# gates are no taps, since their nets arrive early by chance. The driver keeps a
# long wire to the SRAM off the tree net, which would slow every sink under it.
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set ungated_ff [mean_ps [lmap pin [ungated_clock_pins $block] {arrival_ps $pin ff_func}]]
set sram_target [expr {$ungated_ff - $sram_clock_lead}]
puts [format "cts: ungated registers at %.1f ps at FF, so the SRAMs aim at %.1f ps" $ungated_ff $sram_target]

# the port's own net is a tap too, at the port
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set core_box [$block getCoreArea]
set port_point [list [expr {[$port_box xCenter] / double($dbu)}] \
    [expr {min([$port_box yCenter], [$core_box yMax]) / double($dbu) - 2.0}]]
set taps {}
foreach net [tree_nets [$clock_port getNet]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        lappend taps [list $net [arrival_ps [get_ports clk] ff_func] $port_point]
        continue
    }
    set driver_pin [sta::find_pin [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
    lappend taps [list $net [arrival_ps $driver_pin ff_func] {}]
}

set sram_clock_pins {}
set buffer_delay $sram_buffer_delay
dict for {name root_name} $sram_roots {
    set inst [$block findInst $name]
    set pin [$inst findITerm $sram_clock_pin]
    set box [$pin getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set candidates {}
    foreach tap $taps {
        lassign $tap net arrival point
        set distance ""
        if {$point ne ""} {
            set distance [expr {abs([lindex $point 0] - [lindex $location 0]) + abs([lindex $point 1] - [lindex $location 1])}]
        }
        foreach iterm [$net getITerms] {
            set other [[$iterm getInst] getBBox]
            set span [expr {(abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])) / double($dbu)}]
            if {$distance eq "" || $span < $distance} {
                set distance $span
                set point [list [expr {[$other xCenter] / double($dbu)}] [expr {[$other yCenter] / double($dbu)}]]
            }
        }
        if {$distance ne "" && $distance <= $sram_tap_reach} {
            lappend candidates [list $net $arrival $distance $point]
        }
    }

    # the latest tap that still arrives in time, with the buffer's delay as measured so far
    set chosen ""
    while {$chosen eq ""} {
        set best ""
        foreach candidate $candidates {
            lassign $candidate net arrival distance point
            set early [expr {$sram_target - $buffer_delay - $arrival}]
            if {$early < -$sram_delay_step / 2.0} {
                continue
            }
            set cost [expr {abs($early) + $distance * $sram_tap_cost}]
            if {$best eq "" || $cost < $best} {
                set best $cost
                set pick $candidate
            }
        }
        if {$best eq ""} {
            error "cts: no ungated tree net within $sram_tap_reach um of $name arrives before [format %.1f $sram_target] ps"
        }
        lassign $pick tap tap_arrival tap_distance tap_point
        $pin connect $tap
        set buffer [insert_buffer -load_pins [list $name/$sram_clock_pin] -buffer_cell $sram_clock_buffer \
            -location $location -buffer_name ${name}_clock_buffer -net_name ${name}_clock]
        set delay [insert_buffer -load_pins [list [$buffer getName]/A] -buffer_cell $sram_clock_buffer \
            -location $tap_point -buffer_name ${name}_clock_driver -net_name ${name}_clock_wire]
        estimate_parasitics -placement
        set sram_pin [sta::find_pin $name/$sram_clock_pin]
        set measured [expr {[arrival_ps $sram_pin ff_func] - $tap_arrival}]
        if {$tap_arrival + $measured > $sram_target + $sram_delay_step / 2.0} {
            puts [format "cts: %s on %s would arrive at %.1f ps" $name [$tap getName] [expr {$tap_arrival + $measured}]]
            set nets [list [[$buffer findITerm Y] getNet] [[$delay findITerm Y] getNet]]
            [$inst findITerm $sram_clock_pin] disconnect
            odb::dbInst_destroy [$block findInst [$buffer getName]]
            odb::dbInst_destroy [$block findInst [$delay getName]]
            foreach net $nets {
                odb::dbNet_destroy $net
            }
            set candidates [lsearch -all -inline -not -exact $candidates $pick]
        } else {
            set chosen $pick
        }
        set buffer_delay $measured
    }

    # a driver at the tap keeps the tree net's load to one input, and delay buffers go ahead of it
    set delays 0
    while {$sram_target - [arrival_ps $sram_pin ff_func] > $sram_delay_step / 2.0} {
        if {$delays == $sram_delay_limit} {
            error "cts: $name still arrives [format %.1f [expr {$sram_target - [arrival_ps $sram_pin ff_func]}]] ps early behind $delays delay buffers"
        }
        set delay [insert_buffer -load_pins [list [$delay getName]/A] -buffer_cell $sram_delay_buffer \
            -location $tap_point -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
        estimate_parasitics -placement
        incr delays
    }
    lappend sram_clock_pins $sram_pin
    puts [format "cts: %s taps %s (%.1f ps, %.1f um away) through %d delay buffers" \
        $name [$tap getName] $tap_arrival $tap_distance $delays]
}

set sram_arrivals [lmap pin $sram_clock_pins {arrival_ps $pin ff_func}]
foreach pin $sram_clock_pins arrival $sram_arrivals {
    puts [format "cts: %s clock at %.1f ps at FF, %+.1f ps from the ungated registers, %.1f ps at SS" \
        [get_full_name $pin] $arrival [expr {$arrival - $ungated_ff}] [arrival_ps $pin ss_func]]
}
set sram_spread [expr {[tcl::mathfunc::max {*}$sram_arrivals] - [tcl::mathfunc::min {*}$sram_arrivals]}]
puts [format "cts: SRAM clocks spread over %.1f ps at FF, bound %.1f" $sram_spread $sram_clock_spread]
if {$sram_spread > $sram_clock_spread} {
    error "cts: the SRAM clocks spread over [format %.1f $sram_spread] ps at FF, over the bound of $sram_clock_spread ps"
}

# clocks without a tree
# The tree builder may leave a small clock with no buffer between its port and
# its registers, which sign-off reads as no tree, so such a net gets one buffer.
set mended 0
foreach port $clock_ports {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set direct 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match ICG* [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
            } elseif {[$master isSequential] || [$master isBlock]} {
                incr direct
            }
        }
        if {$direct} {
            insert_buffer -net [$net getName] -buffer_cell $cts_gate_buffer -buffer_name clock_root_buffer
            incr mended
        }
    }
}
puts "cts: $mended clock nets without a buffer given one"

# ctl_clk against clk
# ctl_clk reaches its port up to 60 ps after clk, so crossings into ctl_clk
# carry 60 ps more hold uncertainty than those into clk. With the control
# registers half the window ahead of the core registers they talk to, the two
# ways keep the same hold margin, and the delay buffers at the ctl_clk port
# are counted for that at FF.
proc crossing_clock_pins {} {
    set control [all_registers -clock ctl_clk]
    set core [all_registers -clock clk]
    set pins [dict create ctl_clk {} clk {}]
    foreach from [list $control $core] to [list $core $control] {
        foreach path_end [find_timing_paths -path_delay min -from $from -to $to -scenes ff_func \
                -group_path_count 100000 -endpoint_path_count 1] {
            foreach point [list [$path_end startpoint] [$path_end endpoint]] clock [list [$path_end startpoint_clock] [$path_end endpoint_clock]] {
                set clock_pin [sta::find_pin [get_full_name [$point instance]]/CLK]
                if {$clock_pin ne "NULL" && $clock_pin ne ""} {
                    dict set pins [get_name $clock] [get_full_name $clock_pin] $clock_pin
                }
            }
        }
    }
    return $pins
}

proc crossing_hold_deficits {} {
    set deficits {}
    set control [all_registers -clock ctl_clk]
    set core [all_registers -clock clk]
    foreach from [list $control $core] to [list $core $control] into {clk ctl_clk} {
        set deficit 0.0
        foreach path_end [find_timing_paths -path_delay min -from $from -to $to -scenes ff_func \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max $::hold_margin] {
            set deficit [expr {$deficit + $::hold_margin - [$path_end slack] * 1e12}]
        }
        dict set deficits $into $deficit
    }
    return $deficits
}

proc crossing_latencies {pins scene} {
    set latencies {}
    foreach clock {clk ctl_clk} {
        dict set latencies $clock [mean_ps [lmap pin [dict values [dict get $pins $clock]] {arrival_ps $pin $scene}]]
    }
    return $latencies
}

estimate_parasitics -placement
set crossing_pins [crossing_clock_pins]
set before [crossing_latencies $crossing_pins ff_func]
set ctl_clk_net [[$block findBTerm ctl_clk] getNet]
set port_box [[$block findBTerm ctl_clk] getBBox]
set core_box [$block getCoreArea]
set delay_location [list [expr {[$port_box xCenter] / double($dbu)}] \
    [expr {min([$port_box yCenter], [$core_box yMax]) / double($dbu) - 2.0}]]
set lead [expr {[dict get $before clk] - [dict get $before ctl_clk]}]
puts [format "cts: crossing registers of clk at %.1f ps and of ctl_clk at %.1f ps at FF, over %d and %d clock pins" \
    [dict get $before clk] [dict get $before ctl_clk] [dict size [dict get $crossing_pins clk]] [dict size [dict get $crossing_pins ctl_clk]]]

# one buffer gives the step, and the count follows
set delay_buffers 0
if {$lead > $ctl_clk_window / 2.0} {
    insert_buffer -net [$ctl_clk_net getName] -buffer_cell $ctl_clk_delay_buffer \
        -location $delay_location -buffer_name ctl_clk_delay
    estimate_parasitics -placement
    set delay_buffers 1
    set step [expr {[dict get [crossing_latencies $crossing_pins ff_func] ctl_clk] - [dict get $before ctl_clk]}]
    set count [expr {max(1, min($ctl_clk_delay_limit, round(($lead - $ctl_clk_window / 2.0) / $step)))}]
    puts [format "cts: ctl_clk leads by %.1f ps at FF, and a delay buffer adds %.1f ps, so %d buffers for a lead of %.1f ps" \
        $lead $step $count [expr {$ctl_clk_window / 2.0}]]
    while {$delay_buffers < $count} {
        insert_buffer -net [$ctl_clk_net getName] -buffer_cell $ctl_clk_delay_buffer \
            -location $delay_location -buffer_name ctl_clk_delay
        incr delay_buffers
    }
    estimate_parasitics -placement
}
set after [crossing_latencies $crossing_pins ff_func]
set after_ss [crossing_latencies $crossing_pins ss_func]
set deficits [crossing_hold_deficits]
puts [format "cts: %d buffers delay ctl_clk, %.1f ps ahead of its crossing clk registers at FF and %.1f at SS; crossings miss hold by %.1f ps into clk and %.1f ps into ctl_clk at FF" \
    $delay_buffers [expr {[dict get $after clk] - [dict get $after ctl_clk]}] [expr {[dict get $after_ss clk] - [dict get $after_ss ctl_clk]}] \
    [dict get $deficits clk] [dict get $deficits ctl_clk]]

# scan chains in clock tree order
# The chains were stitched by location before the tree, so neighbours often sit
# behind different gates or leaves, and the shift path from QN to SI, with no
# logic on it, fails hold on the skew between them. Each chain keeps its flops,
# its first and its last flop, and takes the rest in depth-first order of the
# tree, so that neighbours share a leaf or hang from sibling branches.
proc clock_tree_order {block ports} {
    set rank [dict create]
    set pending {}
    foreach port [lreverse $ports] {
        lappend pending [[$block findBTerm $port] getNet]
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        dict set rank [$net getName] [dict size $rank]
        set children {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set output [$inst findITerm GCLK]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set output [$inst findITerm Y]
            } else {
                continue
            }
            if {[$output getNet] ne "NULL"} {
                lassign [$inst getLocation] x y
                lappend children [list [$output getNet] $x $y]
            }
        }
        # west to east, so the east child comes off the stack last
        foreach child [lsort -integer -decreasing -index 1 $children] {
            lappend pending [lindex $child 0]
        }
    }
    return $rank
}

# the chain element whose scan input hangs on this net, through buffers
proc scan_next {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list $inst $iterm]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list $inst $iterm]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] > 1} {
        error "cts: [llength $found] scan inputs hang on one chain net"
    }
    return [lindex $found 0]
}

# flops and lockup latch of a chain, from its scan_in port on
proc scan_trace {block chain} {
    set elements {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next [scan_next $net]
        if {$next eq ""} {
            break
        }
        set inst [lindex $next 0]
        lappend elements $inst
        set output [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]]
        set net [$output getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    return $elements
}

# chain lengths as stitched
set chain_file [open [env_or SCAN_CHAINS $results_dir/scan_chains.txt]]
set chain_lengths [dict create]
foreach line [split [read $chain_file] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s} $line -> chain length]} {
        dict set chain_lengths $chain $length
    }
}
close $chain_file
if {[dict size $chain_lengths] != $scan_chain_count} {
    error "cts: the chain list gives [dict size $chain_lengths] chains, not $scan_chain_count"
}

set tree_rank [clock_tree_order $block $clock_ports]
set reordered 0
set leaf_changes_before 0
set leaf_changes_after 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set elements [scan_trace $block $chain]
    set names [lmap inst $elements {$inst getName}]
    set flops [llength [lsearch -all -glob -not $names scan_lockup_*]]
    if {$flops != [dict get $chain_lengths $chain]} {
        error "cts: chain $chain traces through $flops flops, and was stitched with [dict get $chain_lengths $chain]"
    }
    set inputs [dict create]
    foreach inst $elements {
        set iterm [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
        dict set inputs [$inst getName] [$iterm getNet]
    }
    set latch [lsearch -glob $names scan_lockup_*]
    set first [expr {$latch >= 0 ? $latch + 1 : 1}]
    set last [expr {[llength $elements] - 2}]
    if {$last - $first < 1} {
        continue
    }

    # element i passes its bit on the net that fed element i + 1
    set outputs [dict create]
    for {set index 0} {$index < [llength $elements] - 1} {incr index} {
        dict set outputs [lindex $names $index] [dict get $inputs [lindex $names [expr {$index + 1}]]]
    }
    set keyed {}
    for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $elements $index]
        set clock_net [[[$inst findITerm CLK] getNet] getName]
        set rank [expr {[dict exists $tree_rank $clock_net] ? [dict get $tree_rank $clock_net] : [dict size $tree_rank]}]
        lappend keyed [list $rank $index $inst]
    }
    set sorted [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set order [concat [lrange $elements 0 [expr {$first - 1}]] $sorted [lrange $elements end end]]

    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [lindex $order [expr {$index - 1}]]
        set inst [lindex $order $index]
        set iterm [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
        $iterm disconnect
        $iterm connect [dict get $outputs [$previous getName]]
        if {[string match SDFH* [[$previous getMaster] getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            incr leaf_changes_after [expr {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]}]
        }
        set original [lindex $elements $index]
        set original_previous [lindex $elements [expr {$index - 1}]]
        if {[string match SDFH* [[$original_previous getMaster] getName]] && [string match SDFH* [[$original getMaster] getName]]} {
            incr leaf_changes_before [expr {[[$original_previous findITerm CLK] getNet] ne [[$original findITerm CLK] getNet]}]
        }
    }
    incr reordered [llength $sorted]

    # the chain must still run from scan_in through every flop
    set traced [scan_trace $block $chain]
    if {[llength $traced] != [llength $elements] || [lindex $traced end] ne [lindex $elements end]} {
        error "cts: chain $chain traces to [llength $traced] elements after reordering, [llength $elements] before"
    }
}
puts "cts: $reordered scan flops in tree order, neighbours on different clock nets $leaf_changes_before before and $leaf_changes_after after"

# port budgets follow the tree
# The budgets' reference pins are picked as the SDC is read, from the arrivals
# then at hand, so the tree's wires are estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
foreach mode {func shift} sdc [list $sdc_func $sdc_shift] {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
report_budget_references cts

report_clock_skew
report_clock_skew -hold
run_hook clock_built

# repair
repair_design
repair_timing -setup_margin $setup_margin -hold_margin [estimated_hold_margin] {*}[router_options repair_timing]
detailed_placement
check_placement
estimate_parasitics -placement
source [file join [file dirname [file normalize [info script]]] sram_trim.tcl]
run_hook clock_repaired

# scan_en tree
set pending [list [[$block findBTerm scan_en] getNet]]
set enable_pins 0
set enable_buffers 0
set widest 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            incr enable_buffers
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
        } else {
            incr enable_pins
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
puts "cts: scan_en reaches $enable_pins pins through $enable_buffers buffers, at most $widest loads a net"
if {$enable_buffers == 0} {
    error "cts: scan_en has no buffer tree"
}

report_clock_skew
report_clock_skew -hold
report_cts -out_file $results_dir/4_cts_tree.rpt
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

stage_figures cts $started [dict create scan_en_fanout $widest]
save_stage 4_cts
write_verilog $results_dir/4_cts.v
