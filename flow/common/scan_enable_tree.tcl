# Scan enable tree

# Read the settings
# The flow sources hooks inside a procedure, so the settings that the procedures below share are global.
global block leaf_size reach node_master leaf_master count
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_size $::env(SCAN_EN_LEAF)
set reach [expr {round($::env(SCAN_EN_REACH) * $dbu)}]
set node_master [[ord::get_db] findMaster $::env(SCAN_EN_NODE_CELL)]
set leaf_master [[ord::get_db] findMaster $::env(SCAN_EN_LEAF_CELL)]
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# Collect the loads behind the buffers and inverter pairs
set loads {}
set buffers {}
set pending [list [list $port_net 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      lappend buffers $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
    } elseif {$inverted} {
      error "scan_enable_tree.tcl: [$inst getName] takes scan_en inverted"
    } else {
      lassign [$term getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list $term $x $y]
    }
  }
}
if {![llength $loads]} {
  error "scan_enable_tree.tcl: scan_en has no load"
}

# Remove the old buffers
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
foreach entry $loads {
  set term [lindex $entry 0]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
}

# Place a buffer centred on a point, driving a new net
set count 0
proc place_buffer {master x y} {
  global block count
  set core [$block getCoreArea]
  set name "scan_en_tree_$count"
  incr count
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_y"]
  [$buffer findITerm Y] connect $output
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $output]
}

# Drive a buffer's input from a net, with repeaters where the wire would be longer than the reach
proc feed {net from_x from_y buffer} {
  global node_master reach
  set box [$buffer getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set steps [expr {int((abs($x - $from_x) + abs($y - $from_y)) / $reach)}]
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / ($steps + 1)}]
    lassign [place_buffer $node_master [expr {round($from_x + ($x - $from_x) * $fraction)}] \
      [expr {round($from_y + ($y - $from_y) * $fraction)}]] repeater output
    [$repeater findITerm A] connect $net
    set net $output
  }
  [$buffer findITerm A] connect $net
}

# Build the tree by halving the loads across their longer side
# Each node returns its buffer and its place, and a parent stands at the centre of its children.
proc build {loads} {
  global leaf_size leaf_master node_master
  if {[llength $loads] <= $leaf_size} {
    set xs [lmap entry $loads {lindex $entry 1}]
    set ys [lmap entry $loads {lindex $entry 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [place_buffer $leaf_master $x $y] buffer output
    foreach entry $loads {
      [lindex $entry 0] connect $output
    }
    return [list $buffer $x $y]
  }
  set groups [list $loads]
  foreach split {1 2} {
    set halves {}
    foreach group $groups {
      set xs [lmap entry $group {lindex $entry 1}]
      set ys [lmap entry $group {lindex $entry 2}]
      set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set group [lsort -integer -index $index $group]
      set middle [expr {[llength $group] / 2}]
      lappend halves [lrange $group 0 [expr {$middle - 1}]] [lrange $group $middle end]
    }
    set groups [lmap group $halves {if {[llength $group]} {set group} else continue}]
  }
  set children [lmap group $groups {build $group}]
  set x [expr {round([tcl::mathop::+ {*}[lmap child $children {lindex $child 1}]] / double([llength $children]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap child $children {lindex $child 2}]] / double([llength $children]))}]
  lassign [place_buffer $node_master $x $y] buffer output
  foreach child $children {
    feed $output $x $y [lindex $child 0]
  }
  return [list $buffer $x $y]
}
set root [build $loads]
feed $port_net $port_x $port_y [lindex $root 0]

# Keep the tree's buffers from later repairs
# The flow gives scan_en several cycles, so the repairs would size the tree down and chain its leaves. Its nets
# stay free, so that the repairs can still add buffers for slew and length.
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "scan_enable_tree.tcl: [llength $loads] loads on $count buffers, [llength $buffers] old buffers removed"
