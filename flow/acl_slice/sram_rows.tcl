# SRAM row geometry

# Macros stand in pairs whose pin edges face one shared channel, so the left
# one of a pair has its pins on the right. An odd last macro faces a channel
# of its own on its left. Each slot is rounded up to whole sites.
proc sram_slot_width {} {
  set site 0.054
  set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
  set width [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  expr {ceil($width / $site - 1e-6) * $site}
}

proc sram_channels_before {index count} {
  if {$index == $count - 1 && $count % 2} {
    return [expr {$index / 2 + 1}]
  }
  expr {($index + 1) / 2}
}

proc sram_slot_x {index count} {
  expr {$index * [sram_slot_width] + [sram_channels_before $index $count] * $::env(SRAM_CHANNEL)}
}

proc sram_pins_right {index count} {
  expr {$index % 2 == 0 && $index != $count - 1}
}

proc sram_row_width {count} {
  expr {[sram_slot_x [expr {$count - 1}] $count] + [sram_slot_width]}
}

# Macro place within its slot. The slot is rounded up to whole sites, so
# two backs would stand 0.02 um apart, and the macros' M4 obstructions,
# which count as wide metal, need 0.072 um. The macro that faces a channel
# on its west is moved west so that the backs stand 0.08 um apart.
proc sram_macro_x {index count} {
  set x [sram_slot_x $index $count]
  if {![sram_pins_right $index $count] && $index < $count - 1} {
    set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
    set width [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set x [expr {$x - (0.08 - ([sram_slot_width] - $width))}]
  }
  return $x
}
