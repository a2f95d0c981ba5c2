# Each column of the MAC array is held in a band over its result lane while the
# cells are first spread, as in release 1.2, but the bands hang from the band of
# fetch and row registers under the weight buffers, and stop at the banks' halos.
# A column is its named registers and every cell whose loads all lie in that
# column. The bands are fences, so they are removed again before legalization.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A cell joins a group when every load of its outputs lies in that group.
proc grow_groups {block group_of} {
    set growing 1
    while {$growing} {
        set growing 0
        foreach inst [$block getInsts] {
            if {[dict exists $group_of $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            set group ""
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                if {[llength [[$iterm getNet] getBTerms]]} {
                    set group none
                    break
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {$load eq $iterm || ![$load isInputSignal]} {
                        continue
                    }
                    set load_group [expr {[dict exists $group_of [$load getInst]] ? [dict get $group_of [$load getInst]] : "none"}]
                    if {$group eq ""} {
                        set group $load_group
                    } elseif {$group ne $load_group} {
                        set group none
                    }
                }
            }
            if {$group ne "" && $group ne "none"} {
                dict set group_of $inst $group
                set growing 1
            }
        }
    }
    return $group_of
}

proc cell_area {block members} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

# members of each column, and of the fetch band: the fetch, row and broadcast registers of
# every row with the gather crossbar in front of them
set column_of [dict create]
foreach inst [$block getInsts] {
    if {[regexp $array_column_pattern [$inst getName] -> column]} {
        dict set column_of $inst $column
    } elseif {[regexp $fetch_band_pattern [$inst getName]]} {
        dict set column_of $inst fetch
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $column_of $inst]} {
        continue
    }
    foreach {place units} $unit_places {
        foreach unit $units {
            if {[string match "$unit\[./\]*" [$inst getName]]} {
                dict set column_of $inst $place
            }
        }
    }
}
set column_of [grow_groups $block $column_of]
set fetch_members {}
set place_members [dict create]
dict for {inst column} $column_of {
    if {$column eq "fetch"} {
        lappend fetch_members $inst
        dict unset column_of $inst
    } elseif {[dict exists $unit_places $column]} {
        dict lappend place_members $column $inst
        dict unset column_of $inst
    }
}

set area [dict create]
set members [dict create]
dict for {inst column} $column_of {
    dict lappend members $column $inst
}
dict for {column cells} $members {
    dict set area $column [cell_area $block $cells]
}

# result lanes
set lane_width [expr {256 / $result_lanes}]
set lanes {}
for {set lane 0} {$lane < $result_lanes} {incr lane} {
    set x_min {}
    set x_max {}
    for {set bit [expr {$lane * $lane_width}]} {$bit < ($lane + 1) * $lane_width} {incr bit} {
        set box [[$block findBTerm "res_data\[$bit\]"] getBBox]
        lappend x_min [$box xMin]
        lappend x_max [$box xMax]
    }
    lappend lanes [list [tcl::mathfunc::min {*}$x_min] [tcl::mathfunc::max {*}$x_max]]
}
set lane_pitch [expr {([lindex $lanes end 0] - [lindex $lanes 0 0]) / double($result_lanes - 1)}]
set lanes_x0 [lindex $lanes 0 0]
set lanes_x1 [lindex $lanes end 1]

# The SRAMs centred over the lanes are the weight buffers, and the fetch band lies below them.
set halo [expr {round($sram_halo * $dbu)}]
set srams {}
set band_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend srams $box
        if {[$box xCenter] > $lanes_x0 && [$box xCenter] < $lanes_x1} {
            set band_top [expr {min($band_top, [$box yMin] - $halo)}]
        }
    }
}
set band_top [expr {$band_top - round($fetch_band_height * $dbu)}]

# one band over each lane, narrowed where an SRAM's halo reaches into it
set groups {}
for {set lane 0} {$lane < $result_lanes} {incr lane} {
    set centre [expr {([lindex $lanes $lane 0] + [lindex $lanes $lane 1]) / 2.0}]
    set x0 [expr {round($centre - $lane_pitch / 2)}]
    set x1 [expr {round($centre + $lane_pitch / 2)}]
    foreach box $srams {
        if {[$box yMin] - $halo >= $band_top} {
            continue
        }
        if {[$box xMax] + $halo > $x0 && [$box xCenter] < $centre} {
            set x0 [expr {max($x0, [$box xMax] + $halo)}]
        }
        if {[$box xMin] - $halo < $x1 && [$box xCenter] > $centre} {
            set x1 [expr {min($x1, [$box xMin] - $halo)}]
        }
    }
    set height [expr {round([dict get $area $lane] / (($x1 - $x0) / double($dbu)) / $array_band_density * $dbu)}]
    set region [odb::dbRegion_create $block array_column_$lane]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 [expr {$band_top - $height}] $x1 $band_top
    lappend groups [odb::dbGroup_create $region array_column_$lane]
    puts [format "array guides: column %d band x %.1f to %.1f um, y %.1f to %.1f um, %.1f um2 of cells" $lane \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {($band_top - $height) / double($dbu)}] \
        [expr {$band_top / double($dbu)}] [dict get $area $lane]]
}
dict for {inst column} $column_of {
    [lindex $groups $column] addInst $inst
}
puts [format "array guides: %d cells in %d columns, bands up to y %.1f um" \
    [dict size $column_of] $result_lanes [expr {$band_top / double($dbu)}]]

# the fetch band, from the flank banks' halos to one another, under the weight buffers
set core [$block getCoreArea]
set fetch_x0 [$core xMin]
set fetch_x1 [$core xMax]
foreach box $srams {
    if {[$box yMin] - $halo >= $band_top + round($fetch_band_height * $dbu)} {
        continue
    }
    if {[$box xCenter] < $lanes_x0} {
        set fetch_x0 [expr {max($fetch_x0, [$box xMax] + $halo)}]
    }
    if {[$box xCenter] > $lanes_x1} {
        set fetch_x1 [expr {min($fetch_x1, [$box xMin] - $halo)}]
    }
}
set region [odb::dbRegion_create $block fetch_band]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fetch_x0 $band_top $fetch_x1 [expr {$band_top + round($fetch_band_height * $dbu)}]
set fetch_group [odb::dbGroup_create $region fetch_band]
foreach inst $fetch_members {
    $fetch_group addInst $inst
}
lappend groups $fetch_group
puts [format "array guides: fetch band x %.1f to %.1f um, y %.1f to %.1f um, %d cells of %.1f um2" \
    [expr {$fetch_x0 / double($dbu)}] [expr {$fetch_x1 / double($dbu)}] [expr {$band_top / double($dbu)}] \
    [expr {$band_top / double($dbu)} + $fetch_band_height] [llength $fetch_members] [cell_area $block $fetch_members]]

# control units
# The south-west corner lies under the west pair, beside the routing and activation pins,
# and the south-east corner under the east pair, beside the weight pins.
# The pockets lie beside the weight buffers, from the flank pairs' halos to theirs and down
# to the fetch band.
set west_x1 [$core xMin]
set east_x0 [$core xMax]
set flank_y0 [$core yMax]
set buffer_x0 [$core xMax]
set buffer_x1 [$core xMin]
foreach box $srams {
    if {[$box xCenter] < $lanes_x0} {
        set west_x1 [expr {max($west_x1, [$box xMax] + $halo)}]
        set flank_y0 [expr {min($flank_y0, [$box yMin] - $halo)}]
    } elseif {[$box xCenter] > $lanes_x1} {
        set east_x0 [expr {min($east_x0, [$box xMin] - $halo)}]
    } else {
        set buffer_x0 [expr {min($buffer_x0, [$box xMin] - $halo)}]
        set buffer_x1 [expr {max($buffer_x1, [$box xMax] + $halo)}]
    }
}
set pocket_y0 [expr {$band_top + round($fetch_band_height * $dbu)}]
set place_boxes [dict create \
    south_west [list [list [$core xMin] [$core yMin] $west_x1 $flank_y0]] \
    south_east [list [list $east_x0 [$core yMin] [$core xMax] $flank_y0]] \
    pockets [list [list $west_x1 $pocket_y0 $buffer_x0 [$core yMax]] [list $buffer_x1 $pocket_y0 $east_x0 [$core yMax]]]]
dict for {place cells} $place_members {
    set region [odb::dbRegion_create $block $place]
    $region setRegionType EXCLUSIVE
    set room 0.0
    foreach box [dict get $place_boxes $place] {
        odb::dbBox_create $region {*}$box
        lassign $box x0 y0 x1 y1
        set room [expr {$room + ($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
    }
    set group [odb::dbGroup_create $region $place]
    foreach inst $cells {
        $group addInst $inst
    }
    lappend groups $group
    puts [format "array guides: %s holds %d cells of %.1f um2 in %.1f um2" $place [llength $cells] [cell_area $block $cells] $room]
}
