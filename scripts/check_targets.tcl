# Floorplan and scan targets of a layout

# Read the DEF of CHECK_DEF. CHECK_STAGE is floorplan, where the outline is
# judged, or placed, where the chains are; the rest comes from the flow's settings.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set stage $::env(CHECK_STAGE)
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "target: $name: ok ($detail)"
  } else {
    incr failed
    puts "target: $name: FAIL ($detail)"
  }
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

proc area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Utilization of the floorplan: cells, taps and SRAMs over the core
if {$stage eq "floorplan"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set used [expr {$used + [area [$inst getMaster]]}]
  }
  set utilization [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]
  result utilization [expr {abs($utilization - $::env(TARGET_UTILIZATION)) <= 0.5}] \
    [format "%.2f%% against %s%%" $utilization $::env(TARGET_UTILIZATION)]
}

# Routing layers in the settings, the ports and the supply wires
set layer_ok [expr {$::env(MAX_ROUTING_LAYER) eq "M6"}]
set high {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 6} {
        lappend high [$port getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 6} {
        lappend high [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 6} {
        lappend high [$net getName]
        break
      }
    }
  }
}
result routing_layers [expr {$layer_ok && [llength $high] == 0}] \
  "top layer $::env(MAX_ROUTING_LAYER), [llength [lsort -unique $high]] nets or ports above M6"

# Ports on the north edge, on M5, the clock at the middle
set misplaced {}
set clock_offset 0.0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] != [$die yMax] || [[$box getTechLayer] getName] ne "M5"} {
        lappend misplaced [$port getName]
      }
      if {[$port getName] eq "clk"} {
        set clock_offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
      }
    }
  }
}
result pin_side [expr {[llength $misplaced] == 0 && $clock_offset < 2.0}] \
  [format "%d ports off the north edge, clock %.2f um from the middle" [llength $misplaced] $clock_offset]

# SRAMs: two rows flush with the core, in the configured order, pins of a
# pair facing one channel, read data toward the band between the rows
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams $inst
  }
}
set expected [concat $::env(SRAM_UPPER_ROW) $::env(SRAM_LOWER_ROW)]
result sram_count [expr {[llength $srams] == [llength $expected]}] "[llength $srams] of [llength $expected]"

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach row {upper lower} {
  set members {}
  foreach inst $srams {
    set box [$inst getBBox]
    if {($row eq "upper") == ([$box yMin] > $middle)} {
      regexp $::env(SRAM_NAME_PATTERN) [$inst getName] -> table chunk
      lappend members [list [$box xMin] $table:$chunk $inst]
    }
  }
  set members [lsort -integer -index 0 $members]
  set order [lmap member $members {lindex $member 1}]
  set configured [expr {$row eq "upper" ? $::env(SRAM_UPPER_ROW) : $::env(SRAM_LOWER_ROW)}]
  result ${row}_row_order [expr {$order eq $configured}] $order

  # Flush with the core edge and level across the row
  set heights [lsort -unique [lmap member $members {[[lindex $member 2] getBBox] yMin}]]
  set edge [expr {$row eq "upper" ? [[[lindex $members 0 2] getBBox] yMax] : [[[lindex $members 0 2] getBBox] yMin]}]
  set core_edge [expr {$row eq "upper" ? [$core yMax] : [$core yMin]}]
  result ${row}_row_level [expr {[llength $heights] == 1 && abs([um [expr {$edge - $core_edge}]]) < 0.1}] \
    [format "%d heights, %.3f um from the core edge" [llength $heights] [um [expr {$edge - $core_edge}]]]

  # Orientation and read data toward the band
  set wrong {}
  set sides {}
  foreach member $members {
    set inst [lindex $member 2]
    set box [$inst getBBox]
    set allowed [expr {$row eq "upper" ? {R0 MY} : {MX R180}}]
    set data [[$inst findITerm "rd_out\[0\]"] getBBox]
    set data_y [expr {([$data yMin] + [$data yMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set toward_band [expr {$row eq "upper" ? $data_y < $centre_y : $data_y > $centre_y}]
    if {[$inst getOrient] ni $allowed || !$toward_band} {
      lappend wrong "[lindex $member 1] [$inst getOrient]"
    }
    set pins_east [expr {[$data xMin] > ([$box xMin] + [$box xMax]) / 2}]
    lappend sides [list $pins_east [$box xMin] [$box xMax]]
  }
  result ${row}_row_orientation [expr {[llength $wrong] == 0}] "[llength $wrong] turned wrong [lrange $wrong 0 3]"

  # Pin edges in pairs across a channel, backs together
  set faults {}
  set count [llength $sides]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $sides $index] east left right
    set last [expr {$index == $count - 1}]
    set want_east [expr {$index % 2 == 0 && !$last}]
    if {$east != $want_east} {
      lappend faults "macro $index pins on the wrong edge"
    }
    if {$index > 0} {
      set previous_east [lindex $sides [expr {$index - 1}] 0]
      set gap [um [expr {$left - [lindex $sides [expr {$index - 1}] 2]}]]
      if {!$east && $gap + 0.06 < $::env(SRAM_CHANNEL)} {
        lappend faults [format "pins of macro %d face a gap of %.2f um" $index $gap]
      }
      if {$east && !$previous_east && $gap > 0.1} {
        lappend faults [format "backs of macros %d and %d stand %.2f um apart" [expr {$index - 1}] $index $gap]
      }
    }
  }
  result ${row}_row_pairs [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 2]"
}

# Keep-outs: no cell inside an SRAM's halo, and taps within reach in every row
set halo_x [expr {$::env(MACRO_ROWS_HALO_X) * $dbu}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) * $dbu}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      break
    }
  }
}
result sram_halo [expr {$intruders == 0}] "$intruders cells inside the halos"

set reach [expr {30 * $dbu}]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs [lsort -integer [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]]
  set covered [$box xMin]
  set ok [expr {[llength $xs] > 0}]
  foreach x $xs {
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      if {$x - $covered > $reach} {
        set ok 0
      }
      set covered [expr {$x + $reach}]
    }
  }
  if {!$ok || $covered < [$box xMax]} {
    incr bare
  }
}
result taps [expr {$bare == 0}] "$bare of [llength [$block getRows]] rows with a stretch beyond 30 um of a tap"

# Scan: every flop a scan flop, every one on exactly one chain, chains from
# scan_in to scan_out of their own index
if {$stage eq "placed"} {
  set plain 0
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      incr plain
    } elseif {[string match SDF* $master]} {
      dict set flops [$inst getName] 0
    }
  }
  result scan_flops [expr {$plain == 0}] "$plain flops without scan, [dict size $flops] scan flops"

  # Scan inputs and ports that a net reaches through buffers and inverters
  proc next_hops {net} {
    set hops {}
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend hops [list port [$port getName]]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend hops [list flop $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend hops {*}[next_hops [$output getNet]]
          }
        }
      }
    }
    return $hops
  }

  set chains {}
  foreach group $::env(SCAN_GROUPS) {
    lappend chains {*}[split [lindex [split $group :] 1] ,]
  }
  set lengths {}
  set broken {}
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {1} {
      set hops [next_hops $net]
      if {[llength $hops] != 1} {
        lappend broken "chain $chain forks or stops after $length flops"
        break
      }
      lassign [lindex $hops 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      set name [$object getName]
      if {![dict exists $flops $name] || [dict get $flops $name]} {
        lappend broken "chain $chain meets $name twice or outside the scan flops"
        break
      }
      dict set flops $name 1
      incr length
      set net [[$object findITerm QN] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
      lappend broken "chain $chain ends at $end"
    }
    lappend lengths $length
  }
  set left 0
  dict for {name seen} $flops {
    if {!$seen} {
      incr left
    }
  }
  result scan_chains [expr {[llength $broken] == 0 && $left == 0}] \
    "lengths $lengths, $left scan flops on no chain [lrange $broken 0 1]"
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result scan_balance [expr {$spread <= 1}] "[llength $chains] chains, longest and shortest differ by $spread"

  # Shift enable on every scan flop, through buffers and pairs of inverters
  set enable [[$block findBTerm scan_en] getNet]
  set enable_faults 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    set inverted 0
    set depth 0
    while {$net ne "NULL" && $net ne $enable && $depth < 64} {
      set driver [$net getFirstOutput]
      set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
      if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
        set net "NULL"
        break
      }
      if {[string match *INV* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[[$driver getInst] findITerm A] getNet]
      incr depth
    }
    if {$net ne $enable || $inverted} {
      incr enable_faults
    }
  }
  result scan_enable [expr {$enable_faults == 0}] "$enable_faults scan flops not on scan_en through buffers"
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
