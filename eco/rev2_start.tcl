# start cells and their places, as the patch step wrote them from release 1.2's layout
proc read_start_places {path} {
    set places [dict create]
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 5} {
            lassign $line name x y orient status
            dict set places $name [list $x $y $orient $status]
        }
    }
    close $file
    if {[dict size $places] == 0} {
        error "eco: no start places in $path"
    }
    return $places
}

# Every start cell is fixed before a repair or a legalization runs, since do-not-touch
# alone stops sizing but lets both move the cell.
proc fix_start_cells {block places} {
    set fixed 0
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
    return $fixed
}

proc release_start_cells {block places} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name]} {
            $inst setPlacementStatus [lindex [dict get $places $name] 3]
        }
    }
}

# a start cell off its place fails the step, and is never put back
proc check_start_places {block places step} {
    set moved {}
    set missing 0
    set seen [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name]} {
            continue
        }
        dict set seen $name 1
        lassign [dict get $places $name] x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            lappend moved $name
            puts "$step: start cell $name moved from ($x $y $orient) to ([join [$inst getLocation]] [$inst getOrient])"
        }
    }
    set missing [expr {[dict size $places] - [dict size $seen]}]
    puts "$step: [llength $moved] start cells moved, [dict size $seen] in place"
    if {[llength $moved] > 0} {
        error "$step: [llength $moved] start cells moved"
    }
    return $missing
}

# The SRAM row, its channels and halos, and a band under the row hold the SRAMs'
# capture registers and their hold buffers, so the ECO's cells are kept out by
# blockages while they are legalized. The release's hold buffers crowd the first
# 2 um under the halo, so the band is that wide. With channels 0 the channels stay
# open, for the tap buffers, which sit by their start drivers: one there far from
# its driver slowed the start paths through that net (csr_awready +45 ps at SS).
set eco_sram_band 2.0

# lower edge, in database units, of the SRAM row with its halo and the band under it
proc sram_row_keepout {block band} {
    set bottom [[$block getCoreArea] yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    return [expr {$bottom - round($::sram_halo * $dbu) - round($band * $dbu)}]
}

proc block_sram_row {block band channels} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo [expr {round($::sram_halo * $dbu)}]
    set bottom [$core yMax]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
            set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
        }
    }
    set y0 [sram_row_keepout $block $band]
    set blockages {}
    if {$channels} {
        lappend blockages [odb::dbBlockage_create $block [$core xMin] $y0 [$core xMax] [$core yMax]]
    } else {
        lappend blockages [odb::dbBlockage_create $block [$core xMin] $y0 [$core xMax] [expr {$bottom - $halo}]]
        foreach box $macros {
            lappend blockages [odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $halo)}] \
                [expr {[$box yMin] - $halo}] [expr {min([$core xMax], [$box xMax] + $halo)}] [$core yMax]]
        }
    }
    puts [format "eco: new cells kept out of y %.3f to %.3f um, the SRAM row with its halo and a %.1f um band, channels %s" \
        [expr {double($y0) / $dbu}] [expr {double([$core yMax]) / $dbu}] $band [expr {$channels ? "closed" : "open"}]]
    return $blockages
}

proc unblock_sram_row {block blockages} {
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
}

# new cells other than taps that lie in the SRAM row's channels
proc cells_in_channels {block places} {
    set bottom [[$block getCoreArea] yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
        }
    }
    set names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] || [string match eco_tap_* $name] || [string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        if {[[$inst getBBox] yMax] > $bottom} {
            lappend names $name
        }
    }
    return $names
}

# The channels hold release 1.2's SRAM capture registers and their hold buffers. The repairs
# legalize with the channels open only so that the taps keep their places beside their start
# drivers. Every other new cell belongs below the band, so the bound is 0.
set eco_channel_cells_max 0

proc check_channel_cells {block places step} {
    set names [cells_in_channels $block $places]
    foreach name $names {
        puts "$step: $name stands in an SRAM channel"
    }
    puts "$step: [llength $names] new cells other than taps in the SRAM channels, at most $::eco_channel_cells_max"
    if {[llength $names] > $::eco_channel_cells_max} {
        error "$step: [llength $names] new cells other than taps in the SRAM channels, above $::eco_channel_cells_max"
    }
}
