source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] settings_back.tcl]
source [file join [file dirname [file normalize [info script]]] figures.tcl]
set started [clock seconds]

set ::clock_tree_built 1
load_design $results_dir/5_route.odb
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# fill
# the kit's rules want every row full, and the taps stay where the floorplan put them
filler_placement $filler_cells
global_connect
check_placement -verbose

# router's checks
drt::check_drc -output_file $results_dir/6_final_drc.rpt
set violations [drc_count $results_dir/6_final_drc.rpt]
set antennas [check_antennas]
run_hook final_checks

# The extraction below drops the router's patches, so the database and the DEF
# are written first.
save_stage 6_final
write_verilog $results_dir/6_final.v

# extracted timing
# the kit has one set of extraction rules, so both corners read one SPEF
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef
read_constraints_again final

set timing_report $results_dir/6_final_timing.rpt
file delete $timing_report
foreach mode {func shift} {
    set_mode $mode
    foreach scene [list ss_$mode ff_$mode] {
        report_checks -path_delay max -scenes $scene -group_path_count 5 -format end >> $timing_report
        report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $timing_report
    }
    report_check_types -violators -max_slew -max_capacitance -max_fanout >> $timing_report
}
set_mode func
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3

stage_figures final $started [dict create router_violations $violations antenna_violations $antennas]
