source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set_thread_count 2

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(ECO_IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width_um [expr {double([$die dx]) / $dbu}]
set height_um [expr {double([$die dy]) / $dbu}]
set width_px 1600
set scale [expr {$width_px / $width_um}]

set start_cells [dict create]
set file [open $::env(ECO_START_CELLS)]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set start_cells [string map {\\ {}} $name] 1
    }
}
close $file

# the die alone, so that a micron maps to a fixed number of pixels
save_image -area [list 0 0 $width_um $height_um] -width $width_px \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(ECO_IMAGE_PNG)

# a frame around each cell that the ECO added, fill aside, drawn on the picture afterwards
set draw [open $::env(ECO_IMAGE_PNG).draw w]
set marked 0
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [string map {\\ {}} [$inst getName]]] || [string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {int(([$box xMin] - [$die xMin]) * $scale / $dbu) - 2}]
    set x1 [expr {int(([$box xMax] - [$die xMin]) * $scale / $dbu) + 2}]
    set y0 [expr {int(($height_um - double([$box yMax] - [$die yMin]) / $dbu) * $scale) - 2}]
    set y1 [expr {int(($height_um - double([$box yMin] - [$die yMin]) / $dbu) * $scale) + 2}]
    puts $draw "rectangle $x0,$y0 $x1,$y1"
    incr marked
}
close $draw
puts "eco image: $marked new cells marked"

# where the new cells sit against the SRAM row, taps apart
set row_bottom [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
    }
}
set halo_bottom [expr {$row_bottom - round($sram_halo * $dbu)}]
set x0 [$die xMax]
set x1 0
set y0 [$die yMax]
set y1 0
set in_row 0
set taps 0
set taps_in_row 0
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [string map {\\ {}} [$inst getName]]] || [string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[string match eco_tap_* [$inst getName]]} {
        incr taps
        if {[$box yMax] > $halo_bottom} {
            incr taps_in_row
        }
        continue
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
    if {[$box yMax] > $halo_bottom} {
        incr in_row
    }
}
puts [format "eco image: new cells but taps within x %.1f to %.1f um, y %.1f to %.1f um, %d of them above y %.1f um, where the SRAM row's halo starts" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] \
    $in_row [expr {double($halo_bottom) / $dbu}]]
puts "eco image: $taps tap buffers, $taps_in_row of them in the SRAM row's channels beside their start drivers"
