# Slice power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, vertical M5 straps, horizontal M6 straps as the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(GRID_M5_WIDTH) -spacing $::env(GRID_M5_SPACING) \
  -pitch $::env(GRID_M5_PITCH) -offset $::env(GRID_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(GRID_M6_WIDTH) -spacing $::env(GRID_M6_SPACING) \
  -pitch $::env(GRID_M6_PITCH) -offset $::env(GRID_M6_OFFSET)
# Add a strap pair midway between the two top straps and one at the top edge
# The flop tree's root, its hold buffers and the upper row's SRAM clock leaves stand in the upper channels about
# 10 um from the nearest M6 strap, and reached 1.46% of drop through a single M5 strap (run slice-signoff-1).
foreach offset $::env(GRID_M6_EXTRA_OFFSETS) {
  add_pdn_stripe -grid core -layer M6 -width $::env(GRID_M6_WIDTH) -spacing $::env(GRID_M6_SPACING) \
    -pitch $::env(GRID_M6_PITCH) -offset $offset -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM stripes on M4, joined by the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
