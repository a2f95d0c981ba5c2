source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow settings_back.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow figures.tcl]
set results_dir $::env(ECO_RESULTS)
set started [clock seconds]

set ::clock_tree_built 1
load_design $::env(REV3_START_DB)
set block [ord::get_db_block]
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] [expr {[$net getWire] ne "NULL"}]
}
set start_cells [llength [$block getInsts]]

# base nets that the patch reads, each checked by its driver
proc base_net {name driver pin} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "rev3: the base has no net $name"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string map {\\ ""} [[$iterm getInst] getName]] ne $driver || [[$iterm getMTerm] getName] ne $pin} {
                error "rev3: $name is driven by [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not $driver/$pin"
            }
            return $net
        }
    }
    error "rev3: $name has no driver"
}

set word_high_zero [base_net _13893_ _43372_ Y]
set word_top_zero [base_net _13894_ _43373_ Y]
set word_bit3_zero [base_net _09917_ {u_csr_axil.write_word[3]$_DFFE_PP_} QN]
set word_bit2_low [base_net _09916_ {u_csr_axil.write_word[2]$_DFFE_PP_} QN]
set word_bit1_low [base_net _09915_ {u_csr_axil.write_word[1]$_DFFE_PP_} QN]
set word_bit0_zero [base_net _09914_ {u_csr_axil.write_word[0]$_DFFE_PP_} QN]
set address_held [base_net _13871_ _43351_ Y]
set data_held_low [base_net _08178_ {u_csr_axil.w_held$_DFF_P_} QN]
set strobe_low [base_net _08180_ {u_csr_axil.write_strobe$_DFFE_PP_} QN]
set data_bit0_low [base_net _08641_ {u_csr_axil.write_data[0]$_DFFE_PP_} QN]
set counts_run [base_net _20164_ _49511_ Y]
set read_terms [base_net _37531_ _64651_ Y]
set read_identity [base_net _37539_ _64659_ Y]

# the counts' run net through its repair buffers and inverters, with each branch's polarity
set branches [list [list $counts_run 0]]
for {set index 0} {$index < [llength $branches]} {incr index} {
    lassign [lindex $branches $index] net inverted
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [string match rebuffer* [$inst getName]] && [regexp {^(BUF|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            lappend branches [list $output [expr {$inverted ^ [string match INV* $master]}]]
        }
    }
}

# registers in a gate's fan-out, through logic
proc fanout_registers {inst} {
    set registers [dict create]
    set seen [dict create]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set next [$load getInst]
                if {![$load isInputSignal] || [dict exists $seen [$next getName]]} {
                    continue
                }
                dict set seen [$next getName] 1
                if {[[$next getMaster] isSequential]} {
                    dict set registers [regsub {\[.*$} [$next getName] ""] 1
                } else {
                    lappend queue $next
                }
            }
        }
    }
    return [dict keys $registers]
}

# pins of the counts' run net that only the stall counts read
set moves {}
set kept 0
foreach branch $branches {
    lassign $branch net inverted
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match rebuffer* [$inst getName]] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set registers [fanout_registers $inst]
        set stalls [lsearch -all -inline -regexp $registers {u_csr_axil\.(frozen|starved)_count}]
        if {[llength $stalls] == 0} {
            incr kept
            continue
        }
        if {[llength $stalls] != [llength $registers]} {
            error "rev3: [$inst getName] feeds the stall counts and other registers: $registers"
        }
        lappend moves [list $iterm $inverted]
    }
}
puts "rev3: [llength $moves] pins of the counts' run net feed only the stall counts, $kept feed other registers"

# free spares, nearest first
proc spare_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_spare {kind nets {island ""}} {
    set block [ord::get_db_block]
    set x 0
    set y 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [spare_location [$iterm getInst]] pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
            incr count
        }
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set best ""
    foreach inst [$block getInsts] {
        if {![regexp "^spare_i${island}\\d*_[string tolower $kind]_\\d+$" [$inst getName]]} {
            continue
        }
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
            continue
        }
        lassign [spare_location $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        error "rev3: no free spare $kind"
    }
    return [lindex $best 1]
}

# a spare's inputs leave their tie for the given nets, and its output drives a new net
set touched [dict create]
set used {}
proc build {kind inputs output_name {island ""}} {
    global touched used
    set block [ord::get_db_block]
    set nets {}
    foreach {pin net} $inputs {
        lappend nets $net
    }
    set inst [take_spare $kind $nets $island]
    # a used spare leaves the held pool
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        dict set touched [[$iterm getNet] getName] "spare input left its tie"
        $iterm disconnect
        $iterm connect $net
        dict set touched [$net getName] "new load [$inst getName]/$pin"
    }
    set output [odb::dbNet_create $block $output_name]
    [$inst findITerm Y] connect $output
    dict set touched $output_name "new net"
    lappend used [$inst getName]
    lassign [spare_location $inst] x y
    puts [format "rev3: %s from %s at (%.1f, %.1f) um" $output_name [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    return $output
}

# STALLS clear decode
# The word and handshake registers stand in the SRAM channel at x 111 um and the strobe, data and
# stall count registers in the one at x 67 um, so the word's terms are decoded in that channel's
# island (16) and cross once, and the rest is built beside the counts (island 15).
set clear_word [build AND4x1 [list A $word_high_zero B $word_top_zero C $word_bit3_zero D $address_held] rev3_clear_word 16]
set clear_low [build NOR3x1 [list A $word_bit2_low B $word_bit1_low C $data_held_low] rev3_clear_low 16]
set clear_word_n [build NAND3x1 [list A $clear_word B $clear_low C $word_bit0_zero] rev3_clear_word_n 16]
set clear_low_n [build OR4x1 [list A $clear_word_n B $strobe_low C $data_bit0_low] rev3_clear_n 15]

# the stall counts run only while neither domain's reset nor the clear is asserted
set stalls_run [build AND2x2 [list A $counts_run B $clear_low_n] rev3_stalls_run 15]
set stalls_reset [build NAND2x1 [list A $counts_run B $clear_low_n] rev3_stalls_reset 15]
foreach move $moves {
    lassign $move iterm inverted
    dict set touched [[$iterm getNet] getName] "lost a pin to the stall counts' run"
    $iterm disconnect
    $iterm connect [expr {$inverted ? $stalls_reset : $stalls_run}]
}

# ID bit 0 on a read of word 0
# The read data gate ANDs the word's terms with the read's acceptance, and the ID term already holds
# the acceptance, so a spare OR joins it to one of the gate's OR inputs. The gate's output net to
# csr_rdata[0], which reaches M6, stays as it is.
set read_gate_input [[$block findInst _64652_] findITerm A2]
if {[$read_gate_input getNet] ne $read_terms} {
    error "rev3: _64652_/A2 does not read [$read_terms getName]"
}
set read_terms_id [build OR2x2 [list A $read_terms B $read_identity] rev3_read_terms 15]
$read_gate_input disconnect
$read_gate_input connect $read_terms_id
dict set touched [$read_terms getName] "lost _64652_/A2"
puts "rev3: [llength $used] spares in use: [join $used {, }]"

# incremental routing of the touched nets on M2 to M5, so that the masks from M6 up hold
set_routing_layers -signal M2-M5 -clock $route_clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
# start nets with wires from M6 up keep them, and the router adds the new branches
set upper [dict create]
set file [open $::env(REV3_UPPER_NETS)]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set upper $name 1
    }
}
close $file
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {[dict exists $upper [string map {\\ ""} $name]]} {
        puts "rev3: $name keeps its wires from M6 up"
    } elseif {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental
detailed_route -output_drc $results_dir/r3_route_drc.rpt \
    -droute_end_iter $route_drc_iterations {*}[router_options detailed_route]
set violations [drc_count $results_dir/r3_route_drc.rpt]

global_connect
check_placement -verbose
drt::check_drc -output_file $results_dir/r3_final_drc.rpt
set violations [drc_count $results_dir/r3_final_drc.rpt]
run_hook final_checks

set file [open $results_dir/routed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set kind [expr {[dict exists $start_nets $name] ? "start" : "new"}]
    puts $file "$name $kind [dict get $touched $name]"
}
close $file
if {[llength [$block getInsts]] != $start_cells} {
    error "rev3: the instance count moved from $start_cells to [llength [$block getInsts]]"
}

save_stage r3_eco
write_verilog $results_dir/r3_eco.v

# the new and changed ends, on the open extraction
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/r3_eco.spef
read_spef $results_dir/r3_eco.spef
read_constraints_again rev3_extracted

# the changed ends: the stall counts, csr_rdata[0] and the used spare flip-flops if any
set pins {}
foreach inst [$block getInsts] {
    if {[regexp {^u_csr_axil\.((frozen|starved)_count\[\d+\]|csr_rdata\[0\])} [string map {\\ ""} [$inst getName]]]} {
        lappend pins "[$inst getName]/D"
    }
}
set misses {}
set report [open $results_dir/r3_ends.txt w]
foreach pin [lsort $pins] {
    foreach {scene side} {ss_func max ff_func min} {
        set ends [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $scene -endpoint_path_count 1 -group_path_count 1]
        if {[llength $ends] == 0} {
            error "rev3: no $side path to $pin in $scene"
        }
        set slack [expr {[[lindex $ends 0] slack] * 1e12}]
        puts $report [format "rev3_end %s %s %s %.1f" $scene $side $pin $slack]
        if {$slack < 0} {
            lappend misses "$pin $scene [format %.1f $slack]"
        }
    }
}
close $report
puts "rev3: $violations routing violations, [dict size $touched] nets routed again, [expr {[clock seconds] - $started}] s"
if {[llength $misses]} {
    error "rev3: [llength $misses] changed ends miss, first [lindex $misses 0]; choose other spares or add a spare buffer"
}
