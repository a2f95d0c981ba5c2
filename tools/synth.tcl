set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(NUM_THREADS)

# slow corner, every threshold, from the kit's list; the first file sets the units, so the macro comes last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# flops only of the kinds that have a scan twin (DFFHQNx1 to x3 become SDFHx1 to x3)
# DFFHQx4 has no twin, DFFL* take the falling edge, DFFASR* have asynchronous pins and the latches are for lockups
set_dont_use {DFFHQx4_* DFFL* DFFASR* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
# inferred gates are all ICGx1_ASAP7_75t_R, the cell of the clock_gate wrapper
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}

# registers as written, each storing the value of the source, for the netlist checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_R

read_rtl -top $top {*}$::env(RTL_FILES)
set_reset_inputs $::env(RESET_INPUTS)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# margins for what comes after synthesis
# a late derate 5% above sign-off's leaves room for wires and repair, and 18 ps of setup for the scan flops,
# whose input mux costs about that once DFFHQN becomes SDFH after the floorplan
set_timing_derate -late 1.10 -cell_delay
set_clock_uncertainty -setup 45 [all_clocks]

synthesize -effort high -stages $out/hints
write_hints $out/hints
write_netlist $out/$top.v

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# worst setup slack by capturing clock, ideal clocks and estimated wires
set summary [open $out/slack.txt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  report_checks -to $clock > $out/path_$name.txt
  set text [read [set file [open $out/path_$name.txt]]]
  close $file
  if {![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
    set slack none
  }
  puts $summary [format "%-8s %s ps" $name $slack]
}
close $summary

# cell counts by kind and threshold
set kinds [dict create]
set flavours [dict create L 0 R 0 SL 0]
set flops 0
set gates 0
set macros 0
set cells 0
set area 0.0
set file [open $out/cell_usage.txt]
foreach line [split [read $file] \n] {
  if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count cell_area cell] || $cell eq "cells"} {
    continue
  }
  set area [expr {$area + $cell_area}]
  if {[regexp {^(\w+?)x\d+\w*_ASAP7_75t_(SL|L|R)$} $cell -> kind flavour]} {
    dict incr flavours $flavour $count
    incr cells $count
    if {[string match DFF* $kind]} {
      incr flops $count
    } elseif {[string match ICG* $kind]} {
      incr gates $count
    }
  } else {
    set kind $cell
    incr macros $count
  }
  dict incr kinds $kind $count
}
close $file

set summary [open $out/cells.txt w]
puts $summary [format "%-24s %d" "standard cells" $cells]
puts $summary [format "%-24s %d" "flops" $flops]
puts $summary [format "%-24s %d" "clock gates" $gates]
puts $summary [format "%-24s %d" "macros" $macros]
puts $summary [format "%-24s %.1f" "area um2" $area]
foreach flavour {L R SL} {
  set count [dict get $flavours $flavour]
  puts $summary [format "%-24s %d (%.1f%%)" "${flavour}VT cells" $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
puts $summary ""
foreach kind [lsort [dict keys $kinds]] {
  puts $summary [format "%-24s %d" $kind [dict get $kinds $kind]]
}
close $summary
