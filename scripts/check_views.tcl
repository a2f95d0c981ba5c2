# The timing models and the abstract against the final layout, at one corner.
# Both phases run in the timer that writes the models, each in a session of its own:
#   CHECK_VIEWS_PHASE=flat   times the routed layout (DEF, netlist, SPEF) and
#                            writes its figures to CHECK_VIEWS_FIGURES
#   CHECK_VIEWS_PHASE=model  times the model as the one cell of a wrapper with
#                            the same ports, compares its figures with the flat
#                            ones, and checks the Liberty's pins and clock-pin
#                            capacitance and the abstract's pins and obstructions
# The model is timed, not read, so that its tables are looked up as a cluster's
# timer looks them up: at the load of the port plus the model pin's own
# capacitance, with the constraints' derates on its delay arcs and none on its
# checks. Every file is named by make; nothing has a default.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] view_readers.tcl]

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_views: $name is not set"
    }
    return $::env($name)
}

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

# the specification's driver of every data input (the limits' port driver)
set port_driver BUFx4_ASAP7_75t_L
# A time may be off by 2 ps or 2% of the flat figure, whichever is larger,
# and a capacitance by 2%.
set tolerance_ps 2.0
set tolerance_share 0.02

set failures {}
set misses {}
set figures {}
set compared 0

proc fail {text} {
    global failures
    lappend failures $text
}

foreach file $inputs {
    if {![file readable $file]} {
        error "check_views: cannot read $file"
    }
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# the copy of the SDC that the views were written from, without its port
# delays, which count from a register's mean clock arrival and cannot be
# replaced later; the figures below set delays of 0 at the ports
proc read_constraints {tag} {
    global sdc_file figures_file
    set source [open $sdc_file]
    set text [read $source]
    close $source
    if {[regexp -line {^\s*set_driving_cell\s} $text]} {
        error "check_views: $sdc_file has port drivers, which the models are written without"
    }
    # The resets' bound on their wires (set_max_delay -ignore_clock_latency) is
    # a budget inside the block, which no arc of a model carries: both copies
    # are read without it, so the reset ports are compared as the clocked
    # inputs that the model makes of them. Sign-off times the bound itself.
    set copy [file rootname $figures_file]_$tag.sdc
    set target [open $copy w]
    set text [regsub -all -line {^\s*set_(input|output)_delay\s.*$} $text ""]
    puts -nonewline $target [regsub -all -line {^\s*set_max_delay\s.*-ignore_clock_latency.*$} $text ""]
    close $target
    set ::clock_tree_built 1
    read_sdc $copy
    set_propagated_clock [all_clocks]
}

# clocks at ports, as {clock port}
proc clock_ports {} {
    set found [dict create]
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        if {[llength $sources] != 1 || ![$sources is_top_level_port]} {
            fail "clock [get_name $clock] has no single port"
            continue
        }
        dict set found [get_name $clock] [get_full_name $sources]
    }
    return $found
}

# Every data input arrives 0 ps after each clock's rising edge at its port,
# every output is due 0 ps after it, and paths between unlike clocks are cut.
proc port_constraints {clock_ports} {
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni [dict values $clock_ports]} {
            lappend data_inputs $port
        }
    }
    set first 1
    dict for {clock_name clock_port} $clock_ports {
        set extra [expr {$first ? {} : {-add_delay}}]
        set_input_delay 0 -clock [get_clocks $clock_name] {*}$extra $data_inputs
        set_output_delay 0 -clock [get_clocks $clock_name] {*}$extra [all_outputs]
        set first 0
        foreach other [dict keys $clock_ports] {
            if {$other ne $clock_name} {
                set_false_path -from [get_clocks $clock_name] -to [get_clocks $other]
            }
        }
    }
    return $data_inputs
}

# figures of the design in the session, keyed {driver port check clock_port clock_edge data_edge}
# From the worst path to each endpoint, per data edge at the input, and then
# the worst of those for each check, capturing clock and clock edge:
#   setup = data arrival - capture clock latency + setup time
#   hold = capture clock latency - data arrival + hold time
# which is the requirement at the input against the clock edge at the clock
# port, without uncertainty. Clock-to-output is the latest and earliest
# arrival at each output of the paths that a clock's rising edge launches.
# Derates, case analysis and the other exceptions are the SDC copy's.
proc port_figures {driver clock_ports data_inputs} {
    set found [dict create]
    set outputs [all_outputs]
    foreach port $data_inputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach path_end [find_timing_paths -${rf}_from $port -path_delay min_max \
                    -group_path_count 1000000 -endpoint_path_count 2] {
                set delay [$path_end min_max]
                set check [expr {$delay eq "max" ? "setup" : "hold"}]
                set role [$path_end check_role]
                if {$role in {recovery removal}} {
                    set check $role
                }
                set clock [$path_end target_clk]
                if {$clock eq "NULL" || ![dict exists $clock_ports [get_name $clock]]} {
                    fail "$name: a path to [get_full_name [$path_end pin]] has no clock of the SDC"
                    continue
                }
                set clock_port [dict get $clock_ports [get_name $clock]]
                set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                set arrival [ps [$path_end data_arrival_time]]
                set latency [ps [$path_end target_clk_delay]]
                set margin [ps [$path_end margin]]
                set value [expr {$delay eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
                set key [list $driver $name $check $clock_port $edge $rf]
                if {![dict exists $found $key] || $value > [dict get $found $key]} {
                    dict set found $key $value
                }
            }
        }
    }
    dict for {clock_name clock_port} $clock_ports {
        set clock [get_clocks $clock_name]
        set edge_time [ps [lindex [$clock waveform] 0]]
        foreach rf {rise fall} {
            foreach path_end [find_timing_paths -rise_from $clock -${rf}_to $outputs -path_delay min_max \
                    -group_path_count [expr {2 * [llength $outputs] + 2}] -endpoint_path_count 1] {
                set kind [expr {[$path_end min_max] eq "max" ? "late" : "early"}]
                set name [get_full_name [$path_end pin]]
                dict set found [list $driver $name clock_out_$kind $clock_port rise $rf] \
                    [expr {[ps [$path_end data_arrival_time]] - $edge_time}]
            }
        }
        # what the comparison does not cover
        if {[llength [find_timing_paths -fall_from $clock -to $outputs -group_path_count 1]]} {
            fail "outputs are launched by the falling edge of $clock_name, which is not compared"
        }
    }
    if {[llength [find_timing_paths -from $data_inputs -to $outputs -group_path_count 1]]} {
        fail "inputs reach outputs without a register, which is not compared"
    }
    return $found
}

# each figure at an ideal input (0 ps slew) and behind the specification's
# driver; the clock ports stay ideal in both
proc all_figures {clock_ports data_inputs} {
    global port_driver
    set found [port_figures 0ps $clock_ports $data_inputs]
    set_driving_cell -lib_cell $port_driver -pin Y $data_inputs
    return [dict merge $found [port_figures $port_driver $clock_ports $data_inputs]]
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

    # Drivers whose nets have no load, such as unused adder carries, carry no
    # parasitics and are let pass.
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

    # each clock port net's total capacitance, pins and wire, smallest and largest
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
    set flat [all_figures $clock_ports $data_inputs]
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
    global failures misses figures compared corner report_file liberty_file
    set lines {}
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
    puts [join $lines \n]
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

# the model's nominal conditions are those of the corner's cell libraries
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

# arcs that the timing comparison below cannot see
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
set channel [open $netlist_file]
set netlist_text [read $channel]
close $channel
set module_start [string first "module $design " $netlist_text]
set module_end [string first "endmodule" $netlist_text $module_start]
if {$module_start < 0 || $module_end < 0} {
    fail "netlist: no module $design"
    finish
}
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_$]*)\s*;} \
    [string range $netlist_text $module_start $module_end]]
set netlist_ports [dict create]
set port_words {}
foreach {all direction range name} $declarations {
    lappend port_words [list $direction $range $name]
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

# abstract against the final layout
# Each pin must have exactly the DEF's shapes, so name, layer, position and side
# agree. The side is the die edge that a shape touches.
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

# obstructions
# Every point of the outline on each signal layer must lie under an
# obstruction or a pin of the same layer, so the cluster routes over nothing.
# The abstract is read here too, as the wrapper's one cell.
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

# the model, timed as the one cell of a wrapper with the same ports
set wrapper_file [file rootname $figures_file]_wrapper.v
set wrapper_name ${design}_model_wrapper
set out [open $wrapper_file w]
puts $out "// written by scripts/check_views.tcl from the ports of $design in [file tail $netlist_file]"
puts $out "module $wrapper_name ([join [lmap word $port_words {lindex $word 2}] {, }]);"
foreach word $port_words {
    lassign $word direction range name
    puts $out "  $direction $range $name;"
}
puts $out "  $design u_model ([join [lmap word $port_words {format .%s(%s) [lindex $word 2] [lindex $word 2]}] {, }]);"
puts $out "endmodule"
close $out

read_liberty $liberty_file
read_verilog $wrapper_file
link_design $wrapper_name
read_constraints model
set clock_ports [clock_ports]
set data_inputs [port_constraints $clock_ports]
set modelled [all_figures $clock_ports $data_inputs]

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
    lappend figures [format "%-18s %-28s %-16s %-8s %-5s %-5s %10.1f %10.1f %+8.1f" $driver $name $check $clock_port $edge $rf $model_value $value $off]
    if {abs($off) > [allowed $value]} {
        lappend misses [format "%s: model %.1f ps, flat %.1f ps, off %+.1f (allowed %.1f)" $label $model_value $value $off [allowed $value]]
    }
}

# clock pin capacitance
# The Liberty's pin capacitance must be the port net's total, pins and wire,
# at its largest, and the low ends of its ranges the total at its smallest.
dict for {name bounds} $flat_capacitances {
    incr compared 2
    if {![dict exists $model_pins $name]} {
        continue
    }
    lassign $bounds low high
    set pin [dict get $model_pins $name]
    set largest [views::attribute $pin capacitance]
    set lows {}
    foreach range {rise_capacitance_range fall_capacitance_range} {
        set range_bounds [views::attribute $pin $range]
        if {[llength $range_bounds] == 2} {
            lappend lows [lindex $range_bounds 0]
        }
    }
    set smallest [expr {[llength $lows] ? [tcl::mathfunc::min {*}$lows] : $largest}]
    foreach {kind model_value value} [list largest $largest $high smallest $smallest $low] {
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
