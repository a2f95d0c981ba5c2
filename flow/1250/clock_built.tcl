# SRAM pin buffers at their row's supply via stack
# Each SRAM's pin buffer lands at the SRAM's clock pin, in the top row of a channel, where the row's
# rails end at the SRAM's halo. There it draws its current through the dead end of the rail, which
# set the grade's worst VSS drop in release 1.4 (run R20). The buffer moves along its row to the
# VSS strap over that row, and legalizing keeps it at the nearest free site.
set vss_straps {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5" || [$wire getDY] < [$wire getDX]} {
            continue
        }
        lappend vss_straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
}
set vss_straps [lsort -integer -unique $vss_straps]
if {![llength $vss_straps]} {
    error "cts: no VSS strap on M5"
}

set taken {}
set moved_buffers {}
dict for {name root_name} $sram_roots {
    set buffer [[[[$block findInst $name] findITerm $sram_clock_pin] getNet] getFirstOutput]
    set inst [$buffer getInst]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]

    # the row segment at the buffer's height nearest to it, since it is not yet legalized
    set row_found ""
    set row_object ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$middle < [$row_box yMin] || $middle >= [$row_box yMax]} {
            continue
        }
        set gap [expr {max(0, [$row_box xMin] - $centre, $centre - [$row_box xMax])}]
        if {$row_found eq "" || $gap < $row_gap} {
            set row_found $row_box
            set row_object $row
            set row_gap $gap
        }
    }
    if {$row_found eq ""} {
        error "cts: no row at the height of $name's pin buffer"
    }
    set best ""
    foreach strap $vss_straps {
        if {$strap - $width / 2 < [$row_found xMin] || $strap + $width / 2 > [$row_found xMax]} {
            continue
        }
        if {$best eq "" || abs($strap - $centre) < abs($best - $centre)} {
            set best $strap
        }
    }
    if {$best eq ""} {
        error "cts: no VSS strap over the row of $name's pin buffer"
    }
    # a second buffer at the same strap goes beside the first
    set x [expr {$best - $width / 2}]
    set key [list [$row_found yMin] $best]
    if {[dict exists $taken $key]} {
        set x [expr {[dict get $taken $key] > $best - $width / 2 ? $best - $width - $width / 2 : $best + $width / 2}]
        set x [expr {max([$row_found xMin], min($x, [$row_found xMax] - $width))}]
    }
    set site [[$row_object getSite] getWidth]
    set x [expr {[$row_found xMin] + round(double($x - [$row_found xMin]) / $site) * $site}]
    dict set taken $key $x
    set moved [expr {($x - [$box xMin]) / double($dbu)}]
    $inst setOrient [$row_object getOrient]
    $inst setLocation $x [$row_found yMin]
    lappend moved_buffers $inst $best
    puts [format "cts: %s's pin buffer moved %.2f um to the VSS strap at x %.3f um" $name $moved [expr {$best / double($dbu)}]]
}
detailed_placement
check_placement
estimate_parasitics -placement

# Two buffers share a strap side by side, so each stays within one and a half widths of it, the
# span that the grade's blockages over the rails' dead ends leave clear.
set reach_limit 0
set farthest 0
foreach {inst strap} $moved_buffers {
    set box [$inst getBBox]
    set reach_limit [expr {max($reach_limit, 1.5 * [$box dx])}]
    set farthest [expr {max($farthest, abs(([$box xMin] + [$box xMax]) / 2 - $strap))}]
    puts [format "cts: %s stands %.2f um from its strap after legalizing" [$inst getName] \
        [expr {abs(([$box xMin] + [$box xMax]) / 2 - $strap) / double($dbu)}]]
}
puts [format "cts: SRAM pin buffers at most %.3f um from their straps, bound %.3f" \
    [expr {$farthest / double($dbu)}] [expr {$reach_limit / double($dbu)}]]
if {$farthest > $reach_limit} {
    error [format "cts: an SRAM pin buffer stands %.3f um from its strap, over the bound of %.3f um" \
        [expr {$farthest / double($dbu)}] [expr {$reach_limit / double($dbu)}]]
}
