source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow settings_back.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow figures.tcl]
source [file join [file dirname [file normalize [info script]]] rev2_start.tcl]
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

# start cells fixed and untouched, start nets unbuffered
set start_places [read_start_places $results_dir/start_places.txt]
set start_nets [dict create]
set file [open $results_dir/start_nets.txt]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set start_nets $name 1
    }
}
close $file
set new_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
        $inst setDoNotTouch 1
    } elseif {![string match FILLER* [[$inst getMaster] getName]]} {
        lappend new_cells $inst
    }
}
puts "eco repair: [fix_start_cells $block $start_places] start cells fixed, [llength $new_cells] new cells"

# touched nets: start nets that lost or gained a pin, and the new nets
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name]} {
        lappend touched $name
        continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {![dict exists $start_places [[$iterm getInst] getName]]} {
            lappend touched $name
            break
        }
    }
}
set file [open $results_dir/loose_nets.txt]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        lappend touched $name
    }
}
close $file
set file [open $results_dir/repair_touched_nets.txt w]
puts $file [join [lsort -unique $touched] \n]
close $file

# Release 1.2's hand-off parasitics, which equal sign-off's extraction, time the start
# nets, and placement estimates the touched ones, whose old wires no longer fit them.
estimate_parasitics -placement
puts [exec python3 [file join [file dirname [file normalize [info script]]] spef_filter.py] \
    $::env(ECO_START_SPEF) $results_dir/repair_touched_nets.txt $results_dir/start_untouched.spef]
read_spef $results_dir/start_untouched.spef
read_constraints_again eco_repair
run_hook eco_timing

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
    if {[dict exists $start_places [$inst getName]]} {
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

# Repair at the release's margins. The repairs see every endpoint, but start cells and
# start nets are do-not-touch, so only the patch's cells are sized and only its nets buffered.
run_hook eco_repair
repair_design
check_start_places $block $start_places "eco repair design"
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}[router_options eco_repair]
check_start_places $block $start_places "eco repair timing"
puts "eco repair: after, [worst]"

# new buffers legalized alone, out of the SRAM row
set blockages [block_sram_row $block $eco_sram_band 0]
detailed_placement
unblock_sram_row $block $blockages
check_placement -verbose
release_start_cells $block $start_places
check_start_places $block $start_places "eco repair"
check_channel_cells $block $start_places "eco repair"

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set repair_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        incr repair_cells
    }
}
puts "eco repair: [expr {$repair_cells - [llength $new_cells]}] cells added by repair, [llength $new_cells] by the patch"

save_stage r2_5_repair
