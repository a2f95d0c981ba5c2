source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the netlist
set areas [design_areas]
set cell_area [dict get $areas cells]
set sram_area [dict get $areas macros]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
puts [format "floorplan: %d cells of %.1f um2, %d SRAMs of %.1f um2" \
    [expr {[llength [$block getInsts]] - [llength $srams]}] $cell_area [llength $srams] $sram_area]

# outline
# release 1.2's die and core, so its rows, tracks and grid above M7 stand where they stood
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign $core_area core_x0 core_y0 core_x1 core_y1
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um at (%.3f %.3f)" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]
puts [format "floorplan: utilization %.1f%% of the core" \
    [expr {100.0 * ($cell_area + $sram_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# memories by query
# The banks are the instances of the taller SRAM and the weight buffers those of the other,
# each kind in the order of its instance names.
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
set masters [lsort -unique [lmap inst $srams {[$inst getMaster] getName}]]
if {[llength $masters] != 2} {
    error "floorplan: the SRAMs are of [llength $masters] kinds ($masters), not two"
}
set masters [lsort -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster $a] getHeight] - [[[ord::get_db] findMaster $b] getHeight]}
}}} $masters]
lassign $masters buffer_master bank_master
set banks {}
set buffers {}
set by_name [dict create]
foreach inst $srams {
    dict set by_name [$inst getName] $inst
}
foreach name [lsort -dictionary [dict keys $by_name]] {
    set inst [dict get $by_name $name]
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend banks $inst
    } else {
        lappend buffers $inst
    }
}
if {[llength $banks] != 4 || [llength $buffers] != 2} {
    error "floorplan: [llength $banks] $bank_master and [llength $buffers] $buffer_master, not two pairs of banks and one of buffers"
}
set bank_cell [[ord::get_db] findMaster $bank_master]
set bank_width [um [$bank_cell getWidth]]
set bank_height [um [$bank_cell getHeight]]
set buffer_cell [[ord::get_db] findMaster $buffer_master]
set buffer_width [um [$buffer_cell getWidth]]
set buffer_height [um [$buffer_cell getHeight]]

proc place_sram {inst x y orient} {
    set x [expr {round($x * $::dbu) / double($::dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-20s %-2s at (%.3f %.3f), centre x %.3f" [$inst getName] $orient $x $y \
        [expr {$x + [um [[$inst getMaster] getWidth]] / 2.0}]]
}

# banks from the top of the core down, the east pair bounded by bank 3's centre and the west
# pair its mirror image about the die's centre, so both keep the same spare width at the edge
set bank_y0 [expr {floor(($core_y1 - $bank_height) / $macro_grid_y) * $macro_grid_y}]
set east_x1 [expr {(round($bank_centre_east_max * $dbu) + [$bank_cell getWidth] / 2) / double($dbu)}]
if {$east_x1 > $core_x1} {
    set east_x1 $core_x1
}
set west_x0 [expr {$die_x0 + $die_x1 - $east_x1}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
lassign $banks bank0 bank1 bank2 bank3
place_sram $bank0 $west_x0 $bank_y0 MY
place_sram $bank1 [expr {$west_x0 + $bank_width + $bank_channel}] $bank_y0 R0
place_sram $bank2 [expr {$east_x1 - $pair_width}] $bank_y0 MY
place_sram $bank3 [expr {$east_x1 - $bank_width}] $bank_y0 R0

# weight buffers at the north centre, under the clock pins
set buffer_pair [expr {2 * $buffer_width + $buffer_channel}]
set buffer_x0 [expr {floor(($core_x0 + $core_x1 - $buffer_pair) / 2.0 * $dbu) / $dbu}]
set buffer_y0 [expr {floor(($core_y1 - $buffer_height) / $macro_grid_y) * $macro_grid_y}]
lassign $buffers buffer0 buffer1
place_sram $buffer0 $buffer_x0 $buffer_y0 MY
place_sram $buffer1 [expr {$buffer_x0 + $buffer_width + $buffer_channel}] $buffer_y0 R0

# spare width at the die edges, beside the banks
set spare_y0 [expr {$core_y0 + floor(($bank_y0 - $sram_halo - $core_y0) / $row_height) * $row_height}]
set west_spare [expr {[um [[$bank0 getBBox] xMin]] - $core_x0}]
set east_spare [expr {$core_x1 - [um [[$bank3 getBBox] xMax]]}]
if {$west_spare >= $site_width} {
    create_blockage -region [list $core_x0 $spare_y0 [um [[$bank0 getBBox] xMin]] $core_y1]
}
if {$east_spare >= $site_width} {
    create_blockage -region [list [um [[$bank3 getBBox] xMax]] $spare_y0 $core_x1 $core_y1]
}
puts [format "floorplan: bank channels %.3f um, buffer channel %.3f um, spare width %.3f um west and %.3f um east" \
    $bank_channel $buffer_channel $west_spare $east_spare]

# The pieces of row left in the spare width would hold only end caps, which then
# stand under the blockage and fail the legality check, so they are removed.
cut_rows -endcap_master $tap_master -halo_width_x $sram_halo -halo_width_y $sram_halo
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
            [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
            odb::dbRow_destroy $row
        }
    }
}

# well taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# Rows under 14 um beside a macro, as in the channels, can be left without a tap
# by tapcell, so every row piece without one gets one at its centre.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [$box xMin]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {$tapped} {
        continue
    }
    set site_width_dbu [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ([$box xMax] - [$box xMin]) / $site_width_dbu / 2 * $site_width_dbu}]
    place_inst -name TAP_ROW_[incr added] -cell $tap_master \
        -location [list [um $x] [um [$box yMin]]] -orientation [$row getOrient] -status FIRM
}
puts "floorplan: $added rows without a tap were given one"

# pins
# Every pin takes the shape, layer and place of its port in release 1.2's final DEF, whose
# checksum make has checked, so the derivative drops into the cluster in its place.
set reference_def [env_or WIDE_REFERENCE_DEF $project_dir/build/final/$design.def]
if {![file readable $reference_def]} {
    error "floorplan: cannot read the reference DEF $reference_def"
}
set channel [open $reference_def]
set text [read $channel]
close $channel
set first [string first "\nPINS " $text]
set last [string first "\nEND PINS" $text]
if {$first < 0 || $last < $first} {
    error "floorplan: $reference_def has no PINS section"
}
set reference_pins [dict create]
foreach {- name layer x0 y0 x1 y1 status x y orient} [regexp -all -inline -- \
        {- (\S+) \+ NET \S+[^;]*?\+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} \
        [string range $text $first $last]] {
    if {$orient ne "N"} {
        error "floorplan: pin $name of the reference is oriented $orient"
    }
    dict set reference_pins $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $status]
}
unset text
set tech [[ord::get_db] getTech]

set copied 0
set missing {}
foreach bterm [$block getBTerms] {
    if {![dict exists $reference_pins [$bterm getName]]} {
        lappend missing [$bterm getName]
        continue
    }
    lassign [dict get $reference_pins [$bterm getName]] layer box_x0 box_y0 box_x1 box_y1 status
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $box_x0 $box_y0 $box_x1 $box_y1
    $pin setPlacementStatus [dict get {FIXED FIRM PLACED PLACED} $status]
    dict unset reference_pins [$bterm getName]
    incr copied
}
if {[llength $missing] || [dict size $reference_pins]} {
    error "floorplan: ports without a pin in the reference: [lrange $missing 0 4]; reference pins of no port here: [lrange [dict keys $reference_pins] 0 4]"
}
puts "floorplan: $copied pins as in [file tail $reference_def]"

report_design_area
save_stage 1_floorplan
