# Scan flops after the floorplan

source [file join [file dirname [info script]] scan.tcl]
scan_swap $::env(SCAN_EXCLUDE)
