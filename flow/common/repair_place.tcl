# Setup repair after detailed placement

source [file join [file dirname [info script]] dont_use.tcl]

# Repair setup on placement wires, so that the placed database shows the
# timing that the netlist can reach before the clock tree. Long nets are cut
# first, because the timing repair left a write-data net to three SRAMs as a
# single 74 fF wire. The margin is kept for the longer wires of global routing.
estimate_parasitics -placement
repair_design -max_wire_length $::env(PLACE_MAX_WIRE)
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
