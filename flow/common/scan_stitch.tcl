# Scan chains after global placement

source [file join [file dirname [info script]] scan.tcl]
scan_stitch $::env(SCAN_GROUPS) $::env(SCAN_BAND) $::env(SCAN_EXCLUDE)

# Build the scan enable tree where the level asks for one
if {[info exists ::env(SCAN_EN_LEAF)]} {
  source [file join [file dirname [info script]] scan_enable_tree.tcl]
}
