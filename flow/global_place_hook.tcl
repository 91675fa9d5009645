# after global placement: spares first, so that the spare flop joins a chain
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
