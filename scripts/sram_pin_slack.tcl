# environment
proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "sram_pin_slack: $name is not set"
    }
    return $::env($name)
}

# sign-off's files and variables for the session
set settings [required SRAM_SLACK_SESSION]
set corner [required SRAM_SLACK_CORNER]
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
    error "sram_pin_slack: $settings gives $found of the 6 settings"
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

set pins [get_pins -filter "direction == input" */*_in*]
set pins [lsearch -all -inline -glob [lmap pin $pins {get_full_name $pin}] *u_ram/*]
# release 1.2's ten SRAMs have 74 input pins each; a configuration with other SRAMs gives its count
set expected [expr {[info exists ::env(SRAM_SLACK_PINS)] ? $::env(SRAM_SLACK_PINS) : 10 * 74}]
if {[llength $pins] != $expected} {
    error "sram_pin_slack: [llength $pins] SRAM input pins, not $expected"
}
foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -to [get_pins $pins] -group_path_count 10000 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "sram_pin_slack: no $check path ends at an SRAM pin"
    }
    set worst [lindex $ends 0]
    puts [format "sram_pin_slack: %s %s %d pins timed, worst %+.1f ps at %s" $corner $check [llength $ends] \
        [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
}
