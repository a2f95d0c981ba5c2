source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow settings_back.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow figures.tcl]
set results_dir $::env(ECO_RESULTS)

set ::clock_tree_built 1
load_design $results_dir/r2_3_clock.odb
set block [ord::get_db_block]

# the scan input that a net reaches, through buffers, inverters and lockup latches
proc chain_next {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB|DLL|DHL)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_next [$output getNet]]
                }
            }
        }
    }
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            lappend found [list port $port]
        }
    }
    return $found
}

# chains as stitched, from each scan input to its output
set chains {}
set chain_of [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {1} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            error "eco scan: chain $chain branches or ends early after [llength $members] flops"
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            break
        }
        lappend members $object
        dict set chain_of [$object getName] [list $chain [expr {[llength $members] - 1}]]
        set net [[$object findITerm QN] getNet]
    }
    lappend chains $members
}
set lengths [lmap members $chains {llength $members}]
puts "eco scan: chains of $lengths flops"
set on_clk [dict create]
foreach members $chains {
    foreach flop $members {
        dict set on_clk [$flop getName] [expr {[lindex [clock_sink_source [$flop findITerm CLK]] 0] eq "clk"}]
    }
}

# new registers, which have no scan input yet
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend flops $inst
    }
}
if {[llength $flops] == 0} {
    error "eco scan: no register without a scan input"
}

# each after the nearest flop of clk whose successor is a flop of clk
# a chain takes at most an eighth of the new flops, so that the chains stay within 1% of each other
set per_chain [expr {([llength $flops] + 7) / 8}]
set start_cells [dict create]
set file [open $results_dir/start_cells.txt]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set start_cells $name 1
    }
}
close $file
set scan_taps 0
set inserted [lrepeat 16 0]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set members [lindex $chains $chain]
        if {[lindex $inserted $chain] >= $per_chain} {
            continue
        }
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            set flop [lindex $members $index]
            set successor [lindex $members [expr {$index + 1}]]
            if {![dict get $on_clk [$flop getName]] || ![dict get $on_clk [$successor getName]]} {
                continue
            }
            lassign [$flop getLocation] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $chain $index]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco scan: no chain has room for [$inst getName]"
    }
    lassign $best chain index
    set members [lindex $chains $chain]
    set successor [lindex $members [expr {$index + 1}]]
    set scan_input [$successor findITerm SI]
    set net [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm QN] getNet]

    # A start flop's output is a start net, which no repair may buffer, so the new
    # flop's scan input hangs on a tap of its own, behind which hold repair can pad.
    set predecessor [lindex $members $index]
    if {[dict exists $start_cells [$predecessor getName]]} {
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_tap_scan_$scan_taps]
        set tapped [odb::dbNet_create $block eco_tap_scan_${scan_taps}_net]
        [$tap findITerm A] connect $net
        [$tap findITerm Y] connect $tapped
        $tap setLocation {*}[$predecessor getLocation]
        $tap setPlacementStatus PLACED
        set net $tapped
        incr scan_taps
    }
    [$inst findITerm SI] connect $net
    lset chains $chain [linsert $members [expr {$index + 1}] $inst]
    dict set on_clk [$inst getName] 1
    lset inserted $chain [expr {[lindex $inserted $chain] + 1}]
    puts "eco scan: [$inst getName] into chain $chain after [[lindex $members $index] getName]"
}

# chain list for the shift test, in the release's format
set old [open $::env(ECO_START_CHAINS)]
set report [open $results_dir/scan_chains.txt w]
foreach line [split [read $old] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s+(yes|no)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> chain length inverted domains first last]} {
        set members [lindex $chains $chain]
        if {[llength $members] != $length + [lindex $inserted $chain]} {
            error "eco scan: chain $chain holds [llength $members] flops, the release's list gives $length"
        }
        if {[lindex $inserted $chain] % 2} {
            set inverted [expr {$inverted eq "yes" ? "no" : "yes"}]
        }
        puts $report [format "%-5s %-6s %-8s %-16s %s %s" $chain [llength $members] $inverted $domains \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
    } elseif {$line ne ""} {
        puts $report $line
    }
}
close $old
close $report
set lengths [lmap members $chains {llength $members}]
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
puts [format "eco scan: chains of %s flops, %.1f%% apart, %s inserted, %d behind a tap" $lengths $spread $inserted $scan_taps]

save_stage r2_4_scan
