# SRAM clock branch

# The SRAM model keeps its 50 ps hold at every corner, while buffer delays
# shrink at FF, so the SRAM clock pins are clocked ahead of the flops by a
# shallow branch from the clock port: a root at the port, one driver for
# each half of a row and one leaf in each pin channel. The lower row's pins
# lie at the far edge, so their halves hang on a trunk buffer in the band.
# Their leaves stand at the channel mouths, or behind a buffer there where
# SRAM_CLOCK_LOWER_MOUTH is set, which was a cell too slow for the lead at FF.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top [expr {[$die yMax] / double($dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Find the detached SRAM clock pins, by row and pin channel, and the band
# between the rows
set groups {}
set band_bottom 0.0
set band_top $top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [$die yMax] / 2} {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
  }
  set term [$inst findITerm clk]
  if {[$term getNet] ne "NULL"} {
    error "sram clock: [$inst getName] is still on a clock net"
  }
  lassign [$term getAvgXY] found x y
  set row [expr {$y > [$die yMax] / 2 ? "upper" : "lower"}]
  set key ""
  dict for {name group} $groups {
    if {[dict get $group row] eq $row && abs([dict get $group x] - $x / double($dbu)) < $::env(SRAM_CHANNEL) + 1} {
      set key $name
    }
  }
  if {$key eq ""} {
    set key "${row}_[dict size $groups]"
    dict set groups $key [dict create row $row x [expr {$x / double($dbu)}] y [expr {$y / double($dbu)}] pins {}]
  }
  dict set groups $key pins [concat [dict get $groups $key pins] [list $term]]
}
if {![dict size $groups]} {
  error "sram clock: no detached SRAM clock pin"
}

# Make a branch buffer and its output net, placed for legalizing
proc branch_buffer {block name master x y from} {
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell sram_clock_${name}_buffer]
  set net [odb::dbNet_create $block sram_clock_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2)}] [expr {round($y * $dbu - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Channel nearest a place, as the x of its group
proc nearest_channel {groups x} {
  set best ""
  dict for {name group} $groups {
    if {$best eq "" || abs([dict get $group x] - $x) < abs($best - $x)} {
      set best [dict get $group x]
    }
  }
  return $best
}

# Centre of the nearest supply strap on M5 over a row, within reach
# A leaf draws its current from the rails through the single-cut via stacks under the M5 straps, and a leaf at a
# channel's end row beside its only stack read the slice's worst drop (run slice-signoff-2), so the leaves stand
# on a strap that has rows under it.
set strap_xs {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < 20 * $dbu} {
      continue
    }
    lappend strap_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
proc on_strap {strap_xs x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best $x
  set distance 8.0
  foreach strap $strap_xs {
    if {abs($strap - $x) >= $distance} {
      continue
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] <= ($strap - 1.0) * $dbu && [$box xMax] >= ($strap + 1.0) * $dbu &&
          [$box yMin] <= $y * $dbu && [$box yMax] >= $y * $dbu} {
        set best $strap
        set distance [expr {abs($strap - $x)}]
        break
      }
    }
  }
  return $best
}

# Root at the clock port, in the channel nearest it
set port_net [[$block findBTerm clk] getNet]
set root [branch_buffer $block root $::env(SRAM_CLOCK_ROOT_CELL) [nearest_channel $groups $middle] [expr {$top - 8}] $port_net]

# Trunk to the band for the lower row
set trunk [branch_buffer $block lower_trunk $::env(SRAM_CLOCK_ROOT_CELL) $middle [expr {($band_top + $band_bottom) / 2}] $root]

# Drivers for each half of a row, then a leaf in each channel
set leaves 0
foreach row {upper lower} {
  foreach side {west east} {
    set members {}
    dict for {name group} $groups {
      if {[dict get $group row] eq $row && ([dict get $group x] < $middle) == ($side eq "west")} {
        lappend members $name
      }
    }
    if {![llength $members]} {
      continue
    }
    set sum 0.0
    foreach name $members {
      set sum [expr {$sum + [dict get $groups $name x]}]
    }
    set x [nearest_channel $groups [expr {$sum / [llength $members]}]]
    if {$row eq "upper"} {
      set driver [branch_buffer $block ${row}_$side $::env(SRAM_CLOCK_CELL) $x [expr {$top - 5}] $root]
    } else {
      set driver [branch_buffer $block ${row}_$side $::env(SRAM_CLOCK_CELL) $x [expr {$band_bottom + 2}] $trunk]
    }
    foreach name $members {
      set group [dict get $groups $name]
      set from $driver
      set step [expr {$row eq "upper" ? -2.5 : 2.5}]
      set leaf_y [expr {[dict get $group y] + $step}]
      if {$row eq "lower" && $::env(SRAM_CLOCK_LOWER_MOUTH)} {
        set from [branch_buffer $block ${name}_mouth $::env(SRAM_CLOCK_CELL) [dict get $group x] [expr {$band_bottom + 1.5}] $driver]
      } elseif {$row eq "lower"} {
        set leaf_y [expr {$band_bottom + 1.5}]
      }
      set leaf [branch_buffer $block $name $::env(SRAM_CLOCK_CELL) [on_strap $strap_xs [dict get $group x] $leaf_y] $leaf_y $from]
      foreach term [dict get $group pins] {
        $term connect $leaf
      }
      incr leaves
    }
  }
}
puts "sram clock: [dict size $groups] pin channels, $leaves leaves"

# Mean flop clock arrival and latest SRAM clock arrival at a corner
proc clock_arrival {pins scene reduce} {
  set values {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      lappend values [expr {($early + $late) / 2}]
    }
  }
  if {![llength $values]} {
    error "sram clock: no clock arrival at $scene"
  }
  if {$reduce eq "mean"} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [tcl::mathfunc::$reduce {*}$values]
}
set flop_pins [get_pins -of_objects [get_cells [all_registers -edge_triggered] -filter "ref_name !~ ICG*"] -filter "name == CLK"]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)"] -filter "name == clk"]

# Delay the upper row's half so that both rows meet at the fast corner.
# Clocked earlier, the upper row's read data missed hold at the read
# registers by up to 60 ps. The count comes from extraction after routing,
# because the placement estimate prices the lower row's long wires at the
# platform's clock wire resistance and asked for one buffer too many.
set fast $::env(SRAM_CLOCK_FAST_CORNER)
set_propagated_clock [all_clocks]
set upper_pins {}
set lower_pins {}
dict for {name group} $groups {
  foreach term [dict get $group pins] {
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    if {[dict get $group row] eq "upper"} {
      lappend upper_pins $pin
    } else {
      lappend lower_pins $pin
    }
  }
}
set upper_inputs [get_pins {sram_clock_upper_west_buffer/A sram_clock_upper_east_buffer/A}]
for {set delays 0} {$delays < $::env(SRAM_CLOCK_UPPER_DELAYS)} {incr delays} {
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_DELAY_CELL) -load_pins $upper_inputs \
    -buffer_name sram_clock_upper_delay_$delays -net_name sram_clock_upper_delay_$delays
}
detailed_placement
estimate_parasitics -placement
puts [format "sram clock: %d delay buffers, the upper row leads the lower by %.1f ps at %s by the estimate" $delays \
  [expr {[clock_arrival $lower_pins $fast min] - [clock_arrival $upper_pins $fast min]}] $fast]

# Delay the flop tree at its root, so that the SRAMs lead the mean flop by
# at least 50 ps at the fast corner after routing. The lower row is about as
# far from the port as the farthest flops, so the lead comes from the flop
# tree's extra levels and from these buffers.
set root_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] 0]
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
  if {![string match sram_clock_* [get_full_name [get_cells -of_objects $pin]]]} {
    set root_pin $pin
  }
}
for {set delays 0} {$delays < $::env(SRAM_CLOCK_FLOP_DELAYS)} {incr delays} {
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_DELAY_CELL) -load_pins [list $root_pin] \
    -buffer_name flop_clock_delay_$delays -net_name flop_clock_delay_$delays
}
detailed_placement
estimate_parasitics -placement
puts [format "sram clock: %d delay buffers, SRAMs lead the mean flop by %.1f ps at %s by the estimate" $delays \
  [expr {[clock_arrival $flop_pins $fast mean] - [clock_arrival $sram_pins $fast max]}] $fast]

# Route the branch at double width and spacing, because its long wires to
# the lower row set most of its delay at FF
if {[info exists ::env(SRAM_CLOCK_NDR)] && $::env(SRAM_CLOCK_NDR)} {
  create_ndr -name sram_clock_wide -width {*2} -spacing {*2}
  foreach net [get_nets sram_clock_*] {
    assign_ndr -ndr sram_clock_wide -net [get_full_name $net]
  }
  puts "sram clock: [llength [get_nets sram_clock_*]] nets at double width and spacing"
}

# Keep the repairs off the branch and the flop delays
set_dont_touch [get_nets {sram_clock_* flop_clock_delay_*}]
set_dont_touch [get_cells {sram_clock_* flop_clock_delay_*}]
estimate_parasitics -placement
foreach scene $::env(CORNERS) {
  puts [format "sram clock: at %s, flops %.1f ps on average, SRAMs %.1f to %.1f ps" $scene \
    [clock_arrival $flop_pins $scene mean] [clock_arrival $sram_pins $scene min] [clock_arrival $sram_pins $scene max]]
}
