source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_design $results_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core_area core_x0 core_y0 core_x1 core_y1

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SRAMs and channels by query
# A channel is the gap between two SRAMs side by side that is too narrow for tapcell's
# rows, and its rows run from one SRAM's halo to the other's.
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend srams [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set srams [lsort -real -index 1 $srams]
set channels {}
foreach west $srams {
    foreach east $srams {
        lassign $west - wx0 wy0 wx1 wy1
        lassign $east - ex0 ey0 ex1 ey1
        set gap [expr {$ex0 - $wx1}]
        if {$gap > 2 * $sram_halo && $gap < 2 * $sram_halo + 14.0 && min($wy1, $ey1) > max($wy0, $ey0)} {
            lappend channels [list [lindex $west 0] [lindex $east 0] $wx1 $ex0]
        }
    }
}

# M5 pairs
# A pair is a VDD strap and the VSS strap beside it, given by the VDD strap's centre.
# Over the logic the pairs keep release 1.2's pitch and phase. Each channel row has a
# pair just inside each end, so that no followpin runs more than a few um from a via
# stack, and the SRAMs take pairs on the pitch of their own grid below.
set pair_step [expr {$m5_width + $m5_spacing}]
set pair_width [expr {2 * $m5_width + $m5_spacing}]
set logic_phase [expr {$core_x0 + 0.3}]
set pairs {}
set covered {}
foreach channel $channels {
    lassign $channel west east x0 x1
    set row_x0 [expr {$x0 + $sram_halo}]
    set row_x1 [expr {$x1 - $sram_halo}]
    lappend pairs [expr {$row_x0 + $m5_channel_inset + $m5_width / 2.0}]
    lappend pairs [expr {$row_x1 - $m5_channel_inset - $pair_width + $m5_width / 2.0}]
    lappend covered [list $x0 $x1]
    puts [format "pdn: channel between %s and %s, rows %.3f to %.3f um, pairs at both ends" $west $east $row_x0 $row_x1]
}
foreach sram $srams {
    lassign $sram - x0 - x1
    lappend covered [list [expr {$x0 - $sram_halo}] [expr {$x1 + $sram_halo}]]
}

# logic pairs stand clear of the channels, and cross the SRAMs' columns too, where their
# grids cut them at the halo and the logic below keeps them
set clearance 0.3
set logic_pairs 0
for {set x $logic_phase} {$x + $pair_width < $core_x1} {set x [expr {$x + $m5_logic_pitch}]} {
    set left [expr {$x - $m5_width / 2.0}]
    set right [expr {$left + $pair_width}]
    set clear 1
    foreach channel $channels {
        lassign $channel - - x0 x1
        if {$right + $clearance > $x0 && $left - $clearance < $x1} {
            set clear 0
        }
    }
    if {$clear} {
        lappend pairs $x
        incr logic_pairs
    }
}
set pairs [lsort -real $pairs]
puts [format "pdn: %d M5 pairs, %d of them on the logic's %.1f um pitch" [llength $pairs] $logic_pairs $m5_logic_pitch]

# core grid
# M1 and M2 followpins, M6 and M7 as in release 1.2, and the M8 and M9 mesh as released,
# so that the mesh and the bump sites above it are the cluster's.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach x $pairs {
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_logic_pitch \
        -offset [format %.3f [expr {$x - $core_x0}]] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 10.0 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut pitch breaks the kit's via spacing rules on V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM grids
# Each kind of SRAM takes M5 pairs on its own pitch, centred over it, which meet its M4
# rails and the core's M6 straps.
foreach master [lsort -unique [lmap sram $srams {[[$block findInst [lindex $sram 0]] getMaster] getName}]] {
    set width [um [[[ord::get_db] findMaster $master] getWidth]]
    set count [expr {int(floor(($width - $pair_width) / $m5_sram_pitch)) + 1}]
    set offset [expr {($width - ($count - 1) * $m5_sram_pitch - $pair_width) / 2.0 + $m5_width / 2.0}]
    define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE \
        -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
    add_pdn_stripe -grid $master -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_sram_pitch \
        -offset [format %.3f $offset]
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
    puts [format "pdn: %s takes %d M5 pairs on a %.2f um pitch" $master $count $m5_sram_pitch]
}

pdngen

save_stage 2_pdn
