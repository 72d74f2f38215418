# Channel fences after global placement

source [file join [file dirname [info script]] fences.tcl]
global_connect
