source [file join [file dirname [file normalize [info script]]] view_figures.tcl]

set phase [required DERATE_PHASE]
set signoff_dir [required DERATE_SIGNOFF]
set output_dir [file normalize [required DERATE_OUTPUT]]
set design [required DERATE_DESIGN]
if {$phase ni {flat model}} {
    error "derate_figures: phase $phase is neither flat nor model"
}
set_thread_count 2
file mkdir $output_dir

read_signoff_session $signoff_dir SS
suppress_message STA 1212
foreach lib $signoff(libs) {
    read_liberty $lib
}

# the integration notes' figures at an ideal input, the worst over both data edges
set input_port {act_data[0]}
set output_port csr_irq
proc figure {figures port check pick} {
    set values {}
    dict for {key value} $figures {
        lassign $key driver name key_check
        if {$driver eq "0ps" && $name eq $port && $key_check eq $check} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        error "derate_figures: no $check figure of $port"
    }
    return [tcl::mathfunc::$pick {*}$values]
}

proc report_figures {tag} {
    global input_port output_port clock_ports data_inputs failures
    set figures [port_figures 0ps $clock_ports $data_inputs]
    if {[llength $failures]} {
        error "derate_figures: [join $failures {; }]"
    }
    set line [format "%s setup %.1f ps, hold %.1f ps, %s" $input_port \
        [figure $figures $input_port setup max] [figure $figures $input_port hold max] $output_port]
    append line [format " late %.1f ps, early %.1f ps" \
        [figure $figures $output_port clock_out_late max] [figure $figures $output_port clock_out_early min]]
    puts "derate_figures: $::phase, $tag: $line"
}

# sign-off's layout flat, with the block's derates as its SDC sets them, then without
if {$phase eq "flat"} {
    read_db $signoff(odb)
    read_parasitics $signoff(spef)
    read_signoff_constraints $output_dir/flat.sdc
    read_parasitics $signoff(spef)
    set clock_ports [clock_ports]
    set data_inputs [port_constraints $clock_ports]
    report_figures "the block's derates"
    unset_timing_derate
    report_figures "no derates"
    exit 0
}

# the SS model in a wrapper, without derates, with the cluster's cell derates, and with a check derate
set liberty_file [required DERATE_LIBERTY]
foreach lef [required DERATE_LEFS] {
    read_lef $lef
}
read_liberty $liberty_file
set netlist_file [file join [file dirname $signoff(odb)] [file rootname [file tail $signoff(odb)]].v]
set wrapper [write_wrapper [netlist_ports $netlist_file $design] $design $output_dir/wrapper.v]
read_verilog $output_dir/wrapper.v
link_design $wrapper
read_signoff_constraints $output_dir/model.sdc
set clock_ports [clock_ports]
set data_inputs [port_constraints $clock_ports]
unset_timing_derate
report_figures "no derates"
set_timing_derate -cell_delay -late 1.05
set_timing_derate -cell_delay -early 0.95
report_figures "cell derates 1.05 and 0.95"
unset_timing_derate
set_timing_derate -cell_check -late 1.05
set_timing_derate -cell_check -early 1.05
report_figures "check derate 1.05"
