# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate wires on M5
# Nearly every top net crosses a slice width or more and is routed on M4 to M7, so the kit's estimate,
# which fits the short nets of a block, would time them about 40 percent slow.
set_wire_rc -signal -layer M5
set_wire_rc -clock -layer M5

# Give M8 and M9 their resistance
# The kit's settings stop at M7, and the grid analysis stops without a resistance on the mesh layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
