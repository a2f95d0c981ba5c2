source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set floorplan_def [env_or CHECK_FLOORPLAN_DEF $results_dir/1_floorplan.def]
set grid_def [env_or CHECK_GRID_DEF $results_dir/2_pdn.def]
set placed_def [env_or CHECK_PLACED_DEF $results_dir/3_place.def]
set reference_def [env_or CHECK_REFERENCE_DEF ""]
if {$reference_def eq ""} {
    error "check_wide_floorplan: CHECK_REFERENCE_DEF names no reference layout"
}

set failures 0
proc check {name passed detail} {
    global failures
    if {$passed} {
        puts "check_wide_floorplan: pass  $name: $detail"
    } else {
        puts "check_wide_floorplan: FAIL  $name: $detail"
        incr failures
    }
}

proc read_layout {def_file} {
    global tech_lef cell_lefs macro_lefs
    if {![file exists $def_file]} {
        error "check_wide_floorplan: $def_file is missing"
    }
    set db [odb::dbDatabase_create]
    odb::read_lef $db $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $def_file
    return [[$db getChip] getBlock]
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

proc box_text {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# rows as x, y, site, orientation and sites, south to north and west to east
proc row_list {block} {
    set rows {}
    foreach row [$block getRows] {
        lappend rows [list {*}[$row getOrigin] [[$row getSite] getName] [$row getOrient] [$row getSiteCount]]
    }
    return [lsort -integer -index 1 [lsort -integer -index 0 $rows]]
}

# each signal port's pin shapes as layer and box
proc pin_shapes {block} {
    set shapes [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] {*}[box_text $box]]
            }
        }
        dict set shapes [$bterm getName] [lsort $boxes]
    }
    return $shapes
}

# supply wires and vias with a shape on the given layers, by net
proc supply_shapes {block layers} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
                    set names [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
                    if {[llength [lsearch -all -inline -regexp $names "^([join $layers |])\$"]] == 0} {
                        continue
                    }
                    lappend shapes [list [$net getName] via [$via getName] {*}[box_text $wire]]
                } elseif {[[$wire getTechLayer] getName] in $layers} {
                    lappend shapes [list [$net getName] [[$wire getTechLayer] getName] {*}[box_text $wire]]
                }
            }
        }
    }
    return [lsort $shapes]
}

set reference [read_layout $reference_def]

# outline, rows and pins at the floorplan
set block [read_layout $floorplan_def]
set core_box [$block getCoreArea]
foreach name {die core} getter {getDieArea getCoreArea} {
    set ours [box_text [$block $getter]]
    set theirs [box_text [$reference $getter]]
    check "reference $name" [expr {$ours eq $theirs}] "$name $ours um, reference $theirs um"
}
# The SRAMs cut the rows elsewhere than in release 1.2, so the rows are held to its row grid: the
# same heights, orientations and site, and every piece on the same sites.
proc row_grid {block} {
    set grid [dict create]
    foreach row [$block getRows] {
        dict set grid [lindex [$row getOrigin] 1] [list [[$row getSite] getName] [$row getOrient]]
    }
    return [lsort -stride 2 -integer -index 0 $grid]
}
set grid [row_grid $block]
set reference_grid [row_grid $reference]
set site_dbu [[[lindex [$reference getRows] 0] getSite] getWidth]
set off_grid {}
foreach row [$block getRows] {
    if {([lindex [$row getOrigin] 0] - [$core_box xMin]) % $site_dbu} {
        lappend off_grid [$row getName]
    }
}
check "reference rows" [expr {[dict size $grid] > 0 && $grid eq $reference_grid && [llength $off_grid] == 0}] \
    "[dict size $grid] row heights, reference [dict size $reference_grid], [llength [$block getRows]] pieces, [llength $off_grid] off the sites [lrange $off_grid 0 2]"

set pins [pin_shapes $block]
set reference_pins [pin_shapes $reference]
set moved {}
dict for {port boxes} $reference_pins {
    if {![dict exists $pins $port] || [dict get $pins $port] ne $boxes} {
        lappend moved $port
    }
}
set extra [lmap port [dict keys $pins] {expr {[dict exists $reference_pins $port] ? [continue] : $port}}]
check "reference pins" [expr {[dict size $pins] > 0 && [llength $moved] == 0 && [llength $extra] == 0}] \
    "[dict size $pins] signal pins, [llength $moved] differ from the reference [lrange $moved 0 4], [llength $extra] not in it [lrange $extra 0 4]"

# utilization at the floorplan, in the release's band, since the outline is frozen
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
check utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of the core at the floorplan (cells %.1f um2, SRAMs %.1f um2), %.0f%% +/- %.0f%%" [expr {100 * $utilization}] \
        $cell_area $macro_area [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# the grid above M7
set grid [read_layout $grid_def]
set ours [supply_shapes $grid {M8 M9}]
set theirs [supply_shapes $reference {M8 M9}]
set missing 0
set added 0
foreach shape $theirs {
    incr missing [expr {[lsearch -sorted -exact $ours $shape] < 0}]
}
foreach shape $ours {
    incr added [expr {[lsearch -sorted -exact $theirs $shape] < 0}]
}
check "grid above M7" [expr {[llength $theirs] > 0 && $missing == 0 && $added == 0}] \
    "[llength $ours] supply wires and vias on M8 and M9, reference [llength $theirs], $missing of the reference's missing, $added not in it"

# the placed design
set block [read_layout $placed_def]
set die [$block getDieArea]
set core [$block getCoreArea]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {100.0 * $placed_area / ([um [$core dx]] * [um [$core dy]])}]
check "placed utilization" [expr {$placed_utilization <= $grade_place_utilization_max}] \
    [format "%.1f%% of the core in cells, taps and SRAMs (%.1f um2), at most %s%% (grade_place_utilization_max)" \
        $placed_utilization $placed_area $grade_place_utilization_max]

# memories
# The banks are the taller SRAMs, the weight buffers the others, each kind by name.
set banks {}
set buffers {}
set heights [lsort -unique -integer [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getHeight] : [continue]}}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[[$inst getMaster] getHeight] == [lindex $heights end]} {
        lappend banks $inst
    } else {
        lappend buffers $inst
    }
}
check "memories" [expr {[llength $heights] == 2 && [llength $banks] == 4 && [llength $buffers] == 2}] \
    "[llength $banks] banks ([lmap inst $banks {$inst getName}]) and [llength $buffers] weight buffers"

proc pair_text {pair} {
    return [join [lmap inst $pair {format "%s %s at %.3f" [$inst getName] [$inst getOrient] [um [[$inst getBBox] xMin]]}] {, }]
}

# A pair faces its channel: the west SRAM is mirrored, the east one is not, and the gap between
# them is the settings' channel.
proc facing {pair channel} {
    lassign $pair west east
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    return [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && abs($gap - $channel) < 0.0005}]
}

set top_ok 1
foreach inst [concat $banks $buffers] {
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= round($macro_grid_y * 1000)
        || [$box yMin] % round($macro_grid_y * 1000) != 0} {
        set top_ok 0
    }
}
check "from the top" $top_ok "every SRAM ends at the north edge of the core, on the ${macro_grid_y} um grid"

set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set west_pair [lrange $banks 0 1]
set east_pair [lrange $banks 2 3]
set flanks_ok [expr {[[[lindex $west_pair 1] getBBox] xMax] < [[[lindex $buffers 0] getBBox] xMin]
    && [[[lindex $east_pair 0] getBBox] xMin] > [[[lindex $buffers 1] getBBox] xMax]}]
check "bank pairs" [expr {$flanks_ok && [facing $west_pair $bank_channel] && [facing $east_pair $bank_channel]}] \
    "west [pair_text $west_pair]; east [pair_text $east_pair]; channels $bank_channel um"
set buffer_centre [expr {([[[lindex $buffers 0] getBBox] xMin] + [[[lindex $buffers 1] getBBox] xMax]) / 2.0}]
check "weight buffers" [expr {[facing $buffers $buffer_channel] && abs($buffer_centre - $centre_x) <= 1000 * $site_width}] \
    [format "%s, pair centred %.3f um from the die's centre" [pair_text $buffers] [um [expr {$buffer_centre - $centre_x}]]]
set east_box [[lindex $east_pair 1] getBBox]
set east_centre [um [expr {([$east_box xMin] + [$east_box xMax]) / 2.0}]]
check "east bound" [expr {$east_centre <= $bank_centre_east_max + 0.0005}] \
    [format "%s centred at x %.3f um, at most %.3f um" [[lindex $east_pair 1] getName] $east_centre $bank_centre_east_max]

# keep-outs
set halo [expr {round($sram_halo * 1000)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach sram [concat $banks $buffers] {
        set keepout [$sram getBBox]
        if {[$box xMin] < [$keepout xMax] + $halo && [$box xMax] > [$keepout xMin] - $halo &&
            [$box yMin] < [$keepout yMax] + $halo && [$box yMax] > [$keepout yMin] - $halo} {
            lappend intruders [$inst getName]
        }
    }
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
            [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            lappend intruders [$inst getName]
        }
    }
}
check "keep-outs" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within ${sram_halo} um of an SRAM or under a blockage [lrange $intruders 0 4]"

# Each array column must stand over its own result lane, nearer to it than to the lanes beside it.
set lane_width [expr {256 / $result_lanes}]
set lane_centres {}
for {set lane 0} {$lane < $result_lanes} {incr lane} {
    set xs {}
    for {set bit [expr {$lane * $lane_width}]} {$bit < ($lane + 1) * $lane_width} {incr bit} {
        lappend xs [[[$block findBTerm "res_data\[$bit\]"] getBBox] xCenter]
    }
    lappend lane_centres [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
}
set column_sum [dict create]
set column_count [dict create]
foreach inst [$block getInsts] {
    if {[regexp $array_column_pattern [$inst getName] -> column]} {
        dict incr column_count $column
        set box [$inst getBBox]
        dict set column_sum $column [expr {([dict exists $column_sum $column] ? [dict get $column_sum $column] : 0.0) + ([$box xMin] + [$box xMax]) / 2.0}]
    }
}
set lane_pitch [expr {([lindex $lane_centres end] - [lindex $lane_centres 0]) / double($result_lanes - 1)}]
set columns_ok [expr {[dict size $column_count] == $result_lanes}]
set offset_text {}
for {set column 0} {$column < $result_lanes} {incr column} {
    if {![dict exists $column_count $column]} {
        set columns_ok 0
        continue
    }
    set offset [expr {[dict get $column_sum $column] / [dict get $column_count $column] - [lindex $lane_centres $column]}]
    if {abs($offset) >= $lane_pitch / 2} {
        set columns_ok 0
    }
    lappend offset_text [format "%+.1f" [um $offset]]
}
check "array columns" $columns_ok "columns 0 to [expr {$result_lanes - 1}] centred [join $offset_text { }] um from their lanes"

# routing layers
regexp {^(\S+)-(\S+)$} $signal_layers -> low_layer high_layer
regexp {^(\S+)-(\S+)$} $clock_layers -> clock_low_layer clock_high_layer
check "routing layers" [expr {$high_layer eq $top_signal_layer && $clock_high_layer eq $top_signal_layer}] \
    "signals on $signal_layers, clocks on $clock_layers"

# scan chains, traced back from each scan_out port through SI pins, buffers and lockup latches
proc driver_input {inst} {
    global scan_lockup_latches
    set master [$inst getMaster]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    foreach iterm $inputs {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            return $iterm
        }
        foreach pattern $scan_lockup_latches {
            if {$pin eq "D" && [string match $pattern [$master getName]]} {
                return $iterm
            }
        }
    }
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return NULL
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}
set lengths {}
set chained 0
set heads {}
set broken {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set visited [dict create]
    while 1 {
        if {$net eq "NULL"} {
            lappend broken "scan_out\[$chain\] open after $length flops"
            break
        }
        set head ""
        foreach port [$net getBTerms] {
            if {[string match "scan_in*" [$port getName]]} {
                set head [$port getName]
            }
        }
        if {$head ne ""} {
            lappend heads $head
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [dict exists $visited [$driver getInst]]} {
            lappend broken "scan_out\[$chain\] has no driver or loops after $length flops"
            break
        }
        set inst [$driver getInst]
        dict set visited $inst 1
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
            incr length
        }
        set input [driver_input $inst]
        if {$input eq "NULL"} {
            lappend broken "scan_out\[$chain\] meets [$inst getName] after $length flops"
            break
        }
        set net [$input getNet]
    }
    lappend lengths $length
    incr chained $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check "scan chains" [expr {$scan_flops > 0 && [llength $broken] == 0 && $chained == $scan_flops
    && [llength [lsort -unique $heads]] == $scan_chain_count && $shortest >= (1.0 - $scan_balance) * $longest}] \
    "lengths $lengths, $chained of $scan_flops scan flops chained [lrange $broken 0 2]"

if {$failures} {
    puts "check_wide_floorplan: $failures checks failed"
    exit 1
}
puts "check_wide_floorplan: all checks passed"
