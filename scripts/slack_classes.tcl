proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "slack_classes: $name is not set"
    }
    return $::env($name)
}

set settings [required SLACK_SESSION]
set side [required SLACK_SIDE]
set window_ps [required SLACK_WINDOW_PS]
set report_file [required SLACK_REPORT]
if {$side ni {max min}} {
    error "slack_classes: SLACK_SIDE is $side, not max or min"
}

# sign-off's own session: layout, libraries, parasitics, constraints and variables as it reads them
namespace eval ::so {}
set script [open $settings]
set found 0
foreach line [split [read $script] \n] {
    if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|root) } $line]} {
        eval $line
        incr found
    }
}
close $script
if {$found != 6} {
    error "slack_classes: $settings gives $found of the 6 settings"
}

suppress_message STA 1212
foreach lib $::so::libs {
    read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
dict for {name value} $::so::vars {
    set ::$name $value
    set ::env($name) $value
}
cd $::so::root
foreach file $::so::sdc {
    source $file
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# the unit that owns a register or pin: the first level of the hierarchy, or the port
proc unit {pin} {
    if {[$pin is_top_level_port]} {
        return port:[get_full_name $pin]
    }
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z_]+[0-9]*)} $name -> top]} {
        return $top
    }
    return top
}

proc clock_name {clock} {
    if {$clock in {NULL {}}} {
        return none
    }
    return [get_name $clock]
}

proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    set from [unit $start]
    set to [unit $end]
    if {[string match port:* $from] || [string match port:* $to]} {
        set port [string range [expr {[string match port:* $from] ? $from : $to}] 5 end]
        if {[string match csr_* $port]} {
            return "AXI4-Lite ports"
        }
        if {[string match scan_* $port]} {
            return "scan ports"
        }
        if {[string match *rst_n $port]} {
            return "reset inputs"
        }
        return "stream ports"
    }
    if {$launch ne $capture} {
        return "clk/ctl_clk crossings"
    }
    if {[regexp {^clockgate} [get_full_name $end]]} {
        return "clock gate enables"
    }
    if {[regexp {^u_act_bank} $from]} {
        return "SRAM read to gather"
    }
    if {[regexp {^u_wgt_buf} $from]} {
        return "weight SRAM read and broadcast"
    }
    if {[regexp {^u_(act_bank|wgt_buf)} $to]} {
        return "SRAM inputs"
    }
    if {$to eq "u_mac_array" && $from eq "u_mac_array"} {
        return "multiply-accumulate"
    }
    if {$to eq "u_mac_array" || $from eq "u_wgt_broadcast"} {
        return "weight broadcast and array inputs"
    }
    if {$to in {u_drain u_res_egress} || $from in {u_drain}} {
        return "drain and egress"
    }
    if {$to eq "u_csr_axil" || $from eq "u_csr_axil"} {
        return "register file"
    }
    if {$to eq "u_freeze_ctrl" || $from eq "u_freeze_ctrl"} {
        return "freeze distribution"
    }
    if {$to eq "u_group_arbiter" || $from eq "u_group_arbiter"} {
        return "arbiter"
    }
    return "other ($to)"
}

# every timed end, so that each class gives its worst slack, and the count of its ends under the window
set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
set counts [dict create]
set worst [dict create]
set example [dict create]
set under 0
foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    set class [path_class $path]
    if {![dict exists $counts $class]} {
        dict set counts $class 0
    }
    if {$slack < $window_ps} {
        dict incr counts $class
        incr under
    }
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
        dict set example $class "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
}
set out [open $report_file w]
if {![llength $paths]} {
    error "slack_classes: no timed end"
}
set header [format "slack_classes: %s, %s, %d timed ends, %d under %.0f ps" [file tail [file dirname [file dirname $settings]]]/[file tail [file dirname $settings]] \
    [expr {$side eq "max" ? "setup" : "hold"}] [llength $paths] $under $window_ps]
puts $header
puts $out $header
foreach class [lsort -command {apply {{a b} {expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}}}} [dict keys $counts]] {
    set line [format "slack_classes: %-34s %6d under, worst %8.1f ps  %s" $class [dict get $counts $class] [dict get $worst $class] [dict get $example $class]]
    puts $line
    puts $out $line
}
close $out

# cells of one threshold voltage by the class and slack of the worst end's path through them
# Each timed end's worst path is walked, so a cell that lies on no end's worst path is counted apart.
if {[info exists ::env(SLACK_VT)] && $::env(SLACK_VT) ne ""} {
    if {$side ne "max"} {
        error "slack_classes: SLACK_VT asks for setup slack, so SLACK_SIDE must be max"
    }
    set suffix _ASAP7_75t_$::env(SLACK_VT)
    set bins {16 50 100}
    set cell_slack [dict create]
    set cell_class [dict create]
    foreach path $paths {
        set slack [expr {[$path slack] * 1e12}]
        set class ""
        foreach point [get_property $path points] {
            set pin [$point pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set cell [$pin instance]
            if {![string match *$suffix [get_property $cell ref_name]]} {
                continue
            }
            set name [get_full_name $cell]
            if {![dict exists $cell_slack $name] || $slack < [dict get $cell_slack $name]} {
                if {$class eq ""} {
                    set class [path_class $path]
                }
                dict set cell_slack $name $slack
                dict set cell_class $name $class
            }
        }
    }
    set total 0
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {[string match *$suffix $master] && ![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
            incr total
        }
    }
    if {$total == 0} {
        error "slack_classes: no cell ends in $suffix"
    }
    set vt_counts [dict create]
    dict for {name slack} $cell_slack {
        set class [dict get $cell_class $name]
        if {![dict exists $vt_counts $class]} {
            dict set vt_counts $class [lrepeat [expr {[llength $bins] + 1}] 0]
        }
        set bin [llength $bins]
        for {set index 0} {$index < [llength $bins]} {incr index} {
            if {$slack < [lindex $bins $index]} {
                set bin $index
                break
            }
        }
        set counts [dict get $vt_counts $class]
        dict set vt_counts $class [lreplace $counts $bin $bin [expr {[lindex $counts $bin] + 1}]]
    }
    set out [open $report_file a]
    set lines [list [format "slack_vt: %d cells of %s, %d on no end's worst path; worst setup slack of an end's path through each, in ps" \
        $total $suffix [expr {$total - [dict size $cell_slack]}]]]
    lappend lines [format "slack_vt: %-34s %7s %7s %7s %7s" class "<16" "16-50" "50-100" ">=100"]
    foreach class [lsort [dict keys $vt_counts]] {
        lappend lines [format "slack_vt: %-34s %7d %7d %7d %7d" $class {*}[dict get $vt_counts $class]]
    }
    foreach line $lines {
        puts $line
        puts $out $line
    }
    close $out
}
