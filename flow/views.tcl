source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] settings_back.tcl]
if {$router_hooks ne ""} {
    source $router_hooks
}

# the router may keep timing settings of its own in the database, which the views must not carry
proc run_view_hook {} {
    if {[llength [info procs hook_views]]} {
        hook_views
    }
}

# one view a session
# With both corners loaded the fast view takes the slow clock-to-output, which
# would hide hold misses at the cluster's level.
set view [env_or VIEW_KIND liberty]
set corner [env_or VIEW_CORNER SS]
set mode [env_or VIEW_MODE func]
set database [env_or VIEW_DATABASE $results_dir/7_eco.odb]
set parasitics [env_or VIEW_PARASITICS [file rootname $database].spef]
set output [env_or VIEW_OUTPUT ""]
if {$output eq ""} {
    error "views: VIEW_OUTPUT names no file"
}
file mkdir [file dirname $output]

set libraries [concat [kit_libraries $corner] [list $sram_lib]]
foreach lib $libraries {
    read_liberty $lib
}
read_db $database
source $platform_dir/setRC.tcl
run_view_hook

# abstract
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $output
    puts "views: wrote $output"
    exit
}

# constraints as the timer reads them
# The committed SDC sources a procedure file of the sign-off command, so the hand-off is
# the timer's own account of it, with the mean-arrival pins resolved.
set ::clock_tree_built 1
if {$view eq "constraints"} {
    read_sdc [dict get [dict create func $sdc_func shift $sdc_shift] $mode]
    set_propagated_clock [all_clocks]
    read_spef $parasitics
    write_sdc $output
    puts "views: wrote $output for mode $mode"
    exit
}

if {$view ne "liberty"} {
    error "views: no view of kind $view"
}

# timing model without the drivers, from one mode and one scene
# The SDC names the slow library's port driver, whose delay the model would add
# to every arc, so the functional mode is read from a copy without
# set_driving_cell. A session that also loaded the shift mode as a second
# scene wrote the same tables under the typical corner's nominal voltage and
# temperature (run R10), so the model's session holds the functional mode alone.
set source [open $sdc_func]
set text [read $source]
close $source
set copy [file join $results_dir views_[string tolower $corner]_func.sdc]
set target [open $copy w]
puts -nonewline $target [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
close $target
read_sdc $copy
set_propagated_clock [all_clocks]
read_spef $parasitics

write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $output
puts "views: wrote $output at $corner"
