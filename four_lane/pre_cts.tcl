source [file join [file dirname [info script]] .. low_power pre_cts.tcl]
source [file join [file dirname [info script]] gate_clusters.tcl]
