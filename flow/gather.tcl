# Channel fences and spare cells after global placement

source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] spares.tcl]
global_connect
