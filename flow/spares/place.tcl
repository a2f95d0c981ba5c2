source [file join [file dirname [file normalize [info script]]] .. spare_islands.tcl]
