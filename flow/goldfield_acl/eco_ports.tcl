# Input port paths on sign-off's parasitics: the slack of each flavor of their cells, at one mode and corner

# An input of the core clock counts from the mean clock arrival, with 5% derate on the reference register's and
# the port register's whole clock paths and no common path credited. At SS that leaves 5 to 12 ps between setup
# and hold at a sequencer input (run top-check-13), so each path has to be placed in its window. Every input's
# cells between the port and its registers can take any of the kit's three flavors without a new wire. For each
# input, this session times every choice of flavors of those cells (at most ECO_PORT_CELLS, nearest the port)
# and writes the worst setup and hold slack of its registers for each choice to ECO_OUT/ports_MODE_CORNER.txt.
# eco_choose.py picks from the tables of every mode and corner.

source [file join [file dirname [info script]] eco_load.tcl]
set out [eco_setting ECO_OUT]
set mode [eco_setting ECO_MODE]
set corner [lindex $eco_corners 0]
set limit [eco_setting ECO_PORT_CELLS 4]

proc flavor_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
    return [list $stem $flavor]
  }
  return ""
}

# Buffers and inverters from a port up to its registers, nearest first
proc port_cells {port} {
  set cells {}
  set nets [list [get_nets -of_objects [get_ports $port]]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|HB|INV)} $master] && [flavor_of $master] ne ""} {
          lappend cells [get_full_name $cell]
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -of_objects $output]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

set output [open $out/ports_${mode}_$corner.txt w]
puts $output "# port cells masters setup_ps hold_ps, and = port registers, written by eco_ports.tcl at mode $mode, corner $corner"
set count 0
set started [clock seconds]
foreach port [get_ports [eco_setting ECO_PORT_INPUTS]] {
  set name [get_full_name $port]
  set ends [get_fanout -from $port -endpoints_only -flat]
  if {![llength $ends]} {
    continue
  }
  puts $output "= $name {[lsort -unique [lmap pin $ends {get_full_name [get_cells -of_objects $pin]}]]}"
  set cells [lrange [port_cells $name] 0 [expr {$limit - 1}]]
  set originals [lmap cell $cells {get_property [get_cells $cell] ref_name}]
  set choices [list {}]
  foreach cell $cells master $originals {
    lassign [flavor_of $master] stem
    set longer {}
    foreach choice $choices {
      foreach flavor {R L SL} {
        lappend longer [concat $choice [list $stem$flavor]]
      }
    }
    set choices $longer
  }
  foreach choice $choices {
    foreach cell $cells master $choice {
      if {[get_property [get_cells $cell] ref_name] ne $master} {
        eco_swap $cell $master
      }
    }
    set setup 1e9
    set hold 1e9
    foreach pin $ends {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    puts $output [format "%s {%s} {%s} %.2f %.2f" $name $cells $choice $setup $hold]
  }
  foreach cell $cells master $originals {
    eco_swap $cell $master
  }
  incr count
}
close $output
puts "eco ports: $count inputs at $mode $corner in [expr {[clock seconds] - $started}] s"
