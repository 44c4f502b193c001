# Timing repair after the clock tree

source [file join [file dirname [info script]] dont_use.tcl]

# Add the level's own clock branches, such as the slice's SRAM clocks
if {[info exists ::env(CLOCK_BRANCH_TCL)] && $::env(CLOCK_BRANCH_TCL) ne ""} {
  source $::env(CLOCK_BRANCH_TCL)
  detailed_placement
}

# Order the scan chains by clock leaf
if {[info exists ::env(SCAN_GROUPS)] && $::env(SCAN_GROUPS) ne ""} {
  source [file join [file dirname [info script]] scan.tcl]
  scan_reorder $::env(SCAN_GROUPS) $::env(SCAN_BAND)
}

# Read the constraints again, so that the port delays count from the mean
# clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "repair: before, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Measure the cell area, so that the hold buffers can be counted
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# Repair setup, then hold. Shift paths are among them, because the flow
# leaves the shift enable free.
repair_timing_helper -setup
set before_hold [cell_area]
repair_timing_helper -hold
set after_hold [cell_area]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts [format "repair: after, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
puts [format "repair: hold repair added %.1f um2, %.2f%% of %.1f um2 of cells" \
  [expr {$after_hold - $before_hold}] [expr {100 * ($after_hold - $before_hold) / $after_hold}] $after_hold]
