# Scan insertion by database edits

# Map a flop to its scan twin, or to nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return "SDFHx${drive}_ASAP7_75t_$vt"
  }
  return ""
}

proc scan_is_flop {master_name} {
  regexp {^(DFF|SDF|DHL|DLL)} $master_name
}

proc scan_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The net that a chain starts from: past the port's own buffer where there is one
proc scan_input_net {block name} {
  set net [scan_port_net $block $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          if {[$term getNet] eq "NULL"} {
            $term connect [odb::dbNet_create $block "${name}_buffered"]
          }
          return [$term getNet]
        }
      }
    }
  }
  return $net
}

# Swap every flop outside the excluded instances for its scan twin. The twin has
# two pins more, so the cell is made anew under the same name and wiring.
proc scan_swap {exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $block scan_en]
  set swapped 0
  set missing {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![scan_is_flop $master] || [string match SDF* $master] || [scan_excluded $name $exclude]} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
      lappend missing "$name ($master)"
      continue
    }
    set nets {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        dict set nets [[$term getMTerm] getName] [$term getNet]
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    $inst rename "${name}__unscanned"
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  if {[llength $missing]} {
    error "scan: [llength $missing] flops have no scan twin, such as [lindex $missing 0]"
  }
}

# The clock port behind a flop, through buffers and clock gates
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Stitch the scan flops into chains by location. Each group names a clock
# port and the chains that its flops fill, as clk:0,1,2,3, so that no chain
# mixes clock domains. A group's flops are cut into strips of equal count
# from west to east, one a chain, and each strip is walked in bands of the
# given height, alternating direction, so that links stay short.
proc scan_stitch {groups band exclude} {
  set block [ord::get_db_block]
  set band_dbu [expr {round($band * [$block getDbUnitsPerMicron])}]
  set members {}
  foreach group $groups {
    lassign [split $group :] clock chains
    dict set members $clock {}
  }

  # Sort the scan flops into their clock's group
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [scan_excluded [$inst getName] $exclude]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed"
    }
    set clock [scan_clock_root $inst]
    if {![dict exists $members $clock]} {
      error "scan: [$inst getName] is clocked from '$clock', which no chain group names"
    }
    set box [$inst getBBox]
    dict lappend members $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  foreach group $groups {
    lassign [split $group :] clock chains
    set chains [split $chains ,]
    set flops [lsort -integer -index 1 [dict get $members $clock]]
    set total [llength $flops]
    set count [llength $chains]
    if {$total < $count} {
      error "scan: $total scan flops on $clock for $count chains"
    }

    # Cut strips of equal count, then walk each in bands
    for {set strip 0} {$strip < $count} {incr strip} {
      set chain [lindex $chains $strip]
      set first [expr {$strip * $total / $count}]
      set last [expr {($strip + 1) * $total / $count - 1}]
      set ordered {}
      foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set row [expr {$y / $band_dbu}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend ordered [list $inst $row $key]
      }
      # Tcl sorts are stable, so sorting by band last keeps the order within a band
      set ordered [lsort -integer -index 2 $ordered]
      set ordered [lsort -integer -index 1 $ordered]

      # Link scan_in, each QN to the next SI, and the last QN to scan_out
      set previous [scan_input_net $block "scan_in\[$chain\]"]
      foreach entry $ordered {
        set inst [lindex $entry 0]
        set data_in [$inst findITerm SI]
        if {[$data_in getNet] ne "NULL"} {
          $data_in disconnect
        }
        $data_in connect $previous
        set data_out [$inst findITerm QN]
        set previous [$data_out getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
          $data_out connect $previous
        }
      }
      scan_connect_output $block "scan_out\[$chain\]" $previous
      puts "scan: chain $chain on $clock has [llength $ordered] flops"
    }
  }
}

# Drive an output port from the last flop. Where the port has a buffer of
# its own, the buffer is moved onto that flop and keeps driving the port;
# the tie cell that held the port at zero goes.
proc scan_connect_output {block name net} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: port $name is missing"
  }
  set old [$port getNet]
  set buffer ""
  if {$old ne "NULL"} {
    foreach term [$old getITerms] {
      if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
        set buffer [$term getInst]
      }
    }
  }
  if {$buffer ne ""} {
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} {
        set input $term
      }
    }
    set tie [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    if {$old ne "NULL"} {
      $port disconnect
    }
    scan_remove_tie $old
    scan_buffer_output $block $port $net
    return
  }
  scan_remove_tie $tie
}

# Give an output port a buffer of its own at the pin, for detailed placement to legalize
proc scan_buffer_output {block port net} {
  set name [string map {[ _ ] _} [$port getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "${name}_buffer"]
  if {[$block findNet [$port getName]] ne "NULL"} {
    error "scan: net [$port getName] is still in use"
  }
  set output [odb::dbNet_create $block [$port getName]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $port connect $output
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [$pin xMin] [expr {min([$pin yMin], [$core yMax] - $height)}]
  $buffer setPlacementStatus PLACED
}

# Remove a net and its tie cell once nothing else uses them
proc scan_remove_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set terms [$net getITerms]
  if {[llength $terms] == 1} {
    set inst [[lindex $terms 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# The next flop of a chain after a net, through the buffers and inverter
# pairs that repair put on the link; returns the flop, or the name of the
# scan output port that the net reaches, and the cells passed. A link that
# inverts is not followed, so that the chain keeps its parity.
proc scan_next_flop {net} {
  set passed {}
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set further {}
    foreach entry $front {
      lassign $entry current inverted
      if {!$inverted} {
        foreach port [$current getBTerms] {
          if {[string match scan_out* [$port getName]]} {
            return [list [$port getName] $passed]
          }
        }
      }
      foreach term [$current getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {!$inverted && [[$term getMTerm] getName] eq "SI" && [string match SDF* $master]} {
          return [list $inst $passed]
        }
        if {[$term isInputSignal] && ([string match BUF* $master] || [string match INV* $master])} {
          lappend passed $inst
          lappend further [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
    set front $further
  }
  return [list "" $passed]
}

# Whether a flop's clock passes a clock gate on its way from the port
proc scan_gated_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      return 1
    }
    set input [$gate findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Remove link buffers that drive nothing any more
proc scan_sweep {cells} {
  set buffers $cells
  set removed 0
  set again 1
  while {$again} {
    set again 0
    set kept {}
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      } else {
        lappend kept $inst
      }
    }
    set buffers $kept
  }
  return $removed
}

# Order each chain again once the clock tree stands, so that neighbours in a
# chain share a leaf of the tree. A link between two leaves sees their skew,
# and such links took most of the hold buffers. The chains keep their
# flops, ends and clock domain; only the order within a chain changes. Link
# buffers that the new order leaves without a load are removed.
proc scan_reorder {groups band} {
  set block [ord::get_db_block]
  set band_dbu [expr {round($band * [$block getDbUnitsPerMicron])}]
  set reordered 0
  foreach group $groups {
    lassign [split $group :] clock chains
    foreach chain [split $chains ,] {

      # Walk the chain from its input
      set net [scan_input_net $block "scan_in\[$chain\]"]
      set flops {}
      set buffers {}
      set complete 0
      while {1} {
        lassign [scan_next_flop $net] next passed
        lappend buffers {*}$passed
        if {$next eq "scan_out\[$chain\]"} {
          set complete 1
          break
        }
        if {$next eq "" || [string match scan_out* $next] || $next in $flops} {
          break
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
      }
      if {!$complete || [llength $flops] < 2} {
        puts "scan: chain $chain left in its order"
        continue
      }

      # Group the flops by clock leaf, and walk the groups and each group in bands
      set leaves {}
      foreach inst $flops {
        set box [$inst getBBox]
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] \
          [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      set keyed {}
      dict for {leaf members} $leaves {
        set x 0
        set y 0
        set ordered {}
        foreach member $members {
          lassign $member inst member_x member_y
          incr x $member_x
          incr y $member_y
          set member_row [expr {$member_y / $band_dbu}]
          lappend ordered [list $inst $member_row [expr {$member_row % 2 ? -$member_x : $member_x}]]
        }
        set row [expr {$y / [llength $members] / $band_dbu}]
        set x [expr {$x / [llength $members]}]
        set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
        lappend keyed [list $ordered $row [expr {$row % 2 ? -$x : $x}]]
      }
      set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

      # Start from the first leaf that no clock gate drives. A gated leaf is
      # clocked late, and its first flop then missed hold from scan_in.
      for {set index 0} {$index < [llength $keyed]} {incr index} {
        set first [lindex [lindex $keyed $index 0] 0 0]
        if {![scan_gated_clock $first]} {
          set keyed [concat [list [lindex $keyed $index]] [lreplace $keyed $index $index]]
          break
        }
      }

      # Link them again from scan_in to scan_out
      set previous [scan_input_net $block "scan_in\[$chain\]"]
      set count 0
      foreach entry $keyed {
        foreach member [lindex $entry 0] {
          set inst [lindex $member 0]
          set data_in [$inst findITerm SI]
          $data_in disconnect
          $data_in connect $previous
          set previous [[$inst findITerm QN] getNet]
          incr count
        }
      }
      scan_connect_output $block "scan_out\[$chain\]" $previous
      set removed [scan_sweep [lsort -unique $buffers]]
      puts "scan: chain $chain on $clock ordered by clock leaf, $count flops under [dict size $leaves] leaves, $removed link buffers removed"
      incr reordered
    }
  }
  return $reordered
}
