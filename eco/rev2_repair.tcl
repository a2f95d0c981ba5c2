source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow settings_back.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow figures.tcl]
set results_dir $::env(ECO_RESULTS)
set started [clock seconds]

set ::clock_tree_built 1
load_design $results_dir/r2_4_scan.odb
set block [ord::get_db_block]
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# release 1.2's extraction for its own wires, placement estimates for the new ones
estimate_parasitics -placement
read_spef $::env(ECO_START_SPEF)
read_constraints_again eco_repair

# start cells are not to be touched
set start_cells [dict create]
set file [open $results_dir/start_cells.txt]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set start_cells $name 1
    }
}
close $file
set new_cells {}
set start_places [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    } else {
        lappend new_cells $inst
    }
}
puts "eco repair: [llength $new_cells] new cells; start cells are held, and start nets may take buffers"

proc worst {} {
    set line {}
    foreach scene {ss_func ff_func ss_shift ff_shift} {
        set object [sta::find_scene $scene]
        lappend line $scene [format "setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_scene $object max] * 1e12}] [expr {[sta::worst_slack_scene $object min] * 1e12}]]
    }
    return $line
}
puts "eco repair: before, [worst]"

# new clock sinks against the tree
set old_pins {}
set new_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    lassign [clock_sink_source [$inst findITerm CLK]] port gated
    if {$port ne "clk" || $gated} {
        continue
    }
    set pin [sta::find_pin [string map {\\ {}} [$inst getName]]/CLK]
    if {[dict exists $start_cells [$inst getName]]} {
        lappend old_pins $pin
    } else {
        lappend new_pins $pin
    }
}
foreach scene {ss_func ff_func} {
    set arrivals [lmap pin $old_pins {arrival_ps $pin $scene}]
    set new_arrivals [lmap pin $new_pins {arrival_ps $pin $scene}]
    set all [concat $arrivals $new_arrivals]
    puts [format "eco repair: %s ungated registers %.1f ps mean, %.1f to %.1f; new registers %.1f to %.1f; skew %.1f ps with them, %.1f without, bound %s" \
        $scene [mean_ps $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [tcl::mathfunc::min {*}$new_arrivals] [tcl::mathfunc::max {*}$new_arrivals] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $cts_max_skew]
}

# new registers with several loads get the strongest scan flop, which repair does not size
foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDFHx1_(ASAP7_75t_\w+)$} $master -> flavour]} {
        continue
    }
    set loads [llength [[[$inst findITerm QN] getNet] getITerms]]
    if {$loads > 3} {
        replace_cell [sta::find_instance [string map {\\ {}} [$inst getName]]] SDFHx3_$flavour
        puts "eco repair: [$inst getName] drives [expr {$loads - 1}] pins, now SDFHx3_$flavour"
    }
}

# repair of the new and changed paths at the release's margins
run_hook eco_repair
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}[router_options eco_repair]
puts "eco repair: after, [worst]"

# new buffers legalized alone
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        set status([$inst getName]) [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement

# the repair can nudge a held start cell, so any start cell off its place goes back
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        continue
    }
    lassign [dict get $start_places $name] x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
        $inst setOrient $orient
        $inst setPlacementStatus LOCKED
        incr restored
        puts "eco repair: $name put back at its start place"
    }
}
if {$restored > 0} {
    detailed_placement
}
foreach inst [$block getInsts] {
    if {[info exists status([$inst getName])]} {
        $inst setPlacementStatus $status([$inst getName])
    }
}
check_placement -verbose

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
set repair_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        incr repair_cells
    }
}
puts "eco repair: [expr {$repair_cells - [llength $new_cells]}] cells added by repair, [llength $new_cells] by the patch"

save_stage r2_5_repair
