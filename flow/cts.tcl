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
buffer_ports -inputs -outputs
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
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before the registers beside them, so their clock pins join the register tree
# once it stands.
set sram_roots [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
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

# SRAM clock pins onto the register tree
# Each SRAM joins the ungated tree net that has a sink nearest its clock pin, and
# gets a buffer of its own at the pin, since the pin is as heavy as fifty flops.
# That puts it about level with the gated registers that it talks to.
proc tree_nets {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[$master isSequential]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks]} {
            lappend nets [list $net $sinks]
        }
    }
    return $nets
}

set dbu [$block getDbUnitsPerMicron]
dict for {name root_name} $sram_roots {
    set inst [$block findInst $name]
    set pin [$inst findITerm $sram_clock_pin]
    set box [$pin getBBox]
    set best ""
    foreach item [tree_nets [$block findNet $root_name]] {
        lassign $item net sinks
        foreach sink $sinks {
            set sink_box [[$sink getInst] getBBox]
            set distance [expr {abs([$sink_box xCenter] - [$box xCenter]) + abs([$sink_box yCenter] - [$box yCenter])}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set tap $net
            }
        }
    }
    if {$best eq ""} {
        error "cts: no register tree under $root_name for $name"
    }
    $pin connect $tap
    insert_buffer -load_pins [list $name/$sram_clock_pin] -buffer_cell $sram_clock_buffer \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -buffer_name ${name}_clock_buffer -net_name ${name}_clock
    puts [format "cts: %s clock from %s, whose nearest sink is %.1f um away" $name [$tap getName] [expr {$best / double($dbu)}]]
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
# The control tree holds a hundredth of the sinks and comes out about half as
# deep as the core tree, which makes every crossing from ctl_clk into clk a hold
# repair. Buffers at the ctl_clk port delay it one at a time for as long as the
# hold deficit of the crossings, both ways and in both modes at FF, falls. The
# crossings into ctl_clk carry 68 ps of hold uncertainty, so the deficit is
# smallest with ctl_clk still somewhat ahead of clk.
proc crossing_hold_deficit {} {
    set deficit 0.0
    foreach mode {func shift} {
        set_mode $mode
        set control [all_registers -clock ctl_clk]
        set core [all_registers -clock clk]
        foreach from [list $control $core] to [list $core $control] {
            foreach path_end [find_timing_paths -path_delay min -from $from -to $to -scenes ff_$mode \
                    -group_path_count 1000 -endpoint_path_count 1 -slack_max $::hold_margin] {
                set deficit [expr {$deficit + $::hold_margin - [$path_end slack] * 1e12}]
            }
        }
    }
    set_mode func
    return $deficit
}

estimate_parasitics -placement
set deficit [crossing_hold_deficit]
puts [format "cts: clock crossings miss hold by %.1f ps in all" $deficit]
set ctl_clk_net [[$block findBTerm ctl_clk] getNet]
set port_box [[$block findBTerm ctl_clk] getBBox]
set core_box [$block getCoreArea]
set delay_location [list [expr {[$port_box xCenter] / double($dbu)}] \
    [expr {min([$port_box yCenter], [$core_box yMax]) / double($dbu) - 2.0}]]
set delay_buffers 0
while {$delay_buffers < $ctl_clk_delay_limit} {
    set delay [insert_buffer -net [$ctl_clk_net getName] -buffer_cell $ctl_clk_delay_buffer \
        -location $delay_location -buffer_name ctl_clk_delay]
    estimate_parasitics -placement
    set next [crossing_hold_deficit]
    if {$next >= $deficit} {
        remove_buffers $delay
        estimate_parasitics -placement
        break
    }
    set deficit $next
    incr delay_buffers
}
set latencies [clock_figures]
puts [format "cts: %d buffers delay ctl_clk, %.1f ps ahead of clk, and the crossings miss hold by %.1f ps" \
    $delay_buffers [expr {[dict get $latencies gated_latency_ps] - [dict get $latencies ctl_clk_latency_ps]}] $deficit]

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
set ::clock_tree_built 1
foreach mode {func shift} sdc [list $sdc_func $sdc_shift] {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

report_clock_skew
report_clock_skew -hold

# repair
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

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
