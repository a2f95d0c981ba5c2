source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow settings_back.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow figures.tcl]
set results_dir $::env(ECO_RESULTS)
set started [clock seconds]

set ::clock_tree_built 1
load_design $results_dir/r2_2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# new registers, which have no clock yet
set flops {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[string match SDFH* [[$inst getMaster] getName]] && [$clock_pin getNet] eq "NULL"} {
        lappend flops $inst
    }
}
if {[llength $flops] == 0} {
    error "eco clock: no register without a clock"
}

# Registers that launch to an output port or capture from an input port give the timing
# models their port arcs, so the new registers stay off the leaves that clock them. Clocks
# and the test controls, which reach every register, are not followed.
set port_registers [dict create]
set pending {}
foreach port [$block getBTerms] {
    if {[$port getNet] ne "NULL" && [$port getName] ni {clk ctl_clk scan_en scan_mode} && [$port getSigType] ni {POWER GROUND}} {
        lappend pending [list [$port getNet] [$port getIoType]]
    }
}
set seen [dict create]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net direction
    if {[dict exists $seen "$direction [$net getName]"]} {
        continue
    }
    dict set seen "$direction [$net getName]" 1
    if {$direction eq "OUTPUT"} {
        set iterms [list [$net getFirstOutput]]
    } else {
        set iterms {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend iterms $iterm
            }
        }
    }
    foreach iterm $iterms {
        if {$iterm eq "NULL"} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            dict set port_registers [$inst getName] 1
            continue
        }
        foreach other [$inst getITerms] {
            set next [$other getNet]
            if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} {
                continue
            }
            if {($direction eq "OUTPUT" && [$other isInputSignal]) || ($direction ne "OUTPUT" && [$other isOutputSignal])} {
                lappend pending [list $next $direction]
            }
        }
    }
}
puts "eco clock: [dict size $port_registers] registers and macros launch to or capture from ports"

# leaf nets of the ungated clk tree: nets of tree buffers that drive register clock pins
set leaves [dict create]
set examined [dict create]
set port_leaves 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [dict exists $examined [$net getName]]} {
        continue
    }
    dict set examined [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [clock_sink_source $clock_pin] port gated
    if {$port ne "clk" || $gated} {
        continue
    }
    set points {}
    set at_port 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [[$iterm getInst] getLocation]
            if {[dict exists $port_registers [[$iterm getInst] getName]]} {
                set at_port 1
            }
        }
    }
    if {$at_port} {
        incr port_leaves
        continue
    }
    dict set leaves [$net getName] $points
}
puts "eco clock: [dict size $leaves] ungated leaf nets of clk without a port register, $port_leaves more with one"

# The new registers lie together below the SRAM row, where every ungated leaf that clocks no
# port register reaches them only over 40 to 60 um of wire, which broke the clock slew limit at
# sign-off (run R39). They so get a leaf of their own: a buffer of the master of the leaf whose
# sinks lie nearest, on that leaf's parent net, at the registers' centre, which keeps them at
# the tree's leaf level. Repair legalizes it with the other new cells.
set sum_x 0
set sum_y 0
foreach inst $flops {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $flops]}]
set centre_y [expr {$sum_y / [llength $flops]}]
set nearest ""
set nearest_distance 0
dict for {name points} $leaves {
    foreach point $points {
        lassign $point sink_x sink_y
        set distance [expr {abs($sink_x - $centre_x) + abs($sink_y - $centre_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $name
            set nearest_distance $distance
        }
    }
}
set leaf_driver [[[$block findNet $nearest] getFirstOutput] getInst]
set parent [[$leaf_driver findITerm A] getNet]
set leaf_buffer [odb::dbInst_create $block [$leaf_driver getMaster] rev2_clock_leaf]
set leaf_net [odb::dbNet_create $block rev2_clknet_leaf]
$leaf_net setSigType CLOCK
[$leaf_buffer findITerm A] connect $parent
[$leaf_buffer findITerm Y] connect $leaf_net
$leaf_buffer setLocation [expr {$centre_x - [[$leaf_driver getMaster] getWidth] / 2}] $centre_y
$leaf_buffer setPlacementStatus PLACED
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    [$inst findITerm CLK] connect $leaf_net
}
puts [format "eco clock: %d registers on rev2_clknet_leaf, a %s on %s beside %s, whose nearest sink is %.1f um from their centre" \
    [llength $flops] [[$leaf_driver getMaster] getName] [$parent getName] $nearest [expr {double($nearest_distance) / $dbu}]]
set file [open $results_dir/clock_nets.txt w]
puts $file "rev2_clknet_leaf [$parent getName] [llength $flops]"
close $file

# Each new register's SE goes on the nearest leaf of the scan_en tree that the flow built,
# at most three to a leaf, so the port and its root net keep their load.
set enable_flops {}
foreach inst $flops {
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
        lappend enable_flops $inst
    }
}
if {[llength $enable_flops] != [llength $flops]} {
    error "eco clock: [expr {[llength $flops] - [llength $enable_flops]}] new registers already have a scan enable"
}
set root [[$block findBTerm scan_en] getNet]
set enable_leaves [dict create]
set pending [list [list $root 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    set sinks 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            lassign [$inst getLocation] x y
            incr sinks
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {$sinks > 0 && !$inverted && $net ne $root} {
        dict set enable_leaves [$net getName] [list [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}] $sinks]
    }
}
if {[dict size $enable_leaves] == 0} {
    error "eco clock: scan_en has no leaf net behind its buffers"
}
puts "eco clock: [dict size $enable_leaves] leaf nets of the scan_en tree"

set per_leaf 3
set enable_added [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $enable_flops] {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    dict for {name leaf} $enable_leaves {
        lassign $leaf leaf_x leaf_y sinks
        if {[dict exists $enable_added $name] && [dict get $enable_added $name] >= $per_leaf} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    [$inst findITerm SE] connect [$block findNet $best]
    dict incr enable_added $best
    puts [format "eco clock: %s SE on %s, %.1f um from its sinks' centre" [$inst getName] $best [expr {double($best_distance) / $dbu}]]
}
set file [open $results_dir/enable_nets.txt w]
dict for {name count} $enable_added {
    puts $file "$name [lindex [dict get $enable_leaves $name] 2] $count"
    puts "eco clock: $name had [lindex [dict get $enable_leaves $name] 2] scan enable pins, takes $count more"
}
close $file

save_stage r2_3_clock
