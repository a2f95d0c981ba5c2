source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow settings_back.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow figures.tcl]
source [file join [file dirname [file normalize [info script]]] rev2_start.tcl]
set results_dir $::env(ECO_RESULTS)
set started [clock seconds]

set ::clock_tree_built 1
load_design $results_dir/r2_1_patch.odb
set block [ord::get_db_block]

set added {}
set file [open $results_dir/patch_cells.txt]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "added"} {
        lappend added [$block findInst [lindex $line 1]]
    }
}
close $file
if {[llength $added] == 0} {
    error "eco place: no added cells in $results_dir/patch_cells.txt"
}

set start_places [read_start_places $results_dir/start_places.txt]

# each new cell at the mean of the pins it connects, a few rounds so that chains settle
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set places [dict create]
foreach inst $added {
    dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
# a tap buffer sits by the start cell that drives it
foreach inst $added {
    if {![string match eco_tap_* [$inst getName]]} {
        continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        dict set places [$inst getName] [pin_centre $driver]
    }
}
# Nets of many pins (clocks, resets, the scan enable and their taps) are left out of
# the pull, since they would draw every cell on them to one far centre.
set pull_pins_max 8
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        if {[string match eco_tap_* [$inst getName]]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET SCAN}} {
                continue
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $pull_pins_max} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $places [$other_inst getName]]} {
                    lassign [dict get $places [$other_inst getName]] x y
                } else {
                    lassign [pin_centre $other] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach port [$net getBTerms] {
                lassign [$port getFirstPinLocation] found x y
                if {$found} {
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            dict set places [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}
foreach inst $added {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# legalize the new cells alone, with every start cell fixed
# fill goes first to give them rows, and comes back after routing
remove_fillers
fix_start_cells $block $start_places
set blockages [block_sram_row $block $eco_sram_band 1]
detailed_placement
unblock_sram_row $block $blockages

# taps again, by their drivers, with the other new cells fixed where they now stand
foreach inst $added {
    if {[string match eco_tap_* [$inst getName]]} {
        lassign [dict get $places [$inst getName]] x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    } else {
        $inst setPlacementStatus FIRM
    }
}
set blockages [block_sram_row $block $eco_sram_band 0]
detailed_placement
unblock_sram_row $block $blockages
foreach inst $added {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
release_start_cells $block $start_places
check_start_places $block $start_places "eco place"
check_channel_cells $block $start_places "eco place"

# largest move from the pull's place to the legal one
# A cell that the pull draws into the SRAM row is moved below the row, its halo and the band,
# 46.0 um down from the core's top edge at most. The bound adds 4 um for the legalizer's step
# to a free site, since a longer move means that the rows under the band are full.
set dbu [$block getDbUnitsPerMicron]
set move_max [expr {([$core yMax] - [sram_row_keepout $block $eco_sram_band]) / double($dbu) + 4.0}]
set travel 0.0
set farthest ""
foreach inst $added {
    lassign [dict get $places [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set move [expr {abs($placed_x + [[$inst getMaster] getWidth] / 2 - $x) + abs($placed_y + [[$inst getMaster] getHeight] / 2 - $y)}]
    if {$move > $travel} {
        set travel $move
        set farthest [$inst getName]
    }
}
set travel [expr {$travel / $dbu}]
puts [format "eco place: %d new cells placed, largest legalizing move %.1f um (%s), at most %.1f um" [llength $added] $travel $farthest $move_max]
if {$travel > $move_max} {
    error [format "eco place: the legalizing move of %s, %.1f um, is above %.1f um" $farthest $travel $move_max]
}

save_stage r2_2_place
