source [file join [file dirname [info script]] .. compact place_hook.tcl]
