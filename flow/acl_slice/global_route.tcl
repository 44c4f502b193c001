# Global routing capacity

# Derate M4 to M6 by a fifth, and M5 by less, in place of the platform's
# quarter. These layers hold no cell pins, and M5 is the only vertical layer
# over the SRAMs, so the detailed router fills more of their tracks than of
# M2 and M3.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep the clock's upper nets on M5 and M6
if {[info exists ::env(CLOCK_LAYERS)] && $::env(CLOCK_LAYERS) ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
}
