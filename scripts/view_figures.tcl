set failures {}

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "[file rootname [file tail [info script]]]: $name is not set"
    }
    return $::env($name)
}

proc fail {text} {
    lappend ::failures $text
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# the SDC without drivers, port delays and the resets' wire bound
# Port delays count from a register's mean clock arrival and cannot be replaced
# later. The wire bound (set_max_delay -ignore_clock_latency) is a budget inside
# the block that no model arc carries, so the reset ports are compared as the
# clocked inputs that the model makes of them. Sign-off times the bound itself.
proc constraints_copy {sdc_files copy} {
    set parts {}
    foreach sdc_file $sdc_files {
        set source [open $sdc_file]
        lappend parts [read $source]
        close $source
    }
    set text [join $parts \n]
    foreach pattern {{^\s*set_driving_cell\s.*$} {^\s*set_(input|output)_delay\s.*$}
            {^\s*set_max_delay\s.*-ignore_clock_latency.*$}} {
        set text [regsub -all -line $pattern $text ""]
    }
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    return $copy
}

# sign-off's inputs for the functional mode at a corner, into the array signoff
# Its session script names the layout, libraries, parasitics and SDC that it timed.
# Only those assignments are read, in a safe interpreter.
proc read_signoff_session {signoff_dir corner} {
    global signoff
    set script [file rootname [file tail [info script]]]
    set session_script [file join $signoff_dir timing func $corner sta.tcl]
    if {![file readable $session_script]} {
        error "$script: no sign-off timing session at $session_script"
    }
    set channel [open $session_script]
    set session_text [read $channel]
    close $channel
    set reader [interp create -safe]
    $reader eval {namespace eval ::so {}}
    foreach line [regexp -all -inline -line {^set ::so::(?:odb|libs|spef|sdc|vars|root|helper) .*$} $session_text] {
        $reader eval $line
    }
    foreach name {odb libs spef sdc vars root helper} {
        if {![$reader eval [list info exists ::so::$name]]} {
            error "$script: $session_script sets no ::so::$name"
        }
        set signoff($name) [$reader eval [list set ::so::$name]]
    }
    interp delete $reader
    if {[dict get $signoff(vars) SIGNOFF_CORNER] ne $corner || [dict get $signoff(vars) SIGNOFF_MODE] ne "func"} {
        error "$script: $session_script is no session of func at $corner"
    }
    if {[llength $signoff(sdc)] == 0} {
        error "$script: sign-off read no SDC file"
    }
    foreach file [list $signoff(odb) $signoff(spef) {*}$signoff(sdc) $signoff(helper) {*}$signoff(libs)] {
        if {![file readable $file]} {
            error "$script: cannot read $file"
        }
    }
}

# constraints as sign-off reads them
# The copy is sourced from the project's root with sign-off's variables set,
# since an SDC may source files relative to it.
proc read_signoff_constraints {copy} {
    global signoff
    constraints_copy $signoff(sdc) $copy
    source $signoff(helper)
    set ::clock_tree_built 1
    dict for {name value} $signoff(vars) {
        set ::$name $value
        set ::env($name) $value
    }
    set here [pwd]
    cd $signoff(root)
    uplevel #0 [list source $copy]
    cd $here
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

proc read_parasitics {file} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef $file
    sta::set_path_divider /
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

# data at every port 0 ps after each clock edge, paths between unlike clocks cut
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

# figures keyed {driver port check clock_port clock_edge data_edge}
# An input's figure is its requirement against the clock edge at the clock port,
# without uncertainty, worst over its endpoints:
#   setup = data arrival - capture clock latency + setup time
#   hold = capture clock latency - data arrival + hold time
# An output's figure is its earliest and latest arrival after a rising clock edge.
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
        # not compared
        if {[llength [find_timing_paths -fall_from $clock -to $outputs -group_path_count 1]]} {
            fail "outputs are launched by the falling edge of $clock_name, which is not compared"
        }
    }
    if {[llength [find_timing_paths -from $data_inputs -to $outputs -group_path_count 1]]} {
        fail "inputs reach outputs without a register, which is not compared"
    }
    return $found
}

# ideal inputs, then behind the port driver; the clock ports stay ideal
proc all_figures {clock_ports data_inputs driver} {
    set found [port_figures 0ps $clock_ports $data_inputs]
    set_driving_cell -lib_cell $driver -pin Y $data_inputs
    return [dict merge $found [port_figures $driver $clock_ports $data_inputs]]
}

# the four classes that a cluster checks
proc figure_class {check} {
    return [dict get {setup setup recovery setup hold hold removal hold
        clock_out_late late_output clock_out_early early_output} $check]
}

# the ports of the netlist's top module, as {direction range name}
proc netlist_ports {netlist_file design} {
    set channel [open $netlist_file]
    set text [read $channel]
    close $channel
    set start [string first "module $design " $text]
    set end [string first "endmodule" $text $start]
    if {$start < 0 || $end < 0} {
        error "$netlist_file has no module $design"
    }
    set words {}
    foreach {all direction range name} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_$]*)\s*;} \
            [string range $text $start $end]] {
        lappend words [list $direction $range $name]
    }
    return $words
}

# a module with the model as its one cell, port for port
proc write_wrapper {port_words design file} {
    set name ${design}_model_wrapper
    set out [open $file w]
    puts $out "module $name ([join [lmap word $port_words {lindex $word 2}] {, }]);"
    foreach word $port_words {
        lassign $word direction range port
        puts $out "  $direction $range $port;"
    }
    puts $out "  $design u_model ([join [lmap word $port_words {format .%s(%s) [lindex $word 2] [lindex $word 2]}] {, }]);"
    puts $out "endmodule"
    close $out
    return $name
}
