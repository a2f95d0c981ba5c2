proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "tap_slack: $name is not set"
    }
    return $::env($name)
}

# sign-off's files and variables for the session, read as scripts/sram_pin_slack.tcl reads them
set settings [required TAP_SLACK_SESSION]
set pins_file [required TAP_SLACK_PINS]
set report [required TAP_SLACK_REPORT]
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
    error "tap_slack: $settings gives $found of the 6 settings"
}

# a run made from another checkout reads its constraints from this one
if {[info exists ::env(TAP_SLACK_ROOT)] && $::env(TAP_SLACK_ROOT) ne ""} {
    set ::so::sdc [lmap file $::so::sdc {string map [list $::so::root $::env(TAP_SLACK_ROOT)] $file}]
    set ::so::root $::env(TAP_SLACK_ROOT)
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
sta::set_analysis_type_cmd on_chip_variation

# sign-off reads its parasitics again once the constraints are in
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

# The revision's session finds the start drivers of the tapped nets and writes them down,
# and the release's session times paths through the same pins.
set block [ord::get_db_block]
set drivers {}
if {![file exists $pins_file]} {
    foreach inst [$block getInsts] {
        if {![string match eco_tap_* [$inst getName]]} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "tap_slack: [$inst getName] has no driver"
        }
        # a tap behind another tap reads no start net
        if {[string match eco_* [[$driver getInst] getName]]} {
            continue
        }
        lappend drivers "[string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
    }
    set file [open $pins_file w]
    puts $file [join [lsort -unique $drivers] \n]
    close $file
}
set file [open $pins_file]
set drivers [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
if {[llength $drivers] == 0} {
    error "tap_slack: no tapped start net"
}

set output [open $report w]
set worst [dict create max {} min {}]
foreach pin $drivers {
    foreach side {max min} {
        set ends [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            puts $output "$pin $side untimed"
            continue
        }
        set slack [expr {[[lindex $ends 0] slack] * 1e12}]
        puts $output [format "%s %s %.1f %s" $pin $side $slack [get_full_name [[lindex $ends 0] pin]]]
        if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0]} {
            dict set worst $side [list $slack $pin]
        }
    }
}
close $output
foreach {side check} {max setup min hold} {
    lassign [dict get $worst $side] slack pin
    puts [format "tap_slack: %s %s through %d tapped start nets, worst %+.1f ps through %s" $::env(SIGNOFF_CORNER) $check \
        [llength $drivers] $slack $pin]
}
