# Placement report and placed DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_summary.txt
set out [open $report w]

# Setup and hold at each corner
foreach corner $::env(CORNERS) {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts $out [format "setup_wns_%s %.1f" $corner $setup]
  puts $out [format "hold_wns_%s %.1f" $corner $hold]
}
puts $out [format "setup_tns %.1f" [total_negative_slack -max]]
puts $out [format "hold_tns %.1f" [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(REPORTS_DIR)/3_place_hold.rpt

# Unconstrained endpoints and other timing set-up faults
check_setup -verbose > $::env(REPORTS_DIR)/3_place_check_setup.rpt
set check [open $::env(REPORTS_DIR)/3_place_check_setup.rpt]
set faults [llength [regexp -all -inline -line {^Warning: There (?:is|are) \d+.*$} [read $check]]]
close $check
puts $out "check_setup_lines $faults"

# Legal placement and connected supplies
set illegal [catch {check_placement -verbose} message]
puts $out "illegal_placement $illegal"
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net} message]
  puts $out "unconnected_$net $broken"
}

# Cells and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set used [expr {$used + $area}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
puts $out "cells $cells"
puts $out [format "utilization_pct %.2f" [expr {100 * $used / $core_area}]]
close $out

write_def $::env(PLACED_DEF)
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(PLACED_NETLIST)
puts "report: [string trim [read [open $report]]]"
