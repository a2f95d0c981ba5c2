source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] settings_back.tcl]
if {$router_hooks ne ""} {
    source $router_hooks
}

# one corner a session
# With both corners loaded the fast view takes the slow clock-to-output, which
# would hide hold misses at the cluster's level.
set corner [env_or VIEW_CORNER SS]
set database [env_or VIEW_DATABASE $results_dir/7_eco.odb]
set views_dir [env_or FLOW_VIEWS $project_dir/build/views]
file mkdir $views_dir
set libraries [concat [kit_libraries $corner] [list $sram_lib]]
foreach lib $libraries {
    read_liberty $lib
}
read_db $database

# timing as sign-off reads it
# The database keeps the router's own aim at sign-off, whose factors on data
# would go into every arc on top of the derates, so the router's hook takes it off.
if {[llength [info procs hook_views]]} {
    hook_views
}

# constraints without the drivers
# The SDC names the slow library's port driver, whose delay the model would add
# to every arc, so each mode is read from a copy without set_driving_cell.
set ::clock_tree_built 1
foreach mode {func shift} sdc [list $sdc_func $sdc_shift] {
    set source [open $sdc]
    set text [read $source]
    close $source
    set copy [file join $views_dir ${mode}_views.sdc]
    set target [open $copy w]
    puts -nonewline $target [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
    close $target
    read_sdc -mode $mode $copy
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
define_scene view_func -mode func -liberty $libraries
define_scene view_shift -mode shift -liberty $libraries
source $platform_dir/setRC.tcl
read_spef [file rootname $database].spef

set suffix [string tolower $corner]
write_timing_model -scene view_func -library_name ${design}_$suffix -cell_name $design \
    $views_dir/${design}_$suffix.lib
puts "views: wrote $views_dir/${design}_$suffix.lib"

# abstract, netlist and constraints, once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog $views_dir/$design.v
    write_sdc -mode func $views_dir/${design}_func.sdc
    write_sdc -mode shift $views_dir/${design}_shift.sdc
    file copy -force [file rootname $database].spef $views_dir/$design.spef
    puts "views: wrote the abstract, netlist, SPEF and constraints to $views_dir"
}
