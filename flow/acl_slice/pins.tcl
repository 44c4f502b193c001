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

# Span of each SRAM's column, by table:chunk in either row
set columns {}
foreach row {SRAM_UPPER_ROW SRAM_LOWER_ROW} {
  set count [llength $::env($row)]
  set index 0
  foreach key $::env($row) {
    set left [sram_slot_x $index $count]
    dict set columns $key [list $left [expr {$left + [sram_slot_width]}]]
    incr index
  }
}

# Key and pattern bits stand over the column of their chunk's SRAM, so that
# they drop straight down on M5. The update engine's chunk logic sits
# between the chunk's SRAMs, so its value and mask bits go with the rule column.
proc add_chunks {groups block port table} {
  set bits [port_bits $block $port]
  for {set bit 0} {$bit < [llength $bits]} {incr bit} {
    dict lappend groups $table:[expr {$bit / 8}] [lindex $bits $bit]
  }
  return $groups
}
set groups {}
foreach {port table} {cmp_src_prefix src cmp_dst_prefix dst rule_key rule upd_value rule upd_mask rule} {
  set groups [add_chunks $groups $block $port $table]
}

# Control, results and scan at the middle of the edge, results nearest the clock
set middle [expr {$die_width / 2}]
set control {}
foreach name {cmp_valid cmp_bubble cmp_epoch rule_valid rule_bubble rule_epoch rst
              upd_valid upd_select upd_epoch upd_op upd_table upd_slot upd_attr scan_en scan_in} {
  lappend control {*}[port_bits $block $name]
}
set results {}
foreach name {rule_hit rule_priority rule_slot cmp_src_hit cmp_src_class cmp_dst_hit cmp_dst_class
              upd_done upd_refused scan_out} {
  lappend results {*}[port_bits $block $name]
}

# Wanted place of every pin: chunk groups spread over their column, the
# results around the middle and the control bits on both sides of them
set wanted {}
dict for {key names} $groups {
  if {![dict exists $columns $key]} {
    error "pins: no SRAM column for $key"
  }
  lassign [dict get $columns $key] left right
  set count [llength $names]
  set step [expr {($right - $left) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lappend wanted [list [expr {$left + ($index + 0.5) * $step}] [lindex $names $index]]
  }
}
set spacing 0.288
set middle_names [concat [lrange $control 0 [expr {[llength $control] / 2 - 1}]] $results \
  [lrange $control [expr {[llength $control] / 2}] end]]
set start [expr {$middle - 0.5 * [llength $middle_names] * $spacing}]
for {set index 0} {$index < [llength $middle_names]} {incr index} {
  lappend wanted [list [expr {$start + $index * $spacing}] [lindex $middle_names $index]]
}

# Clock at the middle of the edge, where the tree's tap will be
set clock_track [lindex $tracks 0]
foreach x $tracks {
  if {abs($x - $middle) < abs($clock_track - $middle)} {
    set clock_track $x
  }
}
place_pin -pin_name clk -layer M5 -location [list [expr {$die_x + $clock_track}] $die_top] -force_to_die_boundary
set free {}
foreach x $tracks {
  if {abs($x - $clock_track) >= 1.0} {
    lappend free $x
  }
}

# Give each pin, from west to east, the nearest free track past the last one
# taken, keeping two tracks between pins
set wanted [lsort -real -index 0 $wanted]
set next 0
set last [llength $free]
set remaining [llength $wanted]
foreach entry $wanted {
  lassign $entry x name
  set index $next
  while {$index + 1 < $last && [lindex $free [expr {$index + 1}]] <= $x} {
    incr index
  }
  if {$index + 1 < $last && abs([lindex $free [expr {$index + 1}]] - $x) < abs([lindex $free $index] - $x)} {
    incr index
  }
  # Leave room for the pins still to come
  set index [expr {min($index, $last - 3 * $remaining)}]
  if {$index < $next} {
    error "pins: no free track for $name"
  }
  place_pin -pin_name $name -layer M5 -location [list [expr {$die_x + [lindex $free $index]}] $die_top] -force_to_die_boundary
  set next [expr {$index + 3}]
  incr remaining -1
}

# Every port must be placed
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: port [$port getName] is not placed"
  }
}
puts "pins: [llength [$block getBTerms]] ports on the north edge"
