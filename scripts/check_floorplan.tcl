source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set floorplan_def [env_or CHECK_FLOORPLAN_DEF $results_dir/1_floorplan.def]
set placed_def [env_or CHECK_PLACED_DEF $results_dir/3_place.def]

set failures 0
proc check {name passed detail} {
    global failures
    if {$passed} {
        puts "check_floorplan: pass  $name: $detail"
    } else {
        puts "check_floorplan: FAIL  $name: $detail"
        incr failures
    }
}

proc read_layout {def_file} {
    global tech_lef cell_lefs macro_lefs
    if {![file exists $def_file]} {
        error "check_floorplan: $def_file is missing"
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

# rows as x, y, site, orientation and sites, south to north and west to east
proc row_list {block} {
    set rows {}
    foreach row [$block getRows] {
        lappend rows [list {*}[$row getOrigin] [[$row getSite] getName] [$row getOrient] [$row getSiteCount]]
    }
    return [lsort -integer -index 1 [lsort -integer -index 0 $rows]]
}

# outline and utilization at the floorplan
set block [read_layout $floorplan_def]
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
check outline [expr {abs($aspect - $die_aspect) < 0.005 * $die_aspect}] \
    [format "die %.3f x %.3f um, %.3f:1, long edge south" [um [$die dx]] [um [$die dy]] $aspect]
if {$die_area ne ""} {
    set frozen [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    set same 1
    foreach value $frozen setting $die_area {
        if {abs($value - $setting) > 0.0005} {
            set same 0
        }
    }
    check "frozen outline" $same "die $frozen um, settings $die_area um"
}

# A speed grade keeps the floorplan of the release that it derives from, so its
# die, core and rows are held to that release's floorplan DEF, and its utilization
# is only printed, because a faster synthesis may grow the cells in the frozen outline.
set reference_def [env_or CHECK_REFERENCE_DEF ""]
if {$reference_def ne ""} {
    set reference [read_layout $reference_def]
    foreach name {die core} getter {getDieArea getCoreArea} {
        set box [$block $getter]
        set reference_box [$reference $getter]
        set ours [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        set theirs [list [um [$reference_box xMin]] [um [$reference_box yMin]] [um [$reference_box xMax]] [um [$reference_box yMax]]]
        check "reference $name" [expr {$ours eq $theirs}] "$name $ours um, reference $theirs um"
    }

    set rows [row_list $block]
    set reference_rows [row_list $reference]
    set differences {}
    foreach row $rows reference_row $reference_rows {
        if {$row ne $reference_row && [llength $differences] < 3} {
            lappend differences "{$row} for {$reference_row}"
        }
    }
    set detail "[llength $rows] rows, reference [llength $reference_rows]"
    if {[llength $differences]} {
        append detail ", first differences in x, y, site, orientation and sites: [join $differences {, }]"
    }
    check "reference rows" [expr {[llength $rows] > 0 && [llength $differences] == 0}] $detail
}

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
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set utilization_text [format "%.1f%% of the core at the floorplan (cells %.1f um2, SRAMs %.1f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area]
if {$reference_def eq ""} {
    check utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "%s, target %.1f%%" $utilization_text [expr {100 * $target_utilization}]]
} else {
    puts "check_floorplan: note  utilization: $utilization_text, not held to a target in the reference outline"
}

# the placed design
set block [read_layout $placed_def]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization of the placed design, as placement counts it
if {$reference_def ne ""} {
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set placed_utilization [expr {100.0 * $placed_area / ([um [$core dx]] * [um [$core dy]])}]
    if {[info exists grade_place_utilization_max]} {
        set utilization_max $grade_place_utilization_max
        set bound_source grade_place_utilization_max
    } else {
        set utilization_max 70
        set bound_source "default, grade_place_utilization_max unset"
    }
    check "placed utilization" [expr {$placed_utilization <= $utilization_max}] \
        [format "%.1f%% of the core in cells, taps and SRAMs (%.1f um2), at most %s%% (%s)" \
            $placed_utilization $placed_area $utilization_max $bound_source]
}

# memories
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
set order {}
foreach inst $srams {
    regexp {(u_[a-z_]+[0-9])[./]u_ram$} [$inst getName] -> wrapper
    lappend order $wrapper
}
check "memory order" [expr {$order eq [string trim [regsub -all {\s+} $sram_order " "]]}] "west to east: $order"

set orientations {}
set channels {}
set joints {}
set row_ok 1
foreach inst $srams {
    lappend orientations [$inst getOrient]
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= round($macro_grid_y * 1000)
        || [$box yMin] % round($macro_grid_y * 1000) != 0} {
        set row_ok 0
    }
}
for {set index 0} {$index + 1 < [llength $srams]} {incr index} {
    set gap [um [expr {[[[lindex $srams [expr {$index + 1}]] getBBox] xMin] - [[[lindex $srams $index] getBBox] xMax]}]]
    if {$index % 2 == 0} {
        lappend channels $gap
    } else {
        lappend joints $gap
    }
}
check "memory row" $row_ok "every SRAM at the north edge of the core, on the ${macro_grid_y} um grid"
set facing 1
foreach {west east} $orientations {
    if {$west ne "MY" || $east ne "R0"} {
        set facing 0
    }
}
check "mirrored pairs" [expr {$facing && [llength $srams] == [llength $sram_order]}] "orientations $orientations"
set channel_ok [expr {[llength [lsort -unique $channels]] == 1}]
foreach gap $channels {
    if {$gap < $sram_channel_min || $gap > $sram_channel} {
        set channel_ok 0
    }
}
check channels $channel_ok "pin channels $channels um, from $sram_channel_min to $sram_channel um"
set joint_ok 1
foreach gap $joints {
    if {$gap != 0} {
        set joint_ok 0
    }
}
check "back to back" $joint_ok "gaps between pairs $joints um"

# keep-outs
set row_x0 [[[lindex $srams 0] getBBox] xMin]
set row_x1 [[[lindex $srams end] getBBox] xMax]
set row_y0 [[[lindex $srams 0] getBBox] yMin]
set spare_covered {west 0 east 0}
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft]} {
        continue
    }
    if {[$area xMin] <= [$core xMin] && [$area xMax] >= $row_x0 && [$area yMin] <= $row_y0 && [$area yMax] >= [$core yMax]} {
        dict set spare_covered west 1
    }
    if {[$area xMin] <= $row_x1 && [$area xMax] >= [$core xMax] && [$area yMin] <= $row_y0 && [$area yMax] >= [$core yMax]} {
        dict set spare_covered east 1
    }
}
set spare_needed [expr {$row_x0 - [$core xMin] >= round($site_width * 1000)}]
if {$spare_needed} {
    check "spare width" [expr {[dict get $spare_covered west] && [dict get $spare_covered east]}] \
        [format "blockages over %.3f um west and %.3f um east of the memory row" \
            [um [expr {$row_x0 - [$core xMin]}]] [um [expr {[$core xMax] - $row_x1}]]]
} else {
    check "spare width" 1 "none, the memory row fills the core"
}

set halo [expr {round($sram_halo * 1000)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach sram $srams {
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

# pins
proc pin_box {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return {}
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

proc ports_matching {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc span {block ports} {
    set x_min {}
    set x_max {}
    foreach port $ports {
        lassign [pin_box $block $port] x0 y0 x1 y1
        if {$x0 eq ""} {
            return {}
        }
        set centre [expr {($x0 + $x1) / 2}]
        if {$x_min eq "" || $centre < $x_min} {
            set x_min $centre
        }
        if {$x_max eq "" || $centre > $x_max} {
            set x_max $centre
        }
    }
    return [list $x_min $x_max]
}

proc on_edge {block ports edge} {
    set die [$block getDieArea]
    set wrong {}
    foreach port $ports {
        lassign [pin_box $block $port] x0 y0 x1 y1
        if {$x0 eq "" || ($edge eq "south" && $y0 != [$die yMin]) || ($edge eq "north" && $y1 != [$die yMax])} {
            lappend wrong $port
        }
    }
    return $wrong
}

set missing {}
set high {}
set top_index [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set pin [pin_box $block [$bterm getName]]
    if {$pin eq ""} {
        lappend missing [$bterm getName]
    } elseif {[[[$block getTech] findLayer [lindex $pin 4]] getRoutingLevel] > $top_index} {
        lappend high [$bterm getName]
    }
}
check "pins placed" [expr {[llength $missing] == 0}] "[llength $missing] ports without a pin [lrange $missing 0 4]"

set south_spans {}
set wrong_side {}
foreach stream $south_streams {
    set ports [ports_matching $block ${stream}*]
    lappend wrong_side {*}[on_edge $block $ports south]
    lappend south_spans $stream [span $block $ports]
}
foreach pattern [concat $north_west_ports $north_test_ports $north_chain_ports] {
    lappend wrong_side {*}[on_edge $block [ports_matching $block $pattern] north]
}
lappend wrong_side {*}[on_edge $block $north_centre_ports north]
check "pin sides" [expr {[llength $wrong_side] == 0}] \
    "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"

set in_order 1
set previous_end -1
set spans_text {}
foreach {stream stream_span} $south_spans {
    lassign $stream_span x0 x1
    if {$x0 eq "" || $x0 <= $previous_end} {
        set in_order 0
    } else {
        set previous_end $x1
    }
    lappend spans_text [format "%s %.1f-%.1f" $stream [um $x0] [um $x1]]
}
check "south order" $in_order "west to east: [join $spans_text {, }] um"

set lane_width [expr {256 / $result_lanes}]
set lanes_in_order 1
set previous_end -1
set lane_centres {}
for {set lane 0} {$lane < $result_lanes} {incr lane} {
    set ports {}
    for {set bit [expr {$lane * $lane_width}]} {$bit < ($lane + 1) * $lane_width} {incr bit} {
        lappend ports "res_data\[$bit\]"
    }
    lassign [span $block $ports] x0 x1
    if {$x0 eq "" || $x0 <= $previous_end} {
        set lanes_in_order 0
    } else {
        set previous_end $x1
    }
    lappend lane_centres [expr {$x0 eq "" ? 0 : ($x0 + $x1) / 2.0}]
}
set lane_text {}
foreach centre $lane_centres {
    lappend lane_text [format "%.1f" [um $centre]]
}
check "result lanes" $lanes_in_order "column lanes 0 to [expr {$result_lanes - 1}] centred at [join $lane_text { }] um"

# Each array column must stand over its own result lane, nearer to it than to
# the lanes beside it, so the columns also run west to east.
set column_sum [dict create]
set column_count [dict create]
foreach inst [$block getInsts] {
    if {[regexp $array_column_pattern [$inst getName] -> column]} {
        set box [$inst getBBox]
        dict incr column_count $column
        dict set column_sum $column [expr {([dict exists $column_sum $column] ? [dict get $column_sum $column] : 0.0) + ([$box xMin] + [$box xMax]) / 2.0}]
    }
}
set lane_pitch [expr {([lindex $lane_centres end] - [lindex $lane_centres 0]) / double($result_lanes - 1)}]
set columns_ok [expr {[dict size $column_count] == $result_lanes}]
set column_text {}
set offset_text {}
set previous -1
for {set column 0} {$column < $result_lanes} {incr column} {
    if {![dict exists $column_count $column]} {
        set columns_ok 0
        continue
    }
    set mean [expr {[dict get $column_sum $column] / [dict get $column_count $column]}]
    if {$mean <= $previous || abs($mean - [lindex $lane_centres $column]) >= $lane_pitch / 2} {
        set columns_ok 0
    }
    set previous $mean
    lappend column_text [format "%.1f" [um $mean]]
    lappend offset_text [format "%+.1f" [um [expr {$mean - [lindex $lane_centres $column]}]]]
}
check "array columns" $columns_ok \
    "columns 0 to [expr {$result_lanes - 1}] centred at [join $column_text { }] um, [join $offset_text { }] um from their lanes"
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
lassign [span $block $north_centre_ports] x0 x1
check "clock pins" [expr {$x0 ne "" && abs($x0 - $centre) <= 5000 && abs($x1 - $centre) <= 5000}] \
    [format "%s within %.1f to %.1f um of the north centre" $north_centre_ports \
        [um [expr {$x0 - $centre}]] [um [expr {$x1 - $centre}]]]

# routing layers
regexp {^(\S+)-(\S+)$} $signal_layers -> low_layer high_layer
regexp {^(\S+)-(\S+)$} $clock_layers -> clock_low_layer clock_high_layer
check "routing layers" [expr {$high_layer eq $top_signal_layer && $clock_high_layer eq $top_signal_layer && [llength $high] == 0}] \
    "signals on $signal_layers, clocks on $clock_layers, [llength $high] pins above $top_signal_layer"

# scan chains
# Each chain is traced back from its scan_out port: through the SI pin of every
# scan flop, and through buffers, inverters and lockup latches, to a scan_in port.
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
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
