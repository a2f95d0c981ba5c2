source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "hold_correlation: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

proc fail {message} {
    puts "hold_correlation: FAIL $message"
    exit 1
}

proc readable {file} {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
    return $file
}

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# every endpoint with its worst slack, closed by a count that the comparison checks
proc write_slacks {file delay args} {
    set out [open $file w]
    set count 0
    foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
        puts $out [join [list [get_full_name [$end pin]] [ps [$end slack]] [$end check_role] \
            [get_full_name [get_property $end startpoint]]] \t]
        incr count
    }
    puts $out "end\t$count"
    close $out
    if {$count == 0} {
        fail "no $delay path in [file tail $file]"
    }
    puts "hold_correlation: $count $delay endpoints in $file"
}

# hold buffers, each with the worst hold slack through its output, its own
# delay on that path with the wire that it drives, and the next hold buffers
# that it drives, directly or through other buffers
# The sign-off aim makes the last wire of a path faster on the early side, by up
# to 10 ps into an SRAM pin, and that stays once the buffer is gone, so a
# negative wire delay is not counted as saved.
proc write_buffers {file args} {
    set out [open $file w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match hold* $name]} {
            continue
        }
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        set slack none
        set delay none
        foreach end [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args] {
            if {$slack ne "none" && [ps [$end slack]] >= $slack} {
                continue
            }
            set slack [ps [$end slack]]
            set points [get_property $end points]
            set at [lsearch -exact [lmap point $points {get_full_name [$point pin]}] [get_full_name $input]]
            if {$at < 0 || $at + 2 >= [llength $points]} {
                fail "the hold path through $name does not pass its input and a load"
            }
            lassign [lmap point [lrange $points $at $at+2] {$point arrival}] at_input at_output at_load
            set delay [ps [expr {$at_output - $at_input + max(0.0, $at_load - $at_output)}]]
        }
        set driven {}
        set outputs $output
        while {[llength $outputs]} {
            set outputs [lassign $outputs pin]
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
                set cell [$load instance]
                set library [$cell liberty_cell]
                if {[string match hold* [get_full_name $cell]]} {
                    lappend driven [get_full_name $cell]
                } elseif {$library ne "NULL" && [$library is_buffer]} {
                    lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        puts $out [join [list $name $slack $delay [join $driven ,]] \t]
        incr count
    }
    puts $out "end\t$count"
    close $out
    if {$count == 0} {
        fail "no hold buffer in [file tail $file]"
    }
    puts "hold_correlation: $count hold buffers in $file"
}

# one end's hold path in full, where HOLD_PATH_END names it
proc write_path {file args} {
    if {![info exists ::env(HOLD_PATH_END)] || $::env(HOLD_PATH_END) eq ""} {
        return
    }
    set name $::env(HOLD_PATH_END)
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        fail "HOLD_PATH_END $::env(HOLD_PATH_END) names no pin"
    }
    report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 {*}$args > $file
    if {![file exists $file] || [file size $file] < 100} {
        fail "no hold path to $::env(HOLD_PATH_END) in $file"
    }
    puts "hold_correlation: the hold path to $::env(HOLD_PATH_END) in $file"
}

set side [required HOLD_SIDE]
set output_dir [required HOLD_OUTPUT]
file mkdir $output_dir
set_thread_count [expr {min(2, $thread_count)}]

if {$side eq "flow"} {
    source [file join $project_dir flow setup.tcl]
    source [file join $project_dir flow figures.tcl]
    set database [readable [required HOLD_DATABASE]]
    # placement stands for the tree stage's own estimates of the wires
    set spef [required HOLD_SPEF]
    if {$spef ne "placement"} {
        readable $spef
    }

    # the final database as the ECO stage times it, under the aim that the hooks set
    set ::timing_aim [env_or HOLD_AIM signoff]
    set ::clock_tree_built 1
    load_design $database
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
    if {$spef eq "placement"} {
        estimate_parasitics -placement
    } else {
        read_spef $spef
    }

    # the port budgets' reference pins are picked again on the clock tree's wires, as the stages pick them
    read_constraints_again correlation
    if {$spef eq "placement"} {
        estimate_parasitics -placement
    }
    write_path $output_dir/flow_path.txt -scenes ff_func

    foreach mode {func shift} {
        foreach corner {ss ff} {
            set name ${mode}_[string toupper $corner]
            write_slacks $output_dir/flow_$name.tsv min -scenes ${corner}_$mode
            if {$corner eq "ss"} {
                write_slacks $output_dir/flow_${name}_setup.tsv max -scenes ${corner}_$mode
            }
            write_buffers $output_dir/flow_${name}_buffers.tsv -scenes ${corner}_$mode
        }
    }
    exit 0
}

if {$side ne "signoff"} {
    fail "HOLD_SIDE is $side, neither flow nor signoff"
}

# one mode and corner of sign-off's timing
set signoff_dir [required HOLD_SIGNOFF]
set mode [required HOLD_MODE]
set corner [string toupper [required HOLD_CORNER]]
if {$corner ni {SS FF}} {
    fail "corner $corner is neither SS nor FF"
}
set sdc_file [file normalize [readable [dict get [dict create func $sdc_func shift $sdc_shift] $mode]]]
set database [readable $signoff_dir/layout/final.odb]
set spef [readable $signoff_dir/parasitics/$corner.spef]

# Sign-off reads its own copies of some libraries, with conditions taken off
# the clock gates' arcs, under its liberty folder at the kit's own path.
set libraries {}
foreach library [concat [kit_libraries $corner] [list $sram_lib]] {
    set copy $signoff_dir/liberty$library
    lappend libraries [readable [expr {[file exists $copy] ? $copy : $library}]]
}
foreach library $libraries {
    read_liberty $library
}
read_db $database

set divider /
set source [open $spef]
while {[gets $source line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} {
        break
    }
}
close $source
proc read_parasitics {} {
    global divider spef
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics

# the committed constraints, sourced from the project's root with sign-off's variables
set ::clock_tree_built 1
set role [expr {$corner eq "SS" ? "slow" : "fast"}]
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd $project_dir
source $sdc_file
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's port delays ask for clock arrivals, which keep each net's reduced
# model, so the parasitics are read again once it is in.
read_parasitics

write_slacks $output_dir/signoff_${mode}_$corner.tsv min
if {$mode eq "func" && $corner eq "FF"} {
    write_path $output_dir/signoff_path.txt
}
if {$corner eq "SS"} {
    write_slacks $output_dir/signoff_${mode}_${corner}_setup.tsv max
}
write_buffers $output_dir/signoff_${mode}_${corner}_buffers.tsv
