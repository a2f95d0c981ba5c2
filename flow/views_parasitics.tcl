source [file join [file dirname [file normalize [info script]]] settings.tcl]

# The router's extraction gave the nets about 15% more capacitance than
# sign-off's, which made the models optimistic on hold and early clock-to-output
# (run R12). This extraction in the open timer reproduces sign-off's, and the
# models and the hand-off SPEF are taken from it.
set def_file [env_or VIEW_DEF ""]
set output [env_or VIEW_OUTPUT ""]
if {$def_file eq "" || $output eq ""} {
    error "views_parasitics: VIEW_DEF and VIEW_OUTPUT must be given"
}
set_thread_count [expr {min(2, $thread_count)}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [kit_libraries SS] [list $sram_lib]] {
    read_liberty $lib
}
read_def $def_file

# extraction
# The platform's via resistances go into the database, where the extractor reads them.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output.new
file rename -force $output.new $output
puts "views_parasitics: wrote $output"
