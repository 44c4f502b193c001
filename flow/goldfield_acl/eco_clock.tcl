# Clock arrivals and delay chains of the routed top on sign-off's parasitics

# The port budgets count from the mean clock arrival of every register of the
# top, and sign-off holds each register on a core-clock port path within 5% of
# the period of that mean at every corner. Before routing, the branches are
# balanced on estimated wires, which sign-off's extraction prices differently:
# the port registers came out up to 52 ps late of the mean, and the strip's
# sequencer inputs missed setup at SS and hold at FF at once (run
# top-check-15). Every branch and group that clocks a port register is
# delayed by a chain of LVT delay cells (htree_balance.tcl), which can be moved
# after routing: a cell swapped to SLVT or RVT keeps its wires, and a cell
# taken out moves the chain by its whole delay, with a smaller share at SS
# than a swap, which is what moves the strip at FF.
#
# This session loads the three corners and writes, for eco_plan.py:
#   ECO_OUT/registers.txt  each register's arrival at each corner, whether it
#                          ends a port path, and the chain cells above it;
#   ECO_OUT/chains.txt     each chain cell's master and the change of its
#                          registers' arrival at each corner when it is swapped
#                          to each other flavor or taken out.

source [file join [file dirname [info script]] eco_load.tcl]
set out [eco_setting ECO_OUT]
file mkdir $out
set clock [eco_setting HTREE_CLOCK]

# Clock arrival of a pin at a corner, the mean of its early and late arrival
proc arrival {pin corner} {
  global clock eco_multi
  if {$eco_multi} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  } else {
    with_output_to_variable text {report_arrival -digits 4 $pin}
  }
  if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc flavor_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
    return [list $stem $flavor]
  }
  return ""
}

# Delay cells of the tree above a register, nearest first
proc chain_cells {pin} {
  set cells {}
  for {set level 0} {$level < 80} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[regexp {^htree_(branch_.*_delay_|skew_)} $name] && [flavor_of [get_property $cell ref_name]] ne ""} {
      lappend cells $name
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input && name != ENA && name != SE"] 0]
    if {$pin eq ""} {
      break
    }
  }
  return $cells
}

# Port registers
set port_cells {}
foreach pin [get_fanout -from [get_ports [eco_setting PORT_BALANCE_INPUTS]] -endpoints_only -flat] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [get_ports [eco_setting PORT_BALANCE_OUTPUTS]] -startpoints_only -flat] {
  if {[get_cells -quiet -of_objects $pin] ne ""} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# Registers
set output [open $out/registers.txt w]
puts $output "# register port arrivals_ps([join $eco_corners ,]) {chain cells}, written by eco_clock.tcl"
set count 0
set used {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF*"] -filter "name == CLK"] {
  set name [get_full_name $pin]
  set values [lmap corner $eco_corners {arrival $pin $corner}]
  if {"" in $values} {
    continue
  }
  set cell [string range $name 0 end-4]
  set port [dict exists $port_cells $cell]
  set cells [chain_cells $name]
  foreach chain_cell $cells {
    dict set used $chain_cell 1
  }
  puts $output [format "%s %d {%s} {%s}" $cell $port [join [lmap value $values {format %.3f $value}]] $cells]
  incr count
}
close $output
if {!$count} {
  error "eco: no register of $clock"
}
puts "eco clock: $count registers, [dict size $port_cells] port registers, [dict size $used] chain cells"

# Steps of each chain cell: swap it, or take its delay out, and read one register below it
# Taking a cell out is modelled by its delay from input to output at each corner; the wire that joins its two nets
# after the change is as short as the cell, so the rest of the chain sees the same load.
set sample {}
set input [open $out/registers.txt]
while {[gets $input line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  foreach chain_cell [lindex $line 3] {
    if {![dict exists $sample $chain_cell]} {
      dict set sample $chain_cell [lindex $line 0]/CLK
    }
  }
}
close $input
set output [open $out/chains.txt w]
puts $output "# cell master step_to_SL step_to_L step_to_R step_out (ps at [join $eco_corners ,]), written by eco_clock.tcl"
dict for {chain_cell register} $sample {
  set master [get_property [get_cells $chain_cell] ref_name]
  lassign [flavor_of $master] stem flavor
  set before [lmap corner $eco_corners {arrival [get_pins $register] $corner}]
  set steps {}
  foreach other {SL L R} {
    if {$other eq $flavor} {
      lappend steps [join [lmap corner $eco_corners {expr 0.0}] ,]
      continue
    }
    eco_swap $chain_cell $stem$other
    set after [lmap corner $eco_corners {arrival [get_pins $register] $corner}]
    lappend steps [join [lmap a $after b $before {format %.3f [expr {$a - $b}]}] ,]
    eco_swap $chain_cell $master
  }
  set in [get_pins $chain_cell/A]
  set cell_out [get_pins $chain_cell/Y]
  lappend steps [join [lmap corner $eco_corners {format %.3f [expr {[arrival $in $corner] - [arrival $cell_out $corner]}]}] ,]
  puts $output "$chain_cell $master [join $steps { }]"
}
close $output
puts "eco clock: steps of [dict size $sample] chain cells in $out/chains.txt"
