# Scan chains after global placement

source [file join [file dirname [info script]] scan.tcl]
scan_stitch $::env(SCAN_GROUPS) $::env(SCAN_BAND) $::env(SCAN_EXCLUDE)
