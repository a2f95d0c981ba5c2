source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow settings_back.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow figures.tcl]
set started [clock seconds]
set results_dir $::env(ECO_RESULTS)

set ::clock_tree_built 1
load_design $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [llength [$block getInsts]]
set start_nets [llength [$block getNets]]
set ::start_names [dict create]
set file [open $results_dir/start_cells.txt w]
set places [open $results_dir/start_places.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    puts $file $name
    dict set ::start_names $name 1
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        puts $places [list $name {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
}
close $file
close $places
set file [open $results_dir/start_nets.txt w]
foreach net [$block getNets] {
    puts $file [$net getName]
}
close $file

# the start is release 1.2's final layout: its DEF, written again here, must match the released checksum
write_def $results_dir/start.def

# patch commands
set ::eco_added {}
set ::eco_nets {}
set ::eco_loose {}
set ::eco_units [dict create]
set ::eco_taps [dict create]
set ::eco_unit top

# New loads on a start net hang on a buffer of their own, so that the start
# paths see one small pin more and the repair can size the tap, which it may
# not do to a start cell.
proc eco_tap {net} {
    set name [$net getName]
    if {[dict exists $::eco_taps $name]} {
        return [dict get $::eco_taps $name]
    }
    set block [ord::get_db_block]
    set index [dict size $::eco_taps]
    set inst [eco_make eco_tap_$index BUFx2_ASAP7_75t_R $::eco_unit]
    set tapped [odb::dbNet_create $block eco_tap_${index}_net]
    lappend ::eco_nets eco_tap_${index}_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $tapped
    dict set ::eco_taps $name $tapped
    return $tapped
}

proc eco_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind target pin
    switch -- $kind {
        net {
            set net [$block findNet $target]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $target]
                lappend ::eco_nets $target
            }
            return $net
        }
        pin {
            set inst_name $target
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "eco patch: no instance $inst_name in the start database"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco patch: $inst_name/$pin drives no net"
            }
            if {[dict exists $::start_names [$inst getName]]} {
                return [eco_tap $net]
            }
            return $net
        }
        port {
            set port [$block findBTerm $target]
            if {$port eq "NULL"} {
                error "eco patch: no port $target"
            }
            set net [$port getNet]
            # past the port's input buffer, where the release's own loads are
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1} {
                set inst [[lindex $loads 0] getInst]
                if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
                    set net [[$inst findITerm Y] getNet]
                }
            }
            return [eco_tap $net]
        }
    }
    error "eco patch: unknown reference $reference"
}

proc eco_make {name master unit} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco patch: no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} {
        error "eco patch: $name exists in the start database"
    }
    lappend ::eco_added $name
    dict incr ::eco_units "$unit added"
    return $inst
}

proc eco_cell {name master unit connections} {
    set ::eco_unit $unit
    set inst [eco_make $name $master $unit]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [eco_net $reference]
    }
}

# a new register is a scan flop, whose clock, scan enable and scan input later steps connect
proc eco_register {name master unit connections} {
    set ::eco_unit $unit
    set inst [eco_make [string map {[ \\[ ] \\]} $name] $master $unit]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [eco_net $reference]
    }
}

proc eco_reconnect {name pin reference} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco patch: no register $name in the start database"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $reference]
    if {$old ne "NULL"} {
        lappend ::eco_loose [list [$old getName] [lindex [split $name .] 0]]
    }
}

source $::env(ECO_PATCH_TCL)

# dead gates
# a gate whose outputs drive nothing goes, and its inputs are looked at in turn
set removed {}
set removed_nets {}
set work $::eco_loose
while {[llength $work] > 0} {
    set work [lassign $work item]
    lassign $item net_name unit
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                lappend work [list [$input getName] $unit]
                lappend ::eco_loose [list [$input getName] $unit]
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName] $unit]
        dict incr ::eco_units "$unit removed"
        odb::dbInst_destroy $inst
    }
    lappend removed_nets $net_name
    odb::dbNet_destroy $net
}

# the sweep's removals against the list derived from the synthesized netlists
set allowed [dict create]
set file [open $::env(ECO_REMOVALS)]
foreach line [split [read $file] \n] {
    if {[llength $line] == 3 && ![string match #* $line]} {
        dict set allowed [lindex $line 0] [lindex $line 1]
    }
}
close $file
set unlisted 0
foreach item $removed {
    set name [string map {\\ {}} [lindex $item 0]]
    if {[dict exists $allowed $name]} {
        dict unset allowed $name
    } else {
        puts "eco patch: $name removed, but not in $::env(ECO_REMOVALS)"
        incr unlisted
    }
}
foreach name [dict keys $allowed] {
    puts "eco patch: $name listed in $::env(ECO_REMOVALS), but not removed"
}
if {$unlisted > 0 || [dict size $allowed] > 0} {
    error "eco patch: the removals differ from $::env(ECO_REMOVALS)"
}
puts "eco patch: [llength $removed] cells removed, as $::env(ECO_REMOVALS) lists"

global_connect

# nets that lost a pin and live on, for the router
set file [open $results_dir/loose_nets.txt w]
foreach item $::eco_loose {
    set net [$block findNet [lindex $item 0]]
    if {$net ne "NULL"} {
        puts $file [$net getName]
    }
}
close $file

# patch summary
set summary [open $results_dir/patch_cells.txt w]
foreach name $::eco_added {
    set inst [$block findInst $name]
    puts $summary "added [$inst getName] [[$inst getMaster] getName]"
}
foreach item $removed {
    puts $summary "removed [join $item { }]"
}
close $summary
set nets_file [open $results_dir/patch_nets.txt w]
foreach name $::eco_nets {
    puts $nets_file "added $name"
}
foreach name $removed_nets {
    puts $nets_file "removed $name"
}
close $nets_file

puts "eco patch: [dict size $::eco_taps] start nets tapped by a buffer of their own"
puts "eco patch: [llength $::eco_added] cells and [llength $::eco_nets] nets added, [llength $removed] cells and [llength $removed_nets] nets removed"
foreach key [lsort [dict keys $::eco_units]] {
    puts "eco patch: $key [dict get $::eco_units $key]"
}
puts "eco patch: [llength [$block getInsts]] cells against $start_cells at the start, [llength [$block getNets]] nets against $start_nets"

save_stage r2_1_patch
