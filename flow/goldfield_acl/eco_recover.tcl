# Take logic cells off SLVT where setup allows, on sign-off's parasitics at SS

# The specification holds each level to 28% SLVT cells. Cells of the clock
# network, the scan enable tree, any cell with no timed path in the
# functional mode, and the whole cone of the core-clock inputs (every cell
# between those ports and their registers, and so every load of its nets)
# are left as they are. The rest are swapped to LVT from the one with the most
# setup slack down, in batches, while the level is above ECO_RECOVER_PCT
# percent. Every swapped cell had at least ECO_RECOVER_SLACK ps of setup. A
# batch is taken back if the inputs' cone lost any slack (0.1 ps for the
# timer's rounding) or if the worst path elsewhere fell below
# ECO_RECOVER_WNS ps, or below its own slack before the recovery where that
# was less. The inputs' cone holds the level's worst path, which stood at a
# few picoseconds; in release 1.2 a half picosecond allowed on the worst path
# of the whole level stopped the recovery after 425 cells, on moves of
# paths that kept far more. A swap to LVT keeps the footprint and every
# wire, and a slower cell can only help hold. Writes the swaps to
# ECO_OUT/recover.swaps.

source [file join [file dirname [info script]] eco_load.tcl]
set out [eco_setting ECO_OUT]
set aim [eco_setting ECO_RECOVER_PCT]
set least_slack [eco_setting ECO_RECOVER_SLACK]
set least_wns [eco_setting ECO_RECOVER_WNS]
set block [ord::get_db_block]

# The level's cells and its SLVT share, counted as the stage reports count them
proc counted {master} {
  expr {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]] &&
        ![string match DECAP* [$master getName]]}
}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[counted $master]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set need [expr {$slvt - int(floor($aim * $cells / 100.0))}]
puts [format "eco recover: %d cells, %d SLVT (%.1f%%), %d to take off for %.1f%%" $cells $slvt \
  [expr {100.0 * $slvt / $cells}] [expr {max(0, $need)}] $aim]

# The inputs' cone: every combinational cell from the core-clock inputs to the first registers, which holds
# every load of the cone's nets
set kept {}
set inputs [get_ports [eco_setting ECO_PORT_INPUTS]]
set nets [lmap port $inputs {get_nets -of_objects $port}]
set seen {}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential] || [get_property $cell is_macro]} {
        continue
      }
      dict set kept [get_full_name $cell] 1
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend next [get_nets -of_objects $output]
      }
    }
  }
  set nets $next
}
puts "eco recover: [dict size $kept] cells in the cone of [llength $inputs] inputs are kept"

# Candidates with their worst setup slack
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![counted $master] || ![string match *_ASAP7_75t_SL [$master getName]] || [dict exists $kept $name] ||
      [regexp {^(htree_|clkbuf|clkload|clknet|scan_en)} $name]} {
    continue
  }
  set twin [[ord::get_db] findMaster [string range [$master getName] 0 end-2]L]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    continue
  }
  set worst 1e9
  set clocked 0
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    if {[get_property $pin is_clock]} {
      set clocked 1
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && [string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  if {$clocked || $worst >= 1e8 || $worst < $least_slack} {
    continue
  }
  lappend candidates [list $name $worst]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "eco recover: [llength $candidates] SLVT cells with at least $least_slack ps of setup at SS"

# The worst setup slack of the paths from the inputs, and of every path launched by a register
proc worst {args} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -group_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc wns {} {
  worst
}
set start_inputs [worst -from $inputs]
set start_other [worst -from [all_registers -clock_pins]]
set start_wns [wns]
set floor_inputs [expr {$start_inputs - 0.1}]
set floor_other [expr {min($start_other, $least_wns)}]
puts [format "eco recover: inputs' paths at %.1f ps, paths from registers at %.1f ps, kept at %.1f and %.1f ps" \
  $start_inputs $start_other $floor_inputs $floor_other]
set swaps {}
set batch 400
set index 0
while {$need > 0 && $index < [llength $candidates] && $batch >= 25} {
  set group [lrange $candidates $index [expr {$index + min($batch, $need) - 1}]]
  foreach item $group {
    set name [lindex $item 0]
    set master [[[$block findInst $name] getMaster] getName]
    eco_swap $name [string range $master 0 end-2]L
  }
  if {[worst -from $inputs] < $floor_inputs || [worst -from [all_registers -clock_pins]] < $floor_other} {
    foreach item $group {
      set name [lindex $item 0]
      set master [[[$block findInst $name] getMaster] getName]
      eco_swap $name [string range $master 0 end-1]SL
    }
    set batch [expr {$batch / 2}]
    continue
  }
  foreach item $group {
    set name [lindex $item 0]
    lappend swaps $name [[[$block findInst $name] getMaster] getName]
  }
  incr index [llength $group]
  incr need -[llength $group]
}
set output [open $out/recover.swaps w]
puts $output "# SLVT cells taken to LVT by setup slack at SS, written by eco_recover.tcl"
foreach {name master} $swaps {
  puts $output "$name $master"
}
close $output
puts [format "eco recover: %d cells to LVT, SLVT now %.1f%%, worst setup at SS %.1f ps (%.1f ps before)" \
  [expr {[llength $swaps] / 2}] [expr {100.0 * ($slvt - [llength $swaps] / 2) / $cells}] [wns] $start_wns]
if {[eco_setting ECO_WRITE none] ne "none"} {
  write_db [eco_setting ECO_WRITE]
  puts "eco recover: written to [eco_setting ECO_WRITE]"
}
