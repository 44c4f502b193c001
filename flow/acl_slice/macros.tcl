# SRAM placement

source [file join [file dirname [info script]] sram_rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the SRAMs by master and name
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  if {![regexp $::env(SRAM_NAME_PATTERN) [$inst getName] -> table chunk]} {
    error "floorplan: SRAM [$inst getName] does not match $::env(SRAM_NAME_PATTERN)"
  }
  dict set srams $table:$chunk $inst
}
set expected [expr {[llength $::env(SRAM_UPPER_ROW)] + [llength $::env(SRAM_LOWER_ROW)]}]
if {[dict size $srams] != $expected} {
  error "floorplan: found [dict size $srams] SRAMs, the rows hold $expected"
}
set height [expr {[[[ord::get_db] findMaster $::env(SRAM_MASTER)] getHeight] / double($dbu)}]

# Upper row flush with the north edge, read data (low end of the pin edge) facing down
set count [llength $::env(SRAM_UPPER_ROW)]
set y [expr {$core_top - $height}]
set index 0
foreach key $::env(SRAM_UPPER_ROW) {
  set orient [expr {[sram_pins_right $index $count] ? "MY" : "R0"}]
  set inst [dict get $srams $key]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + [sram_macro_x $index $count]}] $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f %s" $key [$inst getName] [sram_macro_x $index $count] $y $orient]
  incr index
}

# Lower row flush with the south edge, mirrored about x so that read data faces up
set count [llength $::env(SRAM_LOWER_ROW)]
set index 0
foreach key $::env(SRAM_LOWER_ROW) {
  set orient [expr {[sram_pins_right $index $count] ? "R180" : "MX"}]
  set inst [dict get $srams $key]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + [sram_macro_x $index $count]}] $core_bottom] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f %s" $key [$inst getName] [sram_macro_x $index $count] $core_bottom $orient]
  incr index
}

# Keep the global placer out of the read-data end of each pin channel. Logic
# placed there took the M3 tracks that the read data escapes on, and global
# routing overflowed at the channel mouths. The blockage is soft, so that
# legalizing can still put a cell there.
set reach [expr {round($::env(SRAM_CHANNEL_KEEPOUT) * $dbu)}]
set channels 0
foreach row {SRAM_UPPER_ROW SRAM_LOWER_ROW} {
  set boxes {}
  foreach key $::env($row) {
    lappend boxes [[dict get $srams $key] getBBox]
  }
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set left [lindex $boxes [expr {$index - 1}]]
    set right [lindex $boxes $index]
    if {[$right xMin] - [$left xMax] < $dbu} {
      continue
    }
    if {$row eq "SRAM_UPPER_ROW"} {
      set blockage [odb::dbBlockage_create $block [$left xMax] [$right yMin] [$right xMin] [expr {[$right yMin] + $reach}]]
    } else {
      set blockage [odb::dbBlockage_create $block [$left xMax] [expr {[$right yMax] - $reach}] [$right xMin] [$right yMax]]
    }
    $blockage setSoft
    incr channels
  }
}
puts "floorplan: read-data end of $channels pin channels kept free of placed logic"
