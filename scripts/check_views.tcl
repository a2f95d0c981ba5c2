source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] view_readers.tcl]
source [file join [file dirname [file normalize [info script]]] view_figures.tcl]

set phase [required CHECK_VIEWS_PHASE]
set corner [string toupper [required CHECK_VIEWS_CORNER]]
set sdc_file [required CHECK_VIEWS_SDC]
set netlist_file [required CHECK_VIEWS_NETLIST]
set def_file [required CHECK_VIEWS_DEF]
set figures_file [required CHECK_VIEWS_FIGURES]
if {$phase eq "flat"} {
    set spef_file [required CHECK_VIEWS_SPEF]
    set inputs [list $sdc_file $netlist_file $def_file $spef_file]
} elseif {$phase eq "model"} {
    set liberty_file [required CHECK_VIEWS_LIBERTY]
    set lef_file [required CHECK_VIEWS_LEF]
    set report_file [required CHECK_VIEWS_REPORT]
    set inputs [list $sdc_file $netlist_file $def_file $figures_file $liberty_file $lef_file]
} else {
    error "check_views: phase $phase is neither flat nor model"
}
if {$corner ni {SS FF}} {
    error "check_views: corner $corner is neither SS nor FF"
}
set_thread_count [expr {min(2, $thread_count)}]

# the limits' port driver
set port_driver BUFx4_ASAP7_75t_L
# a time within 2 ps or 2% of the flat figure, whichever is larger, and a capacitance within 2%
set tolerance_ps 2.0
set tolerance_share 0.02

set misses {}
set figures {}
set compared 0

foreach file $inputs {
    if {![file readable $file]} {
        error "check_views: cannot read $file"
    }
}

# The models are written without drivers, so a copy that has them is refused.
proc read_constraints {tag} {
    global sdc_file figures_file
    set source [open $sdc_file]
    set text [read $source]
    close $source
    if {[regexp -line {^\s*set_driving_cell\s} $text]} {
        error "check_views: $sdc_file has port drivers, which the models are written without"
    }
    set ::clock_tree_built 1
    read_sdc [constraints_copy $sdc_file [file rootname $figures_file]_$tag.sdc]
    set_propagated_clock [all_clocks]
}

foreach lib [concat [kit_libraries $corner] [list $sram_lib]] {
    read_liberty $lib
}

# flat timing of the layout
if {$phase eq "flat"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $netlist_file
    link_design $design
    read_def -incremental $def_file
    read_constraints flat
    read_spef $spef_file

    # Drivers without loads, such as unused adder carries, have no parasitics and are let pass.
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [split [utl::teeStringEnd] \n]
    set summaries 0
    set loaded_unannotated 0
    foreach line $annotation {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
            incr summaries
            if {$partial ne "" && $count > 0} {
                fail "$count drivers with partial parasitics"
            }
            continue
        }
        set driver [get_pins -quiet $line]
        if {$driver eq ""} {
            set driver [get_ports -quiet $line]
        }
        if {$driver eq ""} {
            fail "unparsed annotation line: $line"
            continue
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr loaded_unannotated
        }
    }
    if {$summaries != 2} {
        fail "no parasitic annotation summary"
    }
    if {$loaded_unannotated} {
        fail "$loaded_unannotated loaded nets without parasitics"
    }

    # clock port nets, total capacitance at its smallest and largest
    set clock_ports [clock_ports]
    set capacitances [dict create]
    foreach name [lsort -unique [dict values $clock_ports]] {
        utl::teeStringBegin
        report_net -digits 4 $name
        set text [utl::teeStringEnd]
        if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
            fail "no total capacitance of net $name"
            continue
        }
        if {$high eq ""} {
            set high $low
        }
        dict set capacitances $name [list $low $high]
    }

    set data_inputs [port_constraints $clock_ports]
    set flat [all_figures $clock_ports $data_inputs $port_driver]
    set out [open $figures_file.new w]
    puts $out [list corner $corner figures $flat capacitances $capacitances failures $failures]
    close $out
    file rename -force $figures_file.new $figures_file
    puts "check_views: $corner flat figures: [dict size $flat], other faults: [llength $failures]"
    exit 0
}

# the model against the flat figures
set source [open $figures_file]
set saved [read $source]
close $source
if {[catch {dict get $saved corner} saved_corner] || $saved_corner ne $corner} {
    error "check_views: $figures_file holds no figures of $corner"
}
set flat [dict get $saved figures]
set flat_capacitances [dict get $saved capacitances]
foreach failure [dict get $saved failures] {
    fail "flat: $failure"
}

proc finish {} {
    global failures misses figures compared corner report_file liberty_file largest
    set lines {}
    foreach class {setup hold late_output early_output} {
        if {[info exists largest($class)]} {
            lassign $largest($class) count off label
            lappend lines [format "check_views: %s %-12s %4d figures, largest difference %+.1f ps (%s)" $corner $class $count $off $label]
        }
    }
    foreach miss $misses {
        lappend lines "check_views: $corner miss $miss"
    }
    foreach failure $failures {
        lappend lines "check_views: $corner fail $failure"
    }
    set missed [llength $misses]
    if {[llength $failures] || $missed} {
        lappend lines "check_views: $corner FAIL, $missed of $compared figures off or unmatched, [llength $failures] other faults ([file tail $liberty_file])"
    } else {
        lappend lines "check_views: $corner pass, $compared figures within 2 ps or 2%, pins and obstructions as laid out ([file tail $liberty_file])"
    }
    file mkdir [file dirname $report_file]
    set out [open $report_file w]
    puts $out [join [concat $figures $lines] \n]
    close $out
    foreach line $lines {
        puts $line
    }
    exit [expr {[llength $failures] || $missed}]
}

# views
if {[catch {views::read_liberty $liberty_file} library]} {
    fail "liberty: $library"
    finish
}
if {[catch {views::read_lef $lef_file $design} abstract]} {
    fail "lef: $abstract"
    finish
}
if {[catch {views::read_def_pins $def_file} laid_out]} {
    fail "def: $laid_out"
    finish
}
lassign $laid_out def_pins die

set model_cells [views::children $library cell]
if {[llength $model_cells] != 1 || [lindex $model_cells 0 1 0] ne $design} {
    fail "liberty: [llength $model_cells] cells, not one named $design"
    finish
}
set model [lindex $model_cells 0]
if {[views::attribute $library time_unit] ne "1ps" || [views::attribute $library capacitive_load_unit] ne {1 fF}} {
    fail "liberty: units [views::attribute $library time_unit] and [views::attribute $library capacitive_load_unit], not 1ps and 1 fF"
    finish
}

# nominal conditions of the corner
set plain_libraries [lsearch -all -inline -not -glob [kit_libraries $corner] *.gz]
if {![llength $plain_libraries]} {
    fail "no uncompressed cell library of $corner to read the nominal conditions from"
} else {
    set channel [open [lindex $plain_libraries 0]]
    set head [read $channel 200000]
    close $channel
    foreach attribute {nom_voltage nom_temperature} {
        if {![regexp "\\m$attribute\\s*:\\s*(\[-0-9.eE+\]+)" $head -> kit_value]} {
            fail "[file tail [lindex $plain_libraries 0]] gives no $attribute"
            continue
        }
        set model_value [views::attribute $library $attribute]
        if {![string is double -strict $model_value] || abs($model_value - $kit_value) > 1e-6} {
            fail "liberty: $attribute is '$model_value', the $corner cell libraries' $kit_value"
        }
    }
}

set model_pins [dict create]
foreach group [views::children $model] {
    switch -- [lindex $group 0] {
        pin {
            dict set model_pins [lindex $group 1 0] $group
        }
        bus {
            if {[llength [views::children $group timing]]} {
                fail "liberty: bus [lindex $group 1 0] has timing of its own"
            }
            foreach member [views::children $group pin] {
                dict set model_pins [lindex $member 1 0] $member
            }
        }
        pg_pin - leakage_power - internal_power {}
        default {
            fail "liberty: unread group [lindex $group 0] in the cell"
        }
    }
}

# arcs that the comparison cannot see
set compared_types {setup_rising setup_falling hold_rising hold_falling recovery_rising recovery_falling
    removal_rising removal_falling rising_edge falling_edge}
set unmodelled {min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}
dict for {name pin} $model_pins {
    foreach timing [views::children $pin timing] {
        set type [views::attribute $timing timing_type combinational]
        if {$type ni $compared_types && $type ni $unmodelled} {
            fail "liberty: $name has a $type arc, which this check does not compare"
        }
    }
}

# ports, in the netlist, the Liberty, the LEF and the DEF
if {[catch {netlist_ports $netlist_file $design} port_words]} {
    fail "netlist: $port_words"
    finish
}
set netlist_ports [dict create]
foreach word $port_words {
    lassign $word direction range name
    if {$range eq ""} {
        dict set netlist_ports $name $direction
    } else {
        lassign [split [string trim $range {[]}] :] msb lsb
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set netlist_ports "$name\[$bit\]" $direction
        }
    }
}
if {![dict size $netlist_ports]} {
    fail "netlist: module $design declares no ports"
    finish
}
set lef_pins [dict get $abstract pins]
foreach {name direction} $netlist_ports {
    foreach {view names} [list Liberty $model_pins LEF $lef_pins DEF $def_pins] {
        if {![dict exists $names $name]} {
            fail "$view has no pin $name"
        }
    }
}
foreach {view names} [list Liberty $model_pins LEF $lef_pins DEF $def_pins] {
    foreach name [dict keys $names] {
        set supply [expr {$view ne "Liberty" && [dict get $names $name use] in {POWER GROUND}}]
        if {![dict exists $netlist_ports $name] && !$supply} {
            fail "$view pin $name is no port of the netlist"
        }
    }
}
dict for {name pin} $model_pins {
    if {[dict exists $netlist_ports $name]} {
        set direction [views::attribute $pin direction]
        if {$direction ne [dict get $netlist_ports $name]} {
            fail "Liberty pin $name is an $direction, the netlist's an [dict get $netlist_ports $name]"
        }
    }
}

# abstract pins against the layout, shape for shape
proc side {shape width height} {
    lassign $shape layer x0 y0 x1 y1
    set sides {}
    foreach {touch name} [list [expr {$y0 <= 0}] south [expr {$y1 >= $height}] north [expr {$x0 <= 0}] west [expr {$x1 >= $width}] east] {
        if {$touch} {
            lappend sides $name
        }
    }
    return [expr {[llength $sides] ? [join $sides /] : "inside"}]
}

proc shape_text {shapes width height} {
    set words {}
    foreach shape [lrange $shapes 0 2] {
        lassign $shape layer x0 y0 x1 y1
        lappend words [format "%s (%.3f %.3f %.3f %.3f) %s" $layer [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] \
            [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [side $shape $width $height]]
    }
    if {[llength $shapes] > 3} {
        lappend words "and [expr {[llength $shapes] - 3}] more"
    }
    return [join $words ", "]
}

lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
lassign [dict get $abstract size] lef_width lef_height
if {$die_x0 != 0 || $die_y0 != 0} {
    fail "the DEF's die does not start at 0 0"
}
if {$lef_width != $die_width || $lef_height != $die_height} {
    fail "LEF size [expr {$lef_width / 1000.0}] x [expr {$lef_height / 1000.0}] um, die [expr {$die_width / 1000.0}] x [expr {$die_height / 1000.0}] um"
}
set pins_matched 0
dict for {name pin} $lef_pins {
    if {![dict exists $def_pins $name]} {
        continue
    }
    set laid [dict get $def_pins $name]
    set lef_shapes [lsort [dict get $pin shapes]]
    set def_shapes [lsort [dict get $laid shapes]]
    if {![llength $lef_shapes]} {
        fail "LEF pin $name has no shape"
    } elseif {$lef_shapes ne $def_shapes} {
        fail "LEF pin $name at [shape_text $lef_shapes $die_width $die_height], laid out at [shape_text $def_shapes $die_width $die_height]"
    } elseif {[dict get $pin direction] ne [dict get $laid direction]} {
        fail "LEF pin $name is [dict get $pin direction], laid out as [dict get $laid direction]"
    } else {
        incr pins_matched
    }
}
lappend figures "pins: $pins_matched of [dict size $lef_pins] LEF pins as laid out"

# obstructions over every signal layer
# The abstract is read into the database here, since the wrapper's one cell needs it.
read_lef $tech_lef
read_lef $lef_file
set signal_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend signal_layers [$layer getName]
        if {[$layer getName] eq $top_signal_layer} {
            break
        }
    }
}
set obstructions [dict get $abstract obstructions]
foreach layer $signal_layers {
    set covers [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set pin_rects {}
    dict for {name pin} $lef_pins {
        foreach shape [dict get $pin shapes] {
            if {[lindex $shape 0] eq $layer} {
                lappend pin_rects [lrange $shape 1 end]
            }
        }
    }
    set xs [list 0 $lef_width]
    set ys [list 0 $lef_height]
    foreach rect [concat $covers $pin_rects] {
        lassign $rect x0 y0 x1 y1
        lappend xs [expr {max(0, min($lef_width, $x0))}] [expr {max(0, min($lef_width, $x1))}]
        lappend ys [expr {max(0, min($lef_height, $y0))}] [expr {max(0, min($lef_height, $y1))}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set open ""
    for {set i 0} {$i < [llength $xs] - 1 && $open eq ""} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set covered 0
            foreach rect [concat $covers $pin_rects] {
                lassign $rect x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                set open [format "%.3f %.3f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
                break
            }
        }
    }
    if {$open ne ""} {
        fail "LEF obstructions leave $layer open at $open um"
    }
}
lappend figures "obstructions: checked on [join $signal_layers {, }]"

# the model in a wrapper
set wrapper_file [file rootname $figures_file]_wrapper.v
set wrapper_name [write_wrapper $port_words $design $wrapper_file]
read_liberty $liberty_file
read_verilog $wrapper_file
link_design $wrapper_name
read_constraints model
set clock_ports [clock_ports]
set data_inputs [port_constraints $clock_ports]
set modelled [all_figures $clock_ports $data_inputs $port_driver]

# compare
proc allowed {value} {
    global tolerance_ps tolerance_share
    return [expr {max($tolerance_ps, $tolerance_share * abs($value))}]
}

lappend figures [format "%-18s %-28s %-16s %-8s %-5s %-5s %10s %10s %8s" driver port check clock edge data liberty flat off]
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $modelled]]] {
    incr compared
    lassign $key driver name check clock_port edge rf
    set label [format "%s %s %s/%s %s, driver %s" $name $check $clock_port $edge $rf $driver]
    if {![dict exists $flat $key]} {
        lappend misses "$label: the model has this arc, flat timing has no path"
        continue
    }
    set value [dict get $flat $key]
    if {![dict exists $modelled $key]} {
        lappend misses [format "%s: flat %.1f ps, the model has no arc" $label $value]
        continue
    }
    set model_value [dict get $modelled $key]
    set off [expr {$model_value - $value}]
    set class [figure_class $check]
    if {![info exists largest($class)]} {
        set largest($class) [list 0 $off $label]
    }
    lassign $largest($class) count widest widest_label
    if {abs($off) > abs($widest)} {
        set widest $off
        set widest_label $label
    }
    set largest($class) [list [incr count] $widest $widest_label]
    lappend figures [format "%-18s %-28s %-16s %-8s %-5s %-5s %10.1f %10.1f %+8.1f" $driver $name $check $clock_port $edge $rf $model_value $value $off]
    if {abs($off) > [allowed $value]} {
        lappend misses [format "%s: model %.1f ps, flat %.1f ps, off %+.1f (allowed %.1f)" $label $model_value $value $off [allowed $value]]
    }
}

# clock pin capacitance
# The pin's capacitance is the port net's largest total, pins and wire, and the
# low ends of its ranges the smallest.
dict for {name bounds} $flat_capacitances {
    incr compared 2
    if {![dict exists $model_pins $name]} {
        continue
    }
    lassign $bounds low high
    set pin [dict get $model_pins $name]
    set most [views::attribute $pin capacitance]
    set lows {}
    foreach range {rise_capacitance_range fall_capacitance_range} {
        set range_bounds [views::attribute $pin $range]
        if {[llength $range_bounds] == 2} {
            lappend lows [lindex $range_bounds 0]
        }
    }
    set least [expr {[llength $lows] ? [tcl::mathfunc::min {*}$lows] : $most}]
    foreach {kind model_value value} [list largest $most $high smallest $least $low] {
        if {![string is double -strict $model_value]} {
            lappend misses "$name capacitance: the Liberty gives none"
            continue
        }
        set off [expr {$model_value - $value}]
        lappend figures [format "%-18s %-28s %-16s %-8s %-5s %-5s %10.3f %10.3f %+8.3f" - $name "cap_$kind" - - - $model_value $value $off]
        if {abs($off) > $tolerance_share * $value} {
            lappend misses [format "%s %s capacitance: liberty %.3f fF, flat %.3f fF, off %+.3f (allowed %.3f)" \
                $name $kind $model_value $value $off [expr {$tolerance_share * $value}]]
        }
    }
}
if {[dict size $flat_capacitances] != [llength [lsort -unique [dict values $clock_ports]]]} {
    fail "the flat figures give the capacitance of [dict size $flat_capacitances] clock ports, not [llength [lsort -unique [dict values $clock_ports]]]"
}

finish
