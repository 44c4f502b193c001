# Goldfield-ACL power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the top grid
# The M9 straps become the supply pins, which the bumps feed. The rows exist only in the spine, the south strip,
# the channels and the edge margins, so the rails and the M5 and M6 straps stay there too.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

# Draw the rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# Draw the lower straps
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35

# Draw the M7 straps
# They run over the slices and cross every M6 supply pin of each slice.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.4

# Draw the M8 and M9 mesh
# Each rail has two straps in every 21.6 um, side by side 5.4 um apart, so that the bumps of the integration
# notes stay on their own rail's strap. With one strap each, the mesh carried 19 mV of the slices' current to the
# bumps, and the top's part of the drop was 3.6% at the south-west slice pins (run top-route-9).
foreach offset {10.8 16.2} {
  add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset $offset
  add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset $offset
}

# Tie the bottom row's ground rail to the rails above it
# The ground straps on M5 stop short of the sequencer pins on the south edge, so the rail at y = 0 had no via
# up for 86 um under the pin span, and the trunk base buffer read 11% of ground bounce there (run top-route-9).
add_pdn_stripe -grid top -layer M3 -width 0.09 -pitch 10.8 -offset 5.4 -nets VSS

# Join the layers
# Vias between M6 and M7 use a cut pitch of 0.078 um, and between M8 and M9 of 0.114 um, because the default
# via arrays break the cut spacing rules of the kit on those layers.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the slices
# Each slice brings its supplies as M6 straps, and the top's M7 straps drop onto them.
define_pdn_grid -name slice -macro -cells {acl_slice} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
