# Slice ports on the north edge

source [file join [file dirname [info script]] sram_rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {[$die xMin] / double($dbu)}]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Free M5 tracks, clear of the M5 power straps
set track_pitch 0.048
set track_offset 0.012
set clear [expr {2 * $::env(GRID_M5_WIDTH) + $::env(GRID_M5_SPACING) + 0.1}]
set tracks {}
for {set x $track_offset} {$x < $die_width - 0.1} {set x [expr {$x + $track_pitch}]} {
  set from_strap [expr {fmod($x - $::env(GRID_M5_OFFSET) + $::env(GRID_M5_PITCH) + 0.1, $::env(GRID_M5_PITCH))}]
  if {$from_strap > $clear && $x > 0.5} {
    lappend tracks $x
  }
}

# Bits of a port, lowest first; a scalar port stands alone
proc port_bits {block name} {
  set bits {}
  foreach port [$block getBTerms] {
    if {[$port getName] eq $name} {
      return [list $name]
    }
    if {[regexp {^(\w+)\[(\d+)\]$} [$port getName] -> base bit] && $base eq $name} {
      lappend bits [list $bit [$port getName]]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

# Compression pass over the source and destination columns, chunk by chunk
set count [llength $::env(SRAM_UPPER_ROW)]
set split [expr {[sram_slot_x 7 $count] + [sram_slot_width]}]
set west [concat [port_bits $block cmp_valid] [port_bits $block cmp_bubble] [port_bits $block cmp_epoch]]
set source [port_bits $block cmp_src_prefix]
set destination [port_bits $block cmp_dst_prefix]
for {set bit 0} {$bit < [llength $source]} {incr bit 8} {
  lappend west {*}[lrange $source $bit [expr {$bit + 7}]] {*}[lrange $destination $bit [expr {$bit + 7}]]
}
foreach name {cmp_src_hit cmp_dst_hit cmp_src_class cmp_dst_class rst scan_en scan_in scan_out} {
  lappend west {*}[port_bits $block $name]
}

# Update bus and rule pass over the rule columns
set east {}
foreach name {upd_valid upd_select upd_epoch upd_done upd_refused upd_op upd_table upd_slot upd_attr
              upd_value upd_mask rule_valid rule_bubble rule_epoch rule_key rule_hit rule_priority rule_slot} {
  lappend east {*}[port_bits $block $name]
}

# Spread each group evenly over the free tracks of its span
proc place_group {names tracks from to top} {
  set span {}
  foreach x $tracks {
    if {$x >= $from && $x <= $to} {
      lappend span $x
    }
  }
  set free [llength $span]
  set count [llength $names]
  if {$free < $count} {
    error "pins: $count ports for $free tracks between $from and $to"
  }
  for {set index 0} {$index < $count} {incr index} {
    set x [lindex $span [expr {int(($index + 0.5) * $free / $count)}]]
    place_pin -pin_name [lindex $names $index] -layer M5 -location [list $x $top] -force_to_die_boundary
  }
}

# Clock at the middle of the edge, where the tree's tap will be
set middle [expr {$die_width / 2}]
set clock_track [lindex $tracks 0]
foreach x $tracks {
  if {abs($x - $middle) < abs($clock_track - $middle)} {
    set clock_track $x
  }
}
place_pin -pin_name clk -layer M5 -location [list [expr {$die_x + $clock_track}] $die_top] -force_to_die_boundary
set others {}
foreach x $tracks {
  if {abs($x - $clock_track) >= 1.0} {
    lappend others [expr {$die_x + $x}]
  }
}
set tracks $others

# Both groups
place_group $west $tracks $die_x [expr {$die_x + $split}] $die_top
place_group $east $tracks [expr {$die_x + $split}] [expr {$die_x + $die_width}] $die_top

# Every port must be placed
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: port [$port getName] is not placed"
  }
}
puts "pins: [llength [$block getBTerms]] ports on the north edge"
