set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# row segments by their lower edge
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] $row]
}

# spans already taken in each row, by taps, macros and islands placed before
set taken [dict create]
proc spare_take {y x0 x1} {
    global taken
    dict lappend taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach y [dict keys $segments] {
        if {[$box yMin] <= $y && [$box yMax] > $y} {
            spare_take $y [$box xMin] [$box xMax]
        }
    }
}

proc spare_free {y x0 x1} {
    global taken
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
            return 0
        }
    }
    return 1
}

proc spare_segment {segments y x0 x1} {
    if {![dict exists $segments $y]} {
        return ""
    }
    foreach segment [dict get $segments $y] {
        if {[lindex $segment 0] <= $x0 && [lindex $segment 1] >= $x1} {
            return [lindex $segment 2]
        }
    }
    return ""
}

# the island's cells in two rows, flip-flops first
set cells {}
foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare_islands: no master $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
        lappend cells $master
    }
}
set rows_of_island {{} {}}
set widths {0 0}
foreach master $cells {
    set row [expr {[lindex $widths 0] + [$master getWidth] <= $spare_row_sites * $site_width ? 0 : 1}]
    lset rows_of_island $row [concat [lindex $rows_of_island $row] [list $master]]
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
}
if {[lindex $widths 1] > $spare_row_sites * $site_width} {
    error "spare_islands: the mix does not fit two rows of $spare_row_sites sites"
}
set island_width [tcl::mathfunc::max {*}$widths]

set clock_net [[$block findBTerm clk] getNet]
set row_ys [lsort -integer [dict keys $segments]]
set island 0
set placed_cells 0
foreach target $spare_islands {
    set target_x [expr {round([lindex $target 0] * $dbu)}]
    set target_y [expr {round([lindex $target 1] * $dbu)}]

    # nearest pair of rows with a free span for both halves, within 20 um of the target's height
    set best ""
    foreach y $row_ys {
        set y_upper [expr {$y + $row_height}]
        if {abs($y_upper - $target_y) > 20 * $dbu || ![dict exists $segments $y_upper]} {
            continue
        }
        set start [expr {($target_x - $island_width / 2) / $site_width}]
        for {set step 0} {$step < 1000} {incr step} {
            set found ""
            foreach sign {1 -1} {
                set x [expr {($start + $sign * $step) * $site_width}]
                set lower [spare_segment $segments $y $x [expr {$x + [lindex $widths 0]}]]
                set upper [spare_segment $segments $y_upper $x [expr {$x + [lindex $widths 1]}]]
                if {$lower eq "" || $upper eq "" || ($x - [[$lower getBBox] xMin]) % $site_width != 0} {
                    continue
                }
                if {[spare_free $y $x [expr {$x + [lindex $widths 0]}]] && [spare_free $y_upper $x [expr {$x + [lindex $widths 1]}]]} {
                    set found [list $x $lower $upper]
                    break
                }
            }
            if {$found ne ""} {
                break
            }
        }
        if {$found eq ""} {
            continue
        }
        lassign $found x lower upper
        set cost [expr {abs($x + $island_width / 2 - $target_x) + abs($y_upper - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $lower $upper]
        }
    }
    if {$best eq ""} {
        error "spare_islands: no free span for island $island at $target"
    }
    lassign $best cost x lower upper
    spare_take [[$lower getBBox] yMin] $x [expr {$x + [lindex $widths 0]}]
    spare_take [[$upper getBBox] yMin] $x [expr {$x + [lindex $widths 1]}]

    # cells, ties and clock
    set name [format "spare_i%02d" $island]
    set tie_net [odb::dbNet_create $block ${name}_tielo]
    set kinds [dict create]
    foreach row [list $lower $upper] half $rows_of_island {
        set cell_x $x
        foreach master $half {
            set kind [regsub {_ASAP7_75t_.*$} [$master getName] ""]
            dict incr kinds $kind
            set inst [odb::dbInst_create $block $master ${name}_[string tolower $kind]_[dict get $kinds $kind]]
            $inst setOrient [$row getOrient]
            $inst setLocation $cell_x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            set cell_x [expr {$cell_x + [$master getWidth]}]
            incr placed_cells
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                } elseif {[$mterm getSigType] ne "SIGNAL"} {
                    continue
                } elseif {[$mterm getIoType] eq "OUTPUT"} {
                    if {[string match TIELO* [$master getName]]} {
                        $iterm connect $tie_net
                    }
                } else {
                    $iterm connect $tie_net
                }
            }
        }
    }
    puts [format "spare_islands: %s at (%.3f, %.3f) um, %.1f um from its target" $name \
        [expr {double($x) / $dbu}] [expr {double([[$lower getBBox] yMin]) / $dbu}] [expr {double($cost) / $dbu}]]
    incr island
}

# held through every repair, but flip-flops stay free for the tree builder
set held {}
foreach inst [$block getInsts] {
    if {[string match spare_i* [$inst getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
        lappend held [$inst getName]
    }
}
set_dont_touch [get_cells $held]
set_dont_touch [get_nets spare_i*_tielo]
puts "spare_islands: $island islands, $placed_cells cells, [llength $held] of them held"
