# design and files
set design gemm_slice
set project_dir [file dirname [file dirname [file normalize [info script]]]]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set netlist [env_or FLOW_NETLIST $project_dir/build/synth/$design.v]
set sdc_func [env_or FLOW_SDC_FUNC $project_dir/constraints/func.sdc]
set sdc_shift [env_or FLOW_SDC_SHIFT $project_dir/constraints/shift.sdc]
set results_dir [env_or FLOW_RESULTS $project_dir/build/fp]
set scan_swap_script [env_or SCAN_SWAP_TCL ""]
set scan_stitch_script [env_or SCAN_STITCH_TCL ""]
set router_hooks [env_or PNR_HOOKS ""]
# at most four threads, as the machine is shared
set thread_count [env_or NUM_THREADS 4]

# kit
# make passes the kit's files, from its one list
proc kit_files {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "settings: $name is not set, so the kit's files are unknown"
    }
    return $::env($name)
}
set platform_dir [kit_files KIT_PLATFORM]
set tech_lef [kit_files KIT_TECH_LEF]
set cell_lefs [kit_files KIT_CELL_LEFS]
set sram_master fakeram_256x64
set macro_lefs [kit_files KIT_SRAM_LEF]
set vt_flavours {R L SL}
proc kit_libraries {corner} {
    return [kit_files KIT_LIBS_$corner]
}
set libs_ss [kit_libraries SS]
set libs_ff [kit_libraries FF]
# the SRAM has a typical view only, so both corners share it
set sram_lib [kit_files KIT_SRAM_LIB]

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set target_utilization 0.53
set utilization_tolerance 0.02
set die_aspect 2.0
set core_margin 1.08
# outline frozen at RTL freeze, in um: 53% of the core at the floorplan for the
# 37,561 synthesized cells (6,039 um2) and the ten SRAMs (7,022 um2)
set die_area {0 0 225.720 112.860}
set core_area {1.080 1.080 224.640 111.780}

# memories, west to east, as mirrored pairs
set sram_order {
    u_act_bank0 u_act_bank1 u_act_bank2 u_act_bank3
    u_wgt_buf0 u_wgt_buf1
    u_act_bank4 u_act_bank5 u_act_bank6 u_act_bank7
}
set sram_channel 10.0
set sram_channel_min 9.0
set sram_halo 2.0
set macro_grid_y 0.048


# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# pins
set pin_layer M5
set pin_corner_keepout 2.0
set south_streams {rt_ act_ res_ wgt_}
set north_west_ports {csr_*}
set north_centre_ports {ctl_rst_n ctl_clk clk rst_n}
set north_test_ports {scan_mode scan_en}
set north_chain_ports {scan_in* scan_out*}
set north_centre_pitch 1.0
set north_pitch 0.5
set result_lanes 8
set array_column_pattern {u_mac_array[./]column\\?\[([0-9]+)\\?\]}

# power grid
set pdn_pin_layer M9
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# scan
set scan_chain_count 16
set scan_balance 0.05
set scan_lockup_latches {DLL* DHL*}

# placement
set place_density uniform
set array_band_gap 24.0
set array_band_density 0.65

# a speed grade's own settings, read over these from the folder that FLOW_GRADE names;
# the folder may also hold a script for a step of a stage, which run_hook sources there
set grade_dir [env_or FLOW_GRADE ""]
if {$grade_dir ne "" && [file exists $grade_dir/settings.tcl]} {
    source $grade_dir/settings.tcl
}
