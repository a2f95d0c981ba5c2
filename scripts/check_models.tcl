source [file join [file dirname [file normalize [info script]]] view_figures.tcl]

set phase [required MODEL_CHECK_PHASE]
set corner [string toupper [required MODEL_CHECK_CORNER]]
set signoff_dir [required MODEL_CHECK_SIGNOFF]
set figures_file [file normalize [required MODEL_CHECK_FIGURES]]
set design [required MODEL_CHECK_DESIGN]
set port_driver [required MODEL_CHECK_DRIVER]
if {$phase ni {flat model}} {
    error "check_models: phase $phase is neither flat nor model"
}
if {$corner ni {SS FF}} {
    error "check_models: corner $corner is neither SS nor FF"
}
set_thread_count 2

# a model may be more optimistic than flat timing by 2 ps or 2% of the flat figure
set tolerance_ps 2.0
set tolerance_share 0.02

read_signoff_session $signoff_dir $corner

suppress_message STA 1212
foreach lib $signoff(libs) {
    read_liberty $lib
}

# flat timing of sign-off's layout
# The parasitics are read again after the SDC, as sign-off does, because the
# timer keeps each net's reduced model once the SDC has asked for an arrival.
if {$phase eq "flat"} {
    read_db $signoff(odb)
    read_parasitics $signoff(spef)
    read_signoff_constraints [file rootname $figures_file]_flat.sdc
    read_parasitics $signoff(spef)
    set clock_ports [clock_ports]
    set data_inputs [port_constraints $clock_ports]
    set flat [all_figures $clock_ports $data_inputs $port_driver]
    set out [open $figures_file.new w]
    puts $out [list corner $corner layout $signoff(odb) written [file mtime $signoff(odb)] figures $flat failures $failures]
    close $out
    file rename -force $figures_file.new $figures_file
    puts "check_models: $corner flat figures: [dict size $flat], other faults: [llength $failures]"
    exit 0
}

# the model in a wrapper
set liberty_file [required MODEL_CHECK_LIBERTY]
set report_file [required MODEL_CHECK_REPORT]
set lef_files [required MODEL_CHECK_LEFS]
foreach file [list $liberty_file $figures_file {*}$lef_files] {
    if {![file readable $file]} {
        error "check_models: cannot read $file"
    }
}
set channel [open $figures_file]
set saved [read $channel]
close $channel
if {[catch {dict get $saved corner} saved_corner] || $saved_corner ne $corner
        || [dict get $saved layout] ne $signoff(odb) || [dict get $saved written] != [file mtime $signoff(odb)]} {
    error "check_models: $figures_file holds no flat figures of $signoff(odb) at $corner"
}
set flat [dict get $saved figures]
foreach failure [dict get $saved failures] {
    fail "flat: $failure"
}

set netlist_file [file join [file dirname $signoff(odb)] [file rootname [file tail $signoff(odb)]].v]
set wrapper [write_wrapper [netlist_ports $netlist_file $design] $design [file rootname $figures_file]_wrapper.v]
# the technology and the abstract, since the wrapper is linked into a database
foreach lef $lef_files {
    read_lef $lef
}
read_liberty $liberty_file
read_verilog [file rootname $figures_file]_wrapper.v
link_design $wrapper
read_signoff_constraints [file rootname $figures_file]_model.sdc
set clock_ports [clock_ports]
set data_inputs [port_constraints $clock_ports]
set modelled [all_figures $clock_ports $data_inputs $port_driver]

# compare
# Optimism is the model's figure on the side where it hurts: a smaller setup
# or hold requirement, an earlier late arrival or a later early arrival.
set misses {}
set lines {}
set classes {setup hold late_output early_output}
foreach class $classes {
    set count($class) 0
}
lappend lines [format "%-18s %-28s %-16s %-8s %-5s %-5s %10s %10s %9s" driver port check clock edge data model flat optimism]
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $modelled]]] {
    lassign $key driver name check clock_port edge rf
    set label [format "%s %s %s/%s %s, driver %s" $name $check $clock_port $edge $rf $driver]
    if {![dict exists $modelled $key]} {
        lappend misses [format "%s: flat %.1f ps, the model has no arc" $label [dict get $flat $key]]
        continue
    }
    if {![dict exists $flat $key]} {
        lappend misses "$label: the model has this arc, flat timing has no path"
        continue
    }
    set value [dict get $flat $key]
    set model_value [dict get $modelled $key]
    set class [figure_class $check]
    set optimism [expr {$class eq "early_output" ? $model_value - $value : $value - $model_value}]
    incr count($class)
    foreach {kind worse} [list optimism $optimism pessimism [expr {-$optimism}]] {
        if {![info exists largest($class,$kind)] || $worse > [lindex $largest($class,$kind) 0]} {
            set largest($class,$kind) [list $worse $label]
        }
    }
    set allowed [expr {max($tolerance_ps, $tolerance_share * abs($value))}]
    lappend lines [format "%-18s %-28s %-16s %-8s %-5s %-5s %10.1f %10.1f %+9.1f" $driver $name $check $clock_port $edge $rf $model_value $value $optimism]
    if {$optimism > $allowed} {
        lappend misses [format "%s: model %.1f ps, flat %.1f ps, optimistic by %.1f (allowed %.1f)" $label $model_value $value $optimism $allowed]
    }
}

set summary {}
foreach class $classes {
    if {!$count($class)} {
        fail "no $class figure was compared"
        continue
    }
    lappend summary [format "check_models: %s %-12s %4d figures, largest optimism %+.1f ps (%s), largest pessimism %+.1f ps (%s)" \
        $corner $class $count($class) {*}$largest($class,optimism) {*}$largest($class,pessimism)]
}
foreach miss $misses {
    lappend summary "check_models: $corner miss $miss"
}
foreach failure $failures {
    lappend summary "check_models: $corner fail $failure"
}
set compared [tcl::mathop::+ {*}[lmap class $classes {set count($class)}]]
if {[llength $misses] || [llength $failures]} {
    lappend summary "check_models: $corner FAIL, [llength $misses] figures optimistic or unmatched, [llength $failures] other faults ([file tail $liberty_file] against sign-off's timing)"
} else {
    lappend summary "check_models: $corner pass, $compared figures, none optimistic by more than 2 ps or 2% ([file tail $liberty_file] against sign-off's timing)"
}
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join [concat $lines $summary] \n]
close $out
foreach line $summary {
    puts $line
}
exit [expr {[llength $misses] || [llength $failures]}]
