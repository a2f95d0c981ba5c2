source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow settings_back.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow figures.tcl]

set ::clock_tree_built 1
load_design $::env(FLOW_SLACK_DB)
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
read_spef $::env(FLOW_SLACK_SPEF)
read_constraints_again flow_slack
if {$::env(FLOW_SLACK_AIM) eq "off"} {
    run_hook eco_timing
}

# the new registers' data pins and the changed registers' rewired pins, from the patch
set pins {}
set file [open $::env(FLOW_SLACK_PATCH)]
foreach line [split [read $file] \n] {
    if {[regexp {^eco_register \{(\S+)\} } $line -> name]} {
        lappend pins $name/D
    } elseif {[regexp {^eco_reconnect \{(\S+)\} (\w+) } $line -> name pin]} {
        lappend pins $name/$pin
    }
}
close $file

set output [open $::env(FLOW_SLACK_REPORT) w]
set timed 0
foreach pin $pins {
    foreach {scene side} {ss_func max ff_func min} {
        set ends [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $scene -endpoint_path_count 1 -group_path_count 1]
        if {[llength $ends] == 0} {
            error "flow_slack: no $side path to $pin in $scene"
        }
        puts $output [format "flow_slack %s %s %s %.1f" $scene $side $pin [expr {[[lindex $ends 0] slack] * 1e12}]]
        incr timed
    }
}
close $output
puts "flow_slack: $timed slacks at [llength $pins] endpoints, aim $::env(FLOW_SLACK_AIM), parasitics $::env(FLOW_SLACK_SPEF)"
