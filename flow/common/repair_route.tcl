# Timing repair on the routed layout

# Read the constraints again on extracted wires, so that the port delays
# count from the mean clock arrival of the routed tree. The extraction
# reaches the timer only through SPEF.
set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(PLATFORM_DIR)/rcx_patterns.rules"}]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold on extracted wires. The estimates before routing
# read the clock wires as far slower than extraction does, so the last
# repair has to be made here.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
