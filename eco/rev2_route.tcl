source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow settings_back.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow figures.tcl]
set results_dir $::env(ECO_RESULTS)
set started [clock seconds]

set ::clock_tree_built 1
load_design $results_dir/r2_5_repair.odb
set block [ord::get_db_block]
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# touched nets: those with a pin on a new cell, those that lost a pin, and any left without
# wires, each start net with its cause
set start_nets [dict create]
set file [open $results_dir/start_nets.txt]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set start_nets $name 1
    }
}
close $file
set start_cells [dict create]
set file [open $results_dir/start_cells.txt]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set start_cells $name 1
    }
}
close $file
set touched [dict create]
set file [open $results_dir/loose_nets.txt]
foreach name [split [read $file] \n] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
        dict set touched $name "lost a pin"
    }
}
close $file
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2 || [dict exists $touched $name]} {
        continue
    }
    if {![dict exists $start_nets $name]} {
        dict set touched $name "new net"
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $start_cells [$inst getName]]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[string match eco_tap_* [$inst getName]]} {
            dict set touched $name "tap buffer"
        } elseif {$pin eq "CLK"} {
            dict set touched $name "new clock sinks"
        } elseif {$pin eq "SE"} {
            dict set touched $name "new scan enable pins"
        } elseif {$pin eq "SI"} {
            dict set touched $name "new flop in a scan chain"
        } else {
            dict set touched $name "new cell on [$inst getName]/$pin"
        }
        break
    }
    if {![dict exists $touched $name] && [$net getWire] eq "NULL"} {
        dict set touched $name "no wires"
    }
}
puts "eco route: [dict size $touched] nets to route again"

# incremental routing of the touched nets alone
# each net's pins are disconnected and connected again after the start, which marks it for the router
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental
detailed_route -output_drc $results_dir/r2_6_route_drc.rpt \
    -droute_end_iter $route_drc_iterations {*}[router_options detailed_route]
set violations [drc_count $results_dir/r2_6_route_drc.rpt]

# fill and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $results_dir/r2_6_final_drc.rpt
set violations [drc_count $results_dir/r2_6_final_drc.rpt]
run_hook final_checks

set file [open $results_dir/routed_nets.txt w]
set causes [dict create]
foreach name [lsort [dict keys $touched]] {
    set cause [dict get $touched $name]
    if {[dict exists $start_nets $name]} {
        puts $file "$name start $cause"
        dict incr causes "start net, [regsub { on .*} $cause {}]"
    } else {
        puts $file "$name new $cause"
        dict incr causes "new net"
    }
}
close $file
dict for {cause count} $causes {
    puts "eco route: $count touched, $cause"
}
puts "eco route: [dict size $touched] nets routed again, $violations router violations"

save_stage r2_6_route
write_verilog $results_dir/r2_6_route.v

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/r2_6_route.spef
read_spef $results_dir/r2_6_route.spef
read_constraints_again eco_route
foreach mode {func shift} {
    foreach scene [list ss_$mode ff_$mode] {
        set object [sta::find_scene $scene]
        puts [format "eco route: %s setup %.1f ps, hold %.1f ps" $scene [expr {[sta::worst_slack_scene $object max] * 1e12}] [expr {[sta::worst_slack_scene $object min] * 1e12}]]
    }
}
report_check_types -violators -max_slew -max_capacitance -max_fanout
stage_figures eco_route $started [dict create router_violations $violations]
