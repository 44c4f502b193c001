# Stage report after the clock tree

# STAGE names the stage (cts, grt, route), STAGE_ODB and STAGE_SDC its
# results. The tree's stage is timed on placement wires, global routing on
# its routes, and a routed stage on extracted wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

set_propagated_clock [all_clocks]
set stage $::env(STAGE)
if {$stage eq "cts"} {
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  # Pass the extraction to the timer through SPEF. Without it the timer sees
  # no wires, reads the routed clock about 100 ps early at SS and shows hold
  # misses on the port paths that are not there.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(RESULTS_DIR)/$::env(STAGE_ODB)].spef
  write_spef $spef
  read_spef $spef
}

# Read the constraints again, once the wires are known, so that the port
# delays count from the mean clock arrival of this stage's tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set report $::env(REPORTS_DIR)/${stage}_summary.txt
set out [open $report w]
puts $out "clock_tree_built 1"

# Setup and hold at each corner
foreach corner $::env(CORNERS) {
  puts $out [format "setup_wns_%s %.1f" $corner [worst_slack -max -corner $corner]]
  puts $out [format "hold_wns_%s %.1f" $corner [worst_slack -min -corner $corner]]
}
puts $out [format "setup_tns %.1f" [total_negative_slack -max]]
puts $out [format "hold_tns %.1f" [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(REPORTS_DIR)/${stage}_hold.rpt

# Clock arrival at the flops and the SRAMs, from the tap, at each corner
proc clock_arrivals {pins corner} {
  set values {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      lappend values [expr {($early + $late) / 2}]
    }
  }
  return $values
}
set flops [get_pins -of_objects [get_cells [all_registers -edge_triggered] -filter "ref_name !~ ICG*"] -filter "name == CLK"]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $::env(REPORT_MACRO_MASTERS) [[$inst getMaster] getName]]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[sta::is_clock $pin]} {
        lappend macros $pin
      }
    }
  }
}
foreach corner $::env(CORNERS) {
  set arrivals [clock_arrivals $flops $corner]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [format "flop_clock_mean_%s %.1f" $corner $mean]
  puts $out [format "flop_clock_insertion_%s %.1f" $corner [tcl::mathfunc::max {*}$arrivals]]
  puts $out [format "flop_clock_spread_%s %.1f" $corner \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  if {[llength $macros]} {
    set arrivals [clock_arrivals $macros $corner]
    puts $out [format "sram_clock_lead_%s %.1f" $corner [expr {$mean - [tcl::mathfunc::max {*}$arrivals]}]]
    puts $out [format "sram_clock_lead_most_%s %.1f" $corner [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]]
  }
}
with_output_to_variable skew {report_clock_skew -digits 1}
if {[regexp {(-?[\d.]+)\s+skew} $skew -> value]} {
  puts $out "clock_skew $value"
}

# Unconstrained endpoints, legal placement and connected supplies
check_setup -verbose > $::env(REPORTS_DIR)/${stage}_check_setup.rpt
set check [open $::env(REPORTS_DIR)/${stage}_check_setup.rpt]
puts $out "check_setup_lines [llength [regexp -all -inline -line {^Warning: There (?:is|are) \d+.*$} [read $check]]]"
close $check
puts $out "illegal_placement [catch {check_placement -verbose} message]"
foreach net {VDD VSS} {
  puts $out "unconnected_$net [catch {check_power_grid -net $net} message]"
}

# Cells, area and hold buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
set area 0.0
set cells 0
set slvt 0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] ni {CORE_SPACER}} {
    set used [expr {$used + $size}]
  }
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]] &&
      ![string match DECAP* [$master getName]]} {
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $size}]
    }
  }
}
puts $out "cells $cells"
puts $out [format "cell_area_um2 %.1f" $area]
puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $out "hold_buffers $hold_cells"
puts $out [format "hold_buffer_area_pct %.2f" [expr {100 * $hold_area / $area}]]
puts $out [format "utilization_pct %.2f" [expr {100 * $used / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]]

# Routing faults of a routed stage
if {$stage ne "cts" && $stage ne "grt"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts $out "unrouted_nets $unrouted"
  set violations 0
  if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
    set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts $out "router_violations $violations"
}
close $out
puts "report: [string trim [read [open $report]]]"

# Level's own stage report
if {[info exists ::env(STAGE_REPORT_TCL)] && $::env(STAGE_REPORT_TCL) ne ""} {
  source $::env(STAGE_REPORT_TCL)
}
