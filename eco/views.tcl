source [file join [file dirname [info script]] allowances.tcl]
source [file join [file dirname [info script]] .. flow views.tcl]
