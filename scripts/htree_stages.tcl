# H-tree stage table

# One line for each tree node and each of its loads: the node's input and
# output arrival, early and late, its late cell delay, the late wire delay
# to the load, the net's wire and pin capacitance and its fanout.
# htree_stages.py adds the wire lengths and layers from the routed DEF.
set stages_report $::env(REPORTS_DIR)/htree_stages_${corner}.txt
set stages_out [open $stages_report w]
puts $stages_out "stage corner driver cell input_early input_late output_early output_late cell_delay net fanout wire_cap_ff pin_cap_ff load load_early load_late wire_delay input_slew load_slew"

# Early and late rising arrival, and slew, at a pin
# The report runs at the caller's level, so its arguments are filled in here. A pin with one arrival has
# the same early and late arrival.
proc stage_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-\d.]+)(?::([-\d.]+))?} $text -> early late]} {
    error "htree stages: no clock arrival at [get_full_name $pin] at $corner: $text"
  }
  return [list $early [expr {$late eq "" ? $early : $late}]]
}
proc stage_slew {pin corner} {
  set value [get_property $pin slew_max_rise]
  if {![string is double -strict $value]} {
    error "htree stages: no slew at [get_full_name $pin] at $corner"
  }
  return $value
}

# Walk the tree from the clock port through every node buffer to the taps and slice pins
set stage_nodes [get_cells -quiet htree_*_buffer]
if {[llength $stage_nodes] < 8} {
  error "htree stages: found [llength $stage_nodes] tree buffers"
}
set stage_count 0
foreach cell [concat [list port] $stage_nodes] {
  if {$cell eq "port"} {
    set driver [get_ports $htree_clock]
    set name $htree_clock
    set master port
    set input_arrival {0.0 0.0}
    set output_arrival {0.0 0.0}
    set input_slew 0.0
    set net [get_nets $htree_clock]
  } else {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set input [get_pins $name/A]
    set driver [get_pins $name/Y]
    set input_arrival [stage_arrival $input $corner]
    set output_arrival [stage_arrival $driver $corner]
    set input_slew [stage_slew $input $corner]
    set net [get_nets -of_objects $driver]
  }
  with_output_to_variable text [list report_net -digits 3 [get_full_name $net]]
  set wire_cap ""
  set pin_cap ""
  regexp {Pin capacitance: ([-\d.]+)} $text -> pin_cap
  regexp {Wire capacitance: ([-\d.]+)} $text -> wire_cap
  if {$cell ne "port" && ($wire_cap eq "" || $pin_cap eq "")} {
    error "htree stages: unparsed net report of [get_full_name $net]: $text"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach load $loads {
    set load_arrival [stage_arrival $load $corner]
    set input_late [lindex $input_arrival 1]
    set output_late [lindex $output_arrival 1]
    set load_late [lindex $load_arrival 1]
    puts $stages_out [format "stage %s %s %s %.3f %.3f %.3f %.3f %.1f %s %d %.2f %.2f %s %.3f %.3f %.1f %.1f %.1f" $corner $name $master \
      {*}$input_arrival {*}$output_arrival [expr {$output_late - $input_late}] [get_full_name $net] [llength $loads] \
      [lindex [split [expr {$wire_cap eq "" ? 0 : $wire_cap}] -] end] [lindex [split [expr {$pin_cap eq "" ? 0 : $pin_cap}] -] end] [get_full_name $load] {*}$load_arrival [expr {$load_late - $output_late}] \
      $input_slew [stage_slew $load $corner]]
    incr stage_count
  }
}
close $stages_out
puts "htree: $stage_count stage lines in $stages_report"
