source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file [env_or LATENCY_DEF $project_dir/build/final/$design.def]
set netlist_file [env_or LATENCY_NETLIST $project_dir/build/final/$design.v]
set spef_file [env_or LATENCY_SPEF $project_dir/build/final/$design.spef]
set sdc_file [env_or LATENCY_SDC $sdc_func]
set corner [string toupper [env_or LATENCY_CORNER SS]]
set report_file [env_or LATENCY_REPORT $project_dir/build/latency/latency_bounds_[string tolower $corner].txt]
set_thread_count [expr {min(4, $thread_count)}]

set failures {}
set lines {}

proc finish {} {
    global failures lines report_file
    if {[llength $failures]} {
        lappend lines "latency_bounds: FAIL [join $failures {; }]"
    } else {
        lappend lines "latency_bounds: pass"
    }
    file mkdir [file dirname $report_file]
    set out [open $report_file w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
    exit [expr {[llength $failures] > 0}]
}

# inputs
foreach file [list $def_file $netlist_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        lappend failures "cannot read $file"
    }
}
if {$corner ni {SS FF}} {
    lappend failures "corner $corner is neither SS nor FF"
}
if {[llength $failures]} {
    finish
}

# layout and corner
# The SRAM has a typical view only, and it is read after the cell libraries so
# that times stay in ps.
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

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    lappend failures "$unplaced instances of the netlist are not placed in the DEF"
}

# constraints and parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# Drivers whose nets have no load, such as unused adder carries, carry no
# parasitics and are let pass.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [split [utl::teeStringEnd] \n]
set summaries 0
set loaded_unannotated {}
foreach line $annotation {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
        incr summaries
        if {$partial ne "" && $count > 0} {
            lappend failures "$count drivers with partial parasitics"
        }
        continue
    }
    set driver [get_pins -quiet $line]
    if {$driver eq ""} {
        lappend failures "unparsed annotation line: $line"
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]
    if {[llength $loads]} {
        lappend loaded_unannotated $line
    }
}
if {$summaries != 2} {
    lappend failures "no parasitic annotation summary"
}
if {[llength $loaded_unannotated]} {
    lappend failures "[llength $loaded_unannotated] loaded nets without parasitics, [lindex $loaded_unannotated 0] first"
}

set core_clock [get_clocks -quiet clk]
if {$core_clock eq ""} {
    lappend failures "no clock clk"
    finish
}
set period [get_property $core_clock period]

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# cells by name, or a failure when a pattern matches too few
proc cells {pattern {count 1}} {
    global failures
    set found [get_cells -quiet -regexp $pattern]
    if {[llength $found] < $count} {
        lappend failures "[llength $found] cells match $pattern, $count expected"
    }
    return $found
}

# input pins by their names in the library
proc cell_pins {cells pattern} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
        if {[regexp "^($pattern)\$" [get_property $pin lib_pin_name]]} {
            lappend found $pin
        }
    }
    return $found
}

# enable of the clock gate that clocks a register
# The timer's fan-in stops at clock pins, so the clock net is followed back by
# hand through the tree's buffers and inverters.
proc gate_enables {cell} {
    set pin [lindex [cell_pins $cell {CLK|clk}] 0]
    for {set level 0} {$pin ne "" && $level < 32} {incr level} {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} {
            return {}
        }
        set source [$driver instance]
        set master [get_property $source ref_name]
        if {[string match ICG* $master]} {
            return [cell_pins $source ENA]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return {}
        }
        set pin [lindex [get_pins -quiet -of_objects $source -filter "direction == input"] 0]
    }
    return {}
}

# Paths from the starts that end on a data pin of the ends, or on the enable
# of the gate that clocks an end. Each must start at a start register and pass
# no other register, and its capture edge must be the next one.
proc leg_paths {starts ends delay} {
    global registers period failures
    set data_pins [cell_pins $ends {D|ENA|addr_in\[[0-9]+\]|ce_in}]
    set start_names [dict create]
    foreach cell $starts {
        dict set start_names [get_full_name $cell] 1
    }

    set found [dict create]
    set worst ""
    set targets $data_pins
    foreach pass {data gate} {
        if {$pass eq "gate"} {
            set targets {}
            foreach pin $data_pins {
                if {![dict exists $found [get_full_name $pin]]} {
                    lappend targets {*}[gate_enables [$pin instance]]
                }
            }
            if {$targets eq ""} {
                break
            }
        }
        set ends_found [find_timing_paths -from $starts -to $targets -path_delay $delay \
            -group_path_count [expr {[llength $targets] + 1}] -endpoint_path_count 1]
        foreach path_end $ends_found {
            set end_pin [$path_end pin]
            set end_cell [get_full_name [$end_pin instance]]
            dict set found [get_full_name $end_pin] 1
            foreach pin [[$path_end path] pins] {
                set cell [get_full_name [$pin instance]]
                if {$cell eq $end_cell} {
                    continue
                }
                if {[dict exists $start_names $cell]} {
                    break
                }
                if {[dict exists $registers $cell]} {
                    lappend failures "path to [get_full_name $end_pin] passes $cell"
                    break
                }
            }
            set required [ps [$path_end data_required_time]]
            set latency [ps [$path_end target_clk_delay]]
            set margin [ps [$path_end margin]]
            if {$delay eq "max"} {
                set edge [expr {$required - $latency + $margin}]
                set expected $period
            } else {
                set edge [expr {$required - $latency - $margin}]
                set expected 0.0
            }
            if {abs($edge - $expected) > $period / 4} {
                lappend failures [format "path to %s is checked at %.0f ps, not %.0f" [get_full_name $end_pin] $edge $expected]
            }
            set slack [ps [$path_end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }

    # an end counts as reached through its data pin or its gate's enable
    set missing {}
    foreach pin $data_pins {
        set name [get_full_name $pin]
        if {[dict exists $found $name]} {
            continue
        }
        set gated 0
        foreach enable [gate_enables [$pin instance]] {
            if {[dict exists $found [get_full_name $enable]]} {
                set gated 1
            }
        }
        if {!$gated} {
            lappend missing $name
        }
    }
    return [list $worst [llength $data_pins] $missing]
}

# one line a hop
proc hop {chain number title legs} {
    global failures lines corner
    set setup ""
    set hold ""
    set total 0
    set missing {}
    foreach {starts ends} $legs {
        if {$starts eq "" || $ends eq ""} {
            lappend failures "$chain $number has an empty start or end set"
            continue
        }
        lassign [leg_paths $starts $ends max] worst count unreached
        if {$worst ne "" && ($setup eq "" || $worst < $setup)} {
            set setup $worst
        }
        incr total $count
        lappend missing {*}$unreached
        lassign [leg_paths $starts $ends min] worst
        if {$worst ne "" && ($hold eq "" || $worst < $hold)} {
            set hold $worst
        }
    }
    set reached [expr {$total - [llength $missing]}]
    if {$setup eq "" || $hold eq ""} {
        lappend failures "$chain $number has no timed path"
        set setup_text "    none"
        set hold_text "    none"
    } else {
        set setup_text [format %8.1f $setup]
        set hold_text [format %8.1f $hold]
        if {$setup < 0} {
            lappend failures "$chain $number misses setup by [format %.1f [expr {-$setup}]] ps"
        }
        if {$hold < 0} {
            lappend failures "$chain $number misses hold by [format %.1f [expr {-$hold}]] ps"
        }
    }
    if {[llength $missing]} {
        lappend failures "$chain $number reaches $reached of $total ends in one stage, not [lindex $missing 0]"
    }
    lappend lines [format "%-6s %d  %-40s %s  setup %s ps  hold %s ps  ends %d/%d" \
        $chain $number $title $corner $setup_text $hold_text $reached $total]
}

# registers clocked through a clock gate, past the tree's buffers and inverters
proc gated_registers {gate} {
    set found {}
    set pins [get_pins -of_objects $gate -filter "direction == output"]
    for {set level 0} {[llength $pins] && $level < 32} {incr level} {
        set next {}
        foreach pin $pins {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
                set cell [$load instance]
                if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                } elseif {[get_property $load is_clock]} {
                    lappend found $cell
                }
            }
        }
        set pins $next
    }
    return $found
}

# register stages of a chain, counted through the whole netlist
# Stage n holds every register that a change of a start register at edge 0 can
# reach by edge n: a register whose data pin, or whose SRAM input, is in the
# fan-out of stage n - 1, and every register behind a clock gate whose enable
# is. Scan inputs are not followed. Each end counts at the first stage that
# reaches it, and the chain's length is that of its latest end.
proc chain_stages {chain title starts ends bound} {
    global failures lines
    if {$starts eq "" || $ends eq ""} {
        lappend failures "$chain chain has an empty start or end set"
        return
    }
    set end_names [dict create]
    foreach pin $ends {
        dict set end_names [get_full_name $pin] 1
    }
    set reached [dict create]
    set visited [dict create]
    foreach cell $starts {
        dict set visited [get_full_name $cell] 1
    }
    set frontier $starts
    set limit [expr {$bound + 3}]
    for {set stage 1} {$stage <= $limit && [llength $frontier]} {incr stage} {
        set next {}
        foreach pin [get_fanout -from [get_pins -of_objects $frontier -filter "direction == output"] -endpoints_only -flat] {
            set name [get_full_name $pin]
            if {[dict exists $end_names $name] && ![dict exists $reached $name]} {
                dict set reached $name $stage
            }
            set lib_pin [get_property $pin lib_pin_name]
            set cell [$pin instance]
            if {[string match ICG* [get_property $cell ref_name]]} {
                if {$lib_pin eq "ENA"} {
                    lappend next {*}[gated_registers $cell]
                }
            } elseif {[regexp {^(D|addr_in\[[0-9]+\]|ce_in|we_in|wd_in\[[0-9]+\]|w_mask_in\[[0-9]+\])$} $lib_pin]} {
                lappend next $cell
            }
        }
        set frontier {}
        foreach cell $next {
            set name [get_full_name $cell]
            if {![dict exists $visited $name]} {
                dict set visited $name 1
                lappend frontier $cell
            }
        }
        if {[dict size $reached] == [dict size $end_names]} {
            break
        }
    }
    set length 0
    foreach stage [dict values $reached] {
        set length [expr {max($length, $stage)}]
    }
    set unreached [expr {[dict size $end_names] - [dict size $reached]}]
    if {$unreached} {
        lappend failures "$chain chain leaves $unreached of [dict size $end_names] ends unreached in $limit stages"
        set length_text "more than $limit"
    } else {
        set length_text $length
        if {$length > $bound} {
            lappend failures "$chain chain takes $length register stages, against $bound"
        }
    }
    lappend lines [format "%-6s chain  %-40s %s stages, bound %d, ends %d/%d" \
        $chain $title $length_text $bound [dict size $reached] [dict size $end_names]]
}

set lines [list [format "latency_bounds: %s, %s, clk %.0f ps" $corner [file tail $def_file] $period]]

# freeze chain
# The drain sees the ready that res_egress registers as in_ready. Its register
# res_ready_q only counts results for the status registers.
set ready [cells {u_res_egress\.in_ready\$.*}]
set drain_state [cells {u_drain\.(row_full\[[0-9]+\]|pending)\$.*} 3]
set request [cells {u_freeze_ctrl\.request\$.*}]
set replicas [cells {u_freeze_ctrl\.freeze_(column\[[0-7]\]|act_capture|act_broadcast|wgt_capture|wgt_broadcast)\$.*} 12]
hop freeze 1 "ready and drain state to request register" [list [concat $ready $drain_state] $request]
hop freeze 2 "request register to replicas" [list $request $replicas]

# column gates, with the step flags that they hold
set legs {}
for {set column 0} {$column < 8} {incr column} {
    lappend legs [cells "u_freeze_ctrl\\.freeze_column\\\[$column\\\]\\$.*"]
    lappend legs [concat \
        [cells "u_mac_array\\.column\\\[$column\\\]\\.u_(operand|product|accumulate)_gate\\.u_icg" 3] \
        [cells "u_mac_array\\.column\\\[$column\\\]\\.(valid|first|last)\[45\]\\$.*" 6]]
}
hop freeze 3 "replicas to column gate enables" $legs

set legs [list \
    [cells {u_freeze_ctrl\.freeze_wgt_capture\$.*}] [cells {u_wgt_broadcast\.u_capture[01]_gate\.u_icg} 2] \
    [cells {u_freeze_ctrl\.freeze_wgt_broadcast\$.*}] [cells {u_wgt_broadcast\.u_broadcast_gate\.u_icg}] \
    [cells {u_freeze_ctrl\.freeze_act_capture\$.*}] [cells {u_act_gather\.row\[[0-9]+\]\.u_capture_gate\.u_icg} 3] \
    [cells {u_freeze_ctrl\.freeze_act_broadcast\$.*}] [cells {u_act_gather\.row\[[0-9]+\]\.u_broadcast_gate\.u_icg} 3]]
hop freeze 3 "replicas to capture and broadcast gates" $legs

# weight chain
set read_address [cells {u_wgt_broadcast\.(addr0\[[0-7]\]|valid0|buf0)\$.*} 10]
set buffers [cells {u_wgt_buf[01]\.u_ram} 2]
hop weight 1 "read address to SRAM pins" [list $read_address $buffers]

set legs {}
foreach buffer {0 1} {
    lappend legs [cells "u_wgt_buf$buffer\\.u_ram"]
    lappend legs [cells "u_wgt_broadcast\\.capture$buffer\\\[\[0-9\]+\\\]\\$.*" 64]
}
hop weight 2 "SRAM output to capture registers" $legs

set captures [cells {u_wgt_broadcast\.(capture[01]\[[0-9]+\]|buf2)\$.*} 129]
set broadcast [cells {u_wgt_broadcast\.column_operand\[[0-9]+\]\$.*} 64]
hop weight 3 "capture to column broadcast register" [list $captures $broadcast]

set legs {}
set operands_per_column {}
for {set column 0} {$column < 8} {incr column} {
    set bits [join [lmap bit {0 1 2 3 4 5 6 7} {expr {8 * $column + $bit}}] |]
    lappend legs [cells "u_wgt_broadcast\\.column_operand\\\[($bits)\\\]\\$.*" 8]
    set operands [cells "u_mac_array\\.column\\\[$column\\\]\\.row\\\[\[0-9\]+\\\]\\.u_mac_cell\\.weight_operand\\\[\[0-7\]\\\]\\$.*" 8]
    lappend legs $operands
    lappend operands_per_column [llength $operands]
}
if {[llength [lsort -unique $operands_per_column]] != 1 || [lindex $operands_per_column 0] % 8} {
    lappend failures "weight operand registers per column differ: $operands_per_column"
}
hop weight 4 "broadcast to every operand register" $legs

# chain lengths
set array_gates [cells {u_mac_array\.column\[[0-7]\]\.u_(operand|product|accumulate)_gate\.u_icg|u_wgt_broadcast\.u_(capture[01]|broadcast)_gate\.u_icg|u_act_gather\.row\[[0-9]+\]\.u_(capture|broadcast)_gate\.u_icg} 33]
chain_stages freeze "ready register to array gate enables" $ready \
    [get_pins -of_objects $array_gates -filter "lib_pin_name == ENA"] 3
set operands [cells {u_mac_array\.column\[[0-7]\]\.row\[[0-9]+\]\.u_mac_cell\.weight_operand\[[0-7]\]\$.*} 320]
chain_stages weight "read address to every operand register" [cells {u_wgt_broadcast\.addr0\[[0-7]\]\$.*} 8] \
    [get_pins -of_objects $operands -filter "lib_pin_name == D"] 4

finish
