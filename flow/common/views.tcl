# Timing and abstract views of a level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_ODB)

# Time the ports without their driving cells, which name the slow library
# and would be counted into every arc of the model
set ::clock_tree_built [expr {$::env(VIEW_ODB) ne "3_place.odb"}]
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted wires of a routed level, placement wires before that
set spef [file rootname $::env(RESULTS_DIR)/$::env(VIEW_ODB)].spef
if {$::clock_tree_built && [file exists $spef]} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} elseif {$::clock_tree_built} {
  error "views: no parasitics at $spef"
} else {
  estimate_parasitics -placement
}

# One corner a session, so that each view has its own clock-to-output
set corner [lindex $::env(CORNERS) 0]
set name $::env(DESIGN_NAME)_$::env(VIEW_ROLE)
write_timing_model -corner $corner -library_name $name $::env(VIEW_DIR)/$name.lib
if {$::env(VIEW_ROLE) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
