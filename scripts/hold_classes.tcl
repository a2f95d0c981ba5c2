source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow figures.tcl]

set database [env_or HOLD_DATABASE $results_dir/7_eco.odb]
set spef [env_or HOLD_SPEF [file rootname $database].spef]
set report_file [env_or HOLD_REPORT $results_dir/hold_classes.txt]
set scenes {ff_func ff_shift}
set classes {stream sram scan egress rest}
set titles {
    stream "stream inputs"
    sram "SRAM inputs"
    scan "scan hops"
    egress "drain and egress"
    rest "the rest"
}
set stream_ports {^(rt|act|wgt|res)_}
set egress_units {^u_(res_egress|drain)\.}

proc fail {message} {
    puts "hold_classes: FAIL $message"
    exit 1
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} {
        return ""
    }
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

foreach file [list $database $spef] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}

# design, timed as the flow's stages time it
set ::clock_tree_built 1
load_design $database
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
read_spef $spef

# the port budgets' reference pins are picked again on the extracted clock tree, as the ECO stage picks them
read_constraints_again hold_classes

# Drivers without loads, such as unused adder carries, carry no parasitics.
# Any other unannotated driver means that the SPEF is not of this database.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+} $annotation] != 2} {
    fail "no parasitic annotation summary"
}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        fail "unparsed annotation line: $line"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}
if {$unannotated} {
    fail "$unannotated loaded nets of [file tail $database] have no parasitics in [file tail $spef]"
}

# hold buffers, named as the flow's figures count them
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend buffers [$inst getName]
    }
}
if {![llength $buffers]} {
    fail "[file tail $database] has no hold buffers"
}

# chain ends
# Each buffer's output is followed through every further buffer, hold or not,
# to the first pins that are not buffer inputs.
set is_buffer [dict create]
proc buffer_cell {cell} {
    global is_buffer
    set master [get_property $cell ref_name]
    if {![dict exists $is_buffer $master]} {
        set library [$cell liberty_cell]
        dict set is_buffer $master [expr {$library ne "NULL" && [$library is_buffer]}]
    }
    return [dict get $is_buffer $master]
}

set chain_ends [dict create]
set end_buffers [dict create]
foreach name $buffers {
    set cell [get_cells $name]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set ends {}
    while {[llength $outputs]} {
        set pin [lindex $outputs 0]
        set outputs [lrange $outputs 1 end]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_cell [$load instance]
            if {[buffer_cell $load_cell]} {
                lappend outputs {*}[get_pins -of_objects $load_cell -filter "direction == output"]
            } else {
                lappend ends [get_full_name $load]
            }
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            lappend ends [get_full_name $port]
        }
    }
    set ends [lsort -unique $ends]
    if {![llength $ends]} {
        fail "hold buffer $name drives no pin"
    }
    dict set chain_ends $name $ends
    foreach end $ends {
        dict lappend end_buffers $end $name
    }
}

# hold checks as report_checks writes them in json, with both clock paths
proc read_checks {text} {
    set checks {}
    set check ""
    foreach line [split $text \n] {
        if {$line eq "\{"} {
            set check [dict create source_clock_path {} target_clock_path {}]
        } elseif {[regexp {^  "(\w+)": \[$} $line -> array]} {
            set points {}
        } elseif {[regexp {^  \],?$} $line]} {
            dict set check $array $points
            set array ""
        } elseif {[regexp {^    \{$} $line]} {
            set point {}
        } elseif {[regexp {^    \},?$} $line]} {
            lappend points $point
        } elseif {[regexp {^      "(instance|cell|pin|net|arrival)": "?([^",]*)"?,?$} $line -> key value]} {
            dict set point $key $value
        } elseif {[regexp {^  "(\w+)": "?([^",]*)"?,?$} $line -> key value]} {
            dict set check $key $value
        } elseif {[regexp {^\},?$} $line] && $check ne ""} {
            lappend checks $check
            set check ""
        }
    }
    return $checks
}

proc worst_checks {scene args} {
    with_output_to_variable text {
        report_checks -path_delay min -scenes $scene -format json -fields net {*}$args
    }
    return [read_checks $text]
}

# worst hold path to each chain end at FF, in the mode where it is worst
# Ends that are no timing endpoint, such as a gate input, take the worst
# hold path through them.
set ends [dict keys $end_buffers]
set worst [dict create]
proc keep_worst {end check} {
    global worst
    if {![dict exists $worst $end] || [dict get $check slack] < [dict get $worst $end slack]} {
        dict set worst $end $check
    }
}
foreach scene $scenes {
    set checks [worst_checks $scene -to $ends -group_path_count [expr {10 * [llength $ends]}] -endpoint_path_count 1]
    if {![llength $checks]} {
        fail "no hold path to any chain end at $scene"
    }
    foreach check $checks {
        dict set check scene $scene
        keep_worst [dict get $check endpoint] $check
    }
}
set through_ends {}
foreach end $ends {
    if {![dict exists $worst $end]} {
        lappend through_ends $end
    }
}
foreach end $through_ends {
    foreach scene $scenes {
        foreach check [worst_checks $scene -through [get_pins $end] -group_path_count 1 -endpoint_path_count 1] {
            dict set check scene $scene
            keep_worst $end $check
        }
    }
    if {![dict exists $worst $end]} {
        fail "no hold path through $end, the end of [lindex [dict get $end_buffers $end] 0]"
    }
}

# clock branch of one side of a check
# The branch is the clock with the kind of pin that it reaches, as in the
# flow's clock figures: an input or output port, an SRAM, or a register
# behind a clock gate or not. The group is the last clock gate on the way,
# or else the leaf clock net.
proc branch {check side} {
    global sram_master
    if {$side eq "launch"} {
        set keys {startpoint source_clock_path source_clock}
    } else {
        set keys {endpoint target_clock_path target_clock}
    }
    lassign [lmap key $keys {dict get $check $key}] pin points clock
    set group ""
    foreach point $points {
        if {[string match ICG* [dict get $point cell]]} {
            set group [dict get $point instance]
        }
    }
    if {[get_ports -quiet $pin] ne ""} {
        return [list "$clock port" $pin]
    }
    if {$group ne ""} {
        set kind gated
    } else {
        set kind ungated
        if {[llength $points]} {
            set group [dict get [lindex $points end] net]
        }
    }
    if {[get_property [[get_pins $pin] instance] ref_name] eq $sram_master} {
        set kind sram
    }
    return [list "$clock $kind" $group]
}

proc clock_arrival {check side} {
    set points [dict get $check [expr {$side eq "launch" ? "source_clock_path" : "target_clock_path"}]]
    if {![llength $points]} {
        return ""
    }
    return [dict get [lindex $points end] arrival]
}

proc end_class {end check} {
    global sram_master scan_lockup_latches stream_ports egress_units
    foreach key {startpoint endpoint source_clock target_clock slack required_time} {
        if {![dict exists $check $key]} {
            fail "the hold path of chain end $end has no $key"
        }
    }
    set endpoint [dict get $check endpoint]
    set start [dict get $check startpoint]
    if {[get_ports -quiet $endpoint] ne ""} {
        if {[string match scan_out* $endpoint]} {
            return scan
        }
        return [expr {[regexp $egress_units $start] ? "egress" : "rest"}]
    }
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        fail "the hold path of chain end $end ends at $endpoint, which is no pin"
    }
    set master [get_property [$pin instance] ref_name]
    set library_pin [get_property $pin lib_pin_name]
    if {$master eq $sram_master} {
        return sram
    }
    if {[string match SDF* $master] && $library_pin eq "SI"} {
        return scan
    }
    foreach pattern $scan_lockup_latches {
        if {[string match $pattern $master] && $library_pin eq "D"} {
            return scan
        }
    }
    if {[get_ports -quiet $start] ne "" && [regexp $stream_ports $start]} {
        return stream
    }
    if {[regexp $egress_units $endpoint]} {
        return egress
    }
    return rest
}

# classes
# A buffer whose chain ends in several classes counts a share in each.
set end_class [dict create]
foreach end $ends {
    dict set end_class $end [end_class $end [dict get $worst $end]]
}
set shares [dict create]
foreach class $classes {
    dict set shares $class 0.0
}
foreach name $buffers {
    set found [lsort -unique [lmap end [dict get $chain_ends $name] {dict get $end_class $end}]]
    foreach class $found {
        dict set shares $class [expr {[dict get $shares $class] + 1.0 / [llength $found]}]
    }
}

# one check for each endpoint of a class, the worst of its chain ends
set class_checks [dict create]
foreach end $ends {
    set check [dict get $worst $end]
    set key [list [dict get $end_class $end] [dict get $check endpoint]]
    if {![dict exists $class_checks $key] || [dict get $check slack] < [dict get $class_checks $key slack]} {
        dict set class_checks $key $check
    }
}

proc commonest {counts limit} {
    set text {}
    foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 [expr {2 * $limit - 1}]] {
        lappend text "$name $count"
    }
    return [join $text ", "]
}

proc figure {value} {
    return [expr {$value eq "" ? "--" : [format %.1f $value]}]
}

set lines {}
lappend lines [format "hold_classes: %s, %d hold buffers, %d chain ends (%d of them gate inputs, timed through), at %s" \
    [file tail $database] [llength $buffers] [llength $ends] [llength $through_ends] [join $scenes " and "]]
lappend lines ""
lappend lines [format "%-26s %8s %9s %8s %8s %8s %8s" class buffers endpoints worst slack hold skew]
set total 0.0
set details {}
foreach class $classes {
    set slacks {}
    set requirements {}
    set skews {}
    set launch_branches [dict create]
    set capture_branches [dict create]
    set launch_groups [dict create]
    set capture_groups [dict create]
    set modes [dict create]
    set count 0
    dict for {key check} $class_checks {
        if {[lindex $key 0] ne $class} {
            continue
        }
        incr count
        lappend slacks [ps [dict get $check slack]]
        lassign [branch $check launch] launch launch_group
        lassign [branch $check capture] capture capture_group
        dict incr launch_branches $launch
        dict incr capture_branches $capture
        dict incr launch_groups $launch_group
        dict incr capture_groups $capture_group
        dict incr modes [dict get $check scene]
        set launch_arrival [clock_arrival $check launch]
        set capture_arrival [clock_arrival $check capture]
        if {$capture_arrival ne ""} {
            lappend requirements [ps [expr {[dict get $check required_time] - $capture_arrival}]]
            if {$launch_arrival ne ""} {
                lappend skews [ps [expr {$capture_arrival - $launch_arrival}]]
            }
        }
    }
    set share [dict get $shares $class]
    set total [expr {$total + $share}]
    set worst_slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
    lappend lines [format "%-26s %8.1f %9d %8s %8s %8s %8s" [dict get $titles $class] $share $count \
        [figure $worst_slack] [figure [median $slacks]] [figure [median $requirements]] [figure [median $skews]]]
    if {$count} {
        lappend details "[dict get $titles $class]:"
        lappend details "    worst mode: [commonest $modes 2]"
        lappend details "    launch: [commonest $launch_branches 6]"
        lappend details "    capture: [commonest $capture_branches 6]"
        lappend details "    launch groups: [commonest $launch_groups 3]"
        lappend details "    capture groups: [commonest $capture_groups 3]"
    }
}
lappend lines [format "%-26s %8.1f %9d" total $total [dict size $class_checks]]
lappend lines ""
lappend lines "worst is the least slack of a class, and slack, hold and skew are medians over its endpoints, in ps."
lappend lines "hold is the required time less the capture clock's arrival (library hold, uncertainty and pessimism removal),"
lappend lines "and skew the capture less the launch clock's arrival. Output ports have no capture clock path, since their"
lappend lines "delays count from a register's mean arrival."
lappend lines ""
lappend lines {*}$details

if {abs($total - [llength $buffers]) > 0.01} {
    fail "the classes hold [format %.2f $total] buffers of [llength $buffers]"
}
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out

# each buffer's classes, for later estimates
set out [open [file rootname $report_file]_buffers.tsv w]
foreach name $buffers {
    set found [lsort -unique [lmap end [dict get $chain_ends $name] {dict get $end_class $end}]]
    puts $out [join [list $name [join $found ,] [join [dict get $chain_ends $name] ,]] \t]
}
puts $out "end\t[llength $buffers]"
close $out
puts [join $lines \n]
puts "hold_classes: wrote $report_file"
