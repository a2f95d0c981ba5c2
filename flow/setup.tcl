source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count
file mkdir $results_dir

proc load_design {{database ""}} {
    global tech_lef cell_lefs macro_lefs libs_ss libs_ff sram_lib netlist design
    global sdc_func sdc_shift platform_dir dont_use_cells sdc_warnings

    if {$database eq ""} {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
    }
    # cell libraries before the SRAM's, so that times are in ps and loads in fF
    foreach lib [concat $libs_ss $libs_ff [list $sram_lib]] {
        read_liberty $lib
    }
    if {$database eq ""} {
        read_verilog $netlist
        link_design $design
    } else {
        read_db $database
    }

    # warnings are kept, since a constraint that matches nothing is only a warning
    # a speed grade's constraints set the period themselves, so none is left over from an earlier read
    set sdc_warnings [dict create]
    unset -nocomplain ::clk_period_ps
    foreach mode {func shift} sdc [list $sdc_func $sdc_shift] {
        utl::teeStringBegin
        read_sdc -mode $mode $sdc
        dict set sdc_warnings $mode [regexp -all -inline -line {^\[WARNING .*$} [utl::teeStringEnd]]
    }
    define_scene ss_func -mode func -liberty [concat $libs_ss [list $sram_lib]]
    define_scene ff_func -mode func -liberty [concat $libs_ff [list $sram_lib]]
    define_scene ss_shift -mode shift -liberty [concat $libs_ss [list $sram_lib]]
    define_scene ff_shift -mode shift -liberty [concat $libs_ff [list $sram_lib]]
    set_mode func

    # the kit estimates clock wires at 51 ohm/um, and the tree is routed on M5 at 19
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5

    set_dont_use $dont_use_cells
    run_hook setup
}

# commands that only the router has are kept in its own hook file
if {$router_hooks ne ""} {
    source $router_hooks
}

proc run_hook {point} {
    if {[llength [info procs hook_$point]]} {
        hook_$point
    }
    if {$::grade_dir ne "" && [file exists $::grade_dir/$point.tcl]} {
        uplevel #0 [list source $::grade_dir/$point.tcl]
    }
}

# areas in um2 of cells, taps and macros, and of the core once there is one
proc design_areas {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set areas [dict create cells 0.0 taps 0.0 macros 0.0 core 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
            set kind taps
        } else {
            set kind cells
        }
        dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set core [$block getCoreArea]
    dict set areas core [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    return $areas
}

proc save_stage {name} {
    global results_dir
    write_db $results_dir/$name.odb
    write_def $results_dir/$name.def
}
