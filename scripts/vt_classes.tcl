# SLVT cells of the routed top by class, with each cell's worst setup slack
#
# Run in the router through flow/goldfield_acl/eco_load.tcl's settings (ECO_ODB, ECO_SPEF_DIR, ECO_CORNERS=SS:slow,
# ECO_KIT_LIBS, ECO_SLICE_VIEWS, ECO_SDC), on sign-off's parasitics. Writes one line a cell to VT_CLASSES_OUT:
# instance, master, 1 if an output is a clock, and the worst setup slack at its outputs in ps (INF if untimed).
# scripts/vt_classes.py sorts the lines into classes.

source [file join [file dirname [info script]] .. flow goldfield_acl eco_load.tcl]
set block [ord::get_db_block]
set out [open $::env(VT_CLASSES_OUT) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set worst INF
  set clocked 0
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    if {[get_property $pin is_clock]} {
      set clocked 1
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && [string is double -strict $slack] && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  puts $out "$name [$master getName] $clocked $worst"
  incr count
}
close $out
puts "vt-classes: $count cells written to $::env(VT_CLASSES_OUT)"
