# After global placement
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
