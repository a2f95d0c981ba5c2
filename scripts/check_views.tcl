source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] view_readers.tcl]

set corner [string toupper [env_or CHECK_VIEWS_CORNER SS]]
set suffix [string tolower $corner]
set views_dir [env_or CHECK_VIEWS_DIR $project_dir/build/views]
set liberty_file [env_or CHECK_VIEWS_LIBERTY $views_dir/${design}_$suffix.lib]
set lef_file [env_or CHECK_VIEWS_LEF $views_dir/$design.lef]
set sdc_file [env_or CHECK_VIEWS_SDC $views_dir/func_views.sdc]
set def_file [env_or CHECK_VIEWS_DEF $project_dir/build/final/$design.def]
set netlist_file [env_or CHECK_VIEWS_NETLIST $project_dir/build/final/$design.v]
set spef_file [env_or CHECK_VIEWS_SPEF $project_dir/build/final/$design.spef]
set report_file [env_or CHECK_VIEWS_REPORT $views_dir/check_views_$suffix.txt]
set_thread_count [expr {min(2, $thread_count)}]

# A time may be off by 2 ps or 2% of the flat figure, whichever is larger,
# and a capacitance by 2%.
set tolerance_ps 2.0
set tolerance_share 0.02

set failures {}
set misses {}
set figures {}
set compared 0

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

proc fail {text} {
    global failures
    lappend failures $text
}

# inputs
foreach file [list $liberty_file $lef_file $sdc_file $def_file $netlist_file $spef_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {$corner ni {SS FF}} {
    fail "corner $corner is neither SS nor FF"
}
if {[llength $failures]} {
    finish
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

# The arcs are keyed by port, check, clock port, clock edge and data edge. An
# output's groups with an sdf_cond hold the early times, the others the late
# ones, and a single group serves both.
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
if {[catch {views::liberty_templates $library} templates]} {
    fail "liberty: $templates"
    finish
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

set check_names {setup_rising {setup rise} setup_falling {setup fall} hold_rising {hold rise} hold_falling {hold fall}
    recovery_rising {recovery rise} recovery_falling {recovery fall} removal_rising {removal rise} removal_falling {removal fall}}
set unmodelled {min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}
set model_arcs [dict create]
dict for {name pin} $model_pins {
    set outputs [dict create]
    foreach timing [views::children $pin timing] {
        set type [views::attribute $timing timing_type combinational]
        set clock [views::attribute $timing related_pin]
        if {[dict exists $check_names $type]} {
            lassign [dict get $check_names $type] check edge
            foreach {table rf} {rise_constraint rise fall_constraint fall} {
                foreach group [views::children $timing $table] {
                    dict set model_arcs [list $name $check $clock $edge $rf] [list $group related_pin_transition constrained_pin_transition]
                }
            }
        } elseif {$type in {rising_edge falling_edge}} {
            set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
            set timing_kind [expr {[views::attribute $timing sdf_cond] ne "" ? "early" : "late"}]
            dict lappend outputs [list $clock $edge] [list $timing_kind $timing]
        } elseif {$type ni $unmodelled} {
            fail "liberty: $name has a $type arc, which this check does not compare"
        }
    }
    dict for {key groups} $outputs {
        lassign $key clock edge
        set kinds [lsort [lmap group $groups {lindex $group 0}]]
        if {$kinds ni {late {early late}}} {
            fail "liberty: $name has clock-to-output groups $kinds from $clock"
            continue
        }
        foreach group $groups {
            lassign $group timing_kind timing
            set kinds_served [expr {[llength $groups] == 1 ? {early late} : [list $timing_kind]}]
            foreach {table rf} {cell_rise rise cell_fall fall} {
                foreach kind $kinds_served {
                    foreach table_group [views::children $timing $table] {
                        dict set model_arcs [list $name clock_out_$kind $clock $edge $rf] [list $table_group input_net_transition total_output_net_capacitance]
                    }
                }
            }
        }
    }
}

# layout and corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [kit_libraries $corner] [list $sram_lib]] {
    read_liberty $lib
}
read_verilog $netlist_file
link_design $design
read_def -incremental $def_file

# ports, in the netlist, the Liberty, the LEF and the DEF
set block [ord::get_db_block]
set netlist_ports [dict create]
foreach port [get_ports *] {
    dict set netlist_ports [get_full_name $port] [get_property $port direction]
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

# constraints and parasitics
# The copy of the SDC that the views were written from is read without its
# port delays, which count from a register's mean clock arrival and cannot be
# replaced later. Each phase below sets its own delays of 0 at the ports.
set source [open $sdc_file]
set sdc_text [read $source]
close $source
set sdc_copy [file join [file dirname $report_file] check_views_$suffix.sdc]
set target [open $sdc_copy w]
puts -nonewline $target [regsub -all -line {^\s*set_(input|output)_delay\s.*$} $sdc_text ""]
close $target
# The cluster derates a clock-to-output arc like any cell delay, so the
# copy's own cell derates are read here to time the arcs as it will.
set cell_derates [dict create early 1.0 late 1.0]
foreach line [split $sdc_text \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {[lindex $words 0] ne "set_timing_derate" || "-cell_delay" ni $words} {
        continue
    }
    set options [lsearch -all -inline -glob [lrange $words 1 end] -*]
    set values [lsearch -all -inline -not -glob [lrange $words 1 end] -*]
    if {[llength $values] > 1} {
        continue
    }
    set kind [expr {"-early" in $options ? "early" : ("-late" in $options ? "late" : "")}]
    if {$kind eq "" || [llength $values] != 1 || ![string is double -strict $values] || [llength $options] != 2} {
        fail "unread derate: $line"
        continue
    }
    dict set cell_derates $kind $values
}

set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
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

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# clocks at ports, and data ports
set clock_ports [dict create]
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1 || ![$sources is_top_level_port]} {
        fail "clock [get_name $clock] has no single port"
        continue
    }
    dict set clock_ports [get_name $clock] [get_full_name $sources]
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni [dict values $clock_ports]} {
        lappend data_inputs $port
    }
}
set outputs [all_outputs]

# port slews and loads for the tables
proc port_slew {port rf min_max} {
    return [get_property $port slew_${min_max}_$rf]
}
proc port_load {port} {
    return [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}

# flat figures
# Every data input arrives 0 ps after each clock's rising edge at its port,
# every output is due 0 ps after it, and paths between unlike clocks are cut.
# From the worst path of each input, data edge, check and capturing clock:
#   setup = data arrival - capture clock latency + setup time
#   hold = capture clock latency - data arrival + hold time
# which is the requirement at the input against the clock edge at the clock
# port, without uncertainty. Clock-to-output is the latest and earliest
# arrival at each output of the paths that a clock's rising edge launches.
# Derates, case analysis and the other exceptions are the SDC copy's.
set first 1
dict for {clock_name clock_port} $clock_ports {
    set extra [expr {$first ? {} : {-add_delay}}]
    set_input_delay 0 -clock [get_clocks $clock_name] {*}$extra $data_inputs
    set_output_delay 0 -clock [get_clocks $clock_name] {*}$extra $outputs
    set first 0
    foreach other [dict keys $clock_ports] {
        if {$other ne $clock_name} {
            set_false_path -from [get_clocks $clock_name] -to [get_clocks $other]
        }
    }
}

set flat [dict create]
foreach port $data_inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
        set worst [dict create]
        foreach path_end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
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
            set key [list $name $check $clock_port $edge $rf]
            if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $value [dict create \
                    constrained_pin_transition [port_slew $port $rf $delay] \
                    related_pin_transition [port_slew [get_ports $clock_port] $edge $delay]]]
            }
        }
        set flat [dict merge $flat $worst]
    }
}

dict for {clock_name clock_port} $clock_ports {
    set clock [get_clocks $clock_name]
    set edge_time [ps [lindex [$clock waveform] 0]]
    foreach rf {rise fall} {
        foreach path_end [find_timing_paths -rise_from $clock -${rf}_to $outputs -path_delay min_max \
                -group_path_count [expr {[llength $outputs] + 1}] -endpoint_path_count 1] {
            set kind [expr {[$path_end min_max] eq "max" ? "late" : "early"}]
            set name [get_full_name [$path_end pin]]
            set value [expr {[ps [$path_end data_arrival_time]] - $edge_time}]
            dict set flat [list $name clock_out_$kind $clock_port rise $rf] [list $value [dict create \
                input_net_transition [port_slew [get_ports $clock_port] rise [$path_end min_max]] \
                total_output_net_capacitance [port_load [get_ports $name]]]]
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

# compare
proc allowed {value} {
    global tolerance_ps tolerance_share
    return [expr {max($tolerance_ps, $tolerance_share * abs($value))}]
}

lappend figures [format "%-28s %-16s %-8s %-5s %-5s %10s %10s %8s" port check clock edge data liberty flat off]
foreach key [lsort [concat [dict keys $flat] [dict keys $model_arcs]]] {
    if {[info exists seen($key)]} {
        continue
    }
    set seen($key) 1
    incr compared
    lassign $key name check clock_port edge rf
    set label [format "%s %s %s/%s %s" $name $check $clock_port $edge $rf]
    if {![dict exists $flat $key]} {
        lappend misses "$label: the Liberty has this arc, flat timing has no path"
        continue
    }
    lassign [dict get $flat $key] value variables
    if {![dict exists $model_arcs $key]} {
        lappend misses [format "%s: flat %.1f ps, the Liberty has no arc" $label $value]
        continue
    }
    lassign [dict get $model_arcs $key] table
    if {[catch {views::table_value $table $templates $variables} model_value]} {
        fail "liberty: $label: $model_value"
        continue
    }
    if {[regexp {^clock_out_(early|late)$} $check -> kind]} {
        set model_value [expr {$model_value * [dict get $cell_derates $kind]}]
    }
    set off [expr {$model_value - $value}]
    lappend figures [format "%-28s %-16s %-8s %-5s %-5s %10.1f %10.1f %+8.1f" $name $check $clock_port $edge $rf $model_value $value $off]
    if {abs($off) > [allowed $value]} {
        lappend misses [format "%s: liberty %.1f ps, flat %.1f ps, off %+.1f (allowed %.1f)" $label $model_value $value $off [allowed $value]]
    }
}

# clock pin capacitance
# The Liberty's pin capacitance must be the port net's total, pins and wire,
# at its largest, and the low ends of its ranges the total at its smallest.
foreach name [lsort -unique [dict values $clock_ports]] {
    incr compared 2
    if {![dict exists $model_pins $name]} {
        continue
    }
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
    set pin [dict get $model_pins $name]
    set largest [views::attribute $pin capacitance]
    set lows {}
    foreach range {rise_capacitance_range fall_capacitance_range} {
        set bounds [views::attribute $pin $range]
        if {[llength $bounds] == 2} {
            lappend lows [lindex $bounds 0]
        }
    }
    set smallest [expr {[llength $lows] ? [tcl::mathfunc::min {*}$lows] : $largest}]
    foreach {kind model_value value} [list largest $largest $high smallest $smallest $low] {
        if {![string is double -strict $model_value]} {
            lappend misses "$name capacitance: the Liberty gives none"
            continue
        }
        set off [expr {$model_value - $value}]
        lappend figures [format "%-28s %-16s %-8s %-5s %-5s %10.3f %10.3f %+8.3f" $name "cap_$kind" - - - $model_value $value $off]
        if {abs($off) > $tolerance_share * $value} {
            lappend misses [format "%s %s capacitance: liberty %.3f fF, flat %.3f fF, off %+.3f (allowed %.3f)" \
                $name $kind $model_value $value $off [expr {$tolerance_share * $value}]]
        }
    }
}

finish
