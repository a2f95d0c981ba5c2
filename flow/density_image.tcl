source [file join [file dirname [file normalize [info script]]] settings.tcl]

set def_file [env_or FLOW_IMAGE_DEF $results_dir/3_place.def]
set image_file [env_or FLOW_IMAGE_PNG [file rootname $def_file]_cells.png]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

# cells alone, without wires or fillers
save_image -width 1600 -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {{Instances/Physical/Fill cell} false} $image_file
