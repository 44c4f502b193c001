# Take logic cells off SLVT where setup allows, on sign-off's parasitics at SS

# The specification holds each level to 28% SLVT cells. The top came out of
# routing at 37% (run top-route-13), since synthesis and the repairs pick the
# fastest flavor, while most of the top's paths keep over 150 ps of setup at
# SS. A swap to LVT keeps the footprint and every wire, and a slower cell can
# only help hold. Cells of the clock network, the core-clock inputs' paths
# (placed by eco_plan.py), the scan enable tree and any cell with no timed
# path in the functional mode are left as they are. The rest are swapped from
# the one with the most setup slack down, in batches, while the worst setup
# slack of the layout stays at or above ECO_RECOVER_WNS ps and the slack of
# every swapped cell was at least ECO_RECOVER_SLACK ps, until the level is at
# ECO_RECOVER_PCT percent. Writes the swaps to ECO_OUT/recover.swaps.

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

# Cells on the inputs' paths
set kept {}
set nets [lmap port [get_ports [eco_setting ECO_PORT_INPUTS]] {get_nets -of_objects $port}]
for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
        dict set kept [get_full_name $cell] 1
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend next [get_nets -of_objects $output]
        }
      }
    }
  }
  set nets $next
}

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

proc wns {} {
  set paths [find_timing_paths -path_delay max -group_path_count 1]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
# Allow the worst path half a picosecond, because a swapped cell's pin capacitance differs slightly from its
# twin's, and a batch that only loads the worst path's side branches would otherwise be taken back whole
set start_wns [wns]
set floor [expr {min($start_wns, $least_wns) - 0.5}]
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
  set now [wns]
  if {$now < $floor} {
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
