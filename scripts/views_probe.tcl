source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings_back.tcl]
set setup [env_or PROBE_SETUP ""]
set report_file [env_or PROBE_REPORT ""]
set model_file [env_or PROBE_MODEL ""]
set database [env_or PROBE_DATABASE ""]
if {$setup ni {writer single check} || $report_file eq "" || $database eq ""} {
    error "views_probe: PROBE_SETUP (writer, single or check), PROBE_REPORT and PROBE_DATABASE must be given"
}
set spef [file rootname $database].spef
set corner SS
set libraries [concat [kit_libraries $corner] [list $sram_lib]]

proc without_lines {sdc pattern copy} {
    set source [open $sdc]
    set text [read $source]
    close $source
    set target [open $copy w]
    puts -nonewline $target [regsub -all -line $pattern $text ""]
    close $target
    return $copy
}

# writer: both modes, a scene each, as the model writer ran up to R09
# single: the functional mode alone
# check: the layout from DEF in the open timer, without drivers and port delays
set scene_option {}
if {$setup eq "check"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $libraries {
        read_liberty $lib
    }
    read_verilog [file rootname $database].v
    link_design $design
    read_def -incremental [file rootname $database].def
    set copy [without_lines $sdc_func {^\s*(set_(input|output)_delay|set_driving_cell)\s.*$} [file rootname $report_file]_func.sdc]
    set ::clock_tree_built 1
    read_sdc $copy
    set_propagated_clock [all_clocks]
    read_spef $spef
    set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|ctl_clk)$}]
    set first 1
    foreach clock {clk ctl_clk} {
        set extra [expr {$first ? {} : {-add_delay}}]
        set_input_delay 0 -clock [get_clocks $clock] {*}$extra [get_ports $data_inputs]
        set_output_delay 0 -clock [get_clocks $clock] {*}$extra [all_outputs]
        set first 0
    }
    set_false_path -from [get_clocks clk] -to [get_clocks ctl_clk]
    set_false_path -from [get_clocks ctl_clk] -to [get_clocks clk]
} else {
    foreach lib $libraries {
        read_liberty $lib
    }
    read_db $database
    source $platform_dir/setRC.tcl
    if {$router_hooks ne ""} {
        source $router_hooks
    }
    if {[llength [info procs hook_views]]} {
        hook_views
    }
    set ::clock_tree_built 1
    set modes [expr {$setup eq "writer" ? {func shift} : {func}}]
    foreach mode $modes {
        set sdc [dict get [dict create func $sdc_func shift $sdc_shift] $mode]
        set copy [without_lines $sdc {^\s*set_driving_cell\s.*$} [file rootname $report_file]_$mode.sdc]
        if {$setup eq "writer"} {
            read_sdc -mode $mode $copy
            set_mode $mode
        } else {
            read_sdc $copy
        }
        set_propagated_clock [all_clocks]
    }
    if {$setup eq "writer"} {
        set_mode func
        define_scene view_func -mode func -liberty $libraries
        define_scene view_shift -mode shift -liberty $libraries
        set scene_option {-scenes view_func}
    }
    read_spef $spef
}

set capture [get_ports {csr_araddr[9]}]
set report [list \
    "1. clock path to a csr_ capture register, from [get_full_name $capture]" \
        [list report_checks -fall_from $capture -path_delay min -format full_clock_expanded] \
    "2. ctl_clk launch register to a csr_ output, early and late" \
        [list report_checks -to [get_ports csr_irq] -path_delay min_max -format full_clock_expanded] \
    "3. setup of an rt_ input" \
        [list report_checks -from [lindex [get_ports rt_data*] 0] -path_delay max -format full_clock_expanded]]
set out [open $report_file w]
puts $out "views_probe: setup $setup, corner $corner, [file tail $database]"
foreach {title command} $report {
    puts $out "\n== $title"
    utl::teeStringBegin
    {*}$command {*}$scene_option -fields {slew input_pin} -digits 1
    puts $out [utl::teeStringEnd]
}
close $out

if {$model_file ne "" && $setup ne "check"} {
    write_timing_model {*}[expr {$setup eq "writer" ? {-scene view_func} : {}}] -library_name ${design}_ss -cell_name $design $model_file
    puts "views_probe: wrote $model_file"
}
puts "views_probe: wrote $report_file"
