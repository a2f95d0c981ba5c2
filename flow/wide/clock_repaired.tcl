source [file join [file dirname [file normalize [info script]]] .. 1250 clock_repaired.tcl]
