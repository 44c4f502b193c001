# Top register branches of the H-tree

# Each branch that htree.tcl hung off a node is delayed until its registers'
# mean clock arrival meets the slices' mean register arrival, which is the
# tap arrival plus the slice's own mean from its routed report. The delay
# cells go at the branch buffer's input, one at a time, while a cell brings
# the branch nearer the target at the slow corner and leaves the fast corner
# no further than one cell's delay past it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the slice's mean register arrival at each corner
set report [open $::env(SLICE_CLOCK_REPORT)]
set text [read $report]
close $report
set slice_mean {}
foreach pair $::env(HTREE_SLICE_CORNERS) {
  lassign [split $pair :] corner slice_corner
  if {![regexp "flop_clock_mean_$slice_corner (\[-\\d.\]+)" $text -> value]} {
    error "htree balance: no flop_clock_mean_$slice_corner in $::env(SLICE_CLOCK_REPORT)"
  }
  dict set slice_mean $corner $value
}

# Mean clock arrival of a set of pins at a corner
proc mean_arrival {pins corner} {
  set values {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      lappend values [expr {($early + $late) / 2}]
    }
  }
  if {![llength $values]} {
    error "htree balance: no clock arrival at $corner"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Target at each corner
set tap_pins [get_pins -of_objects [get_cells -filter "is_hierarchical == false" $::env(HTREE_SLICE_PATTERN)] -filter "name == $::env(HTREE_CLOCK)"]
if {[llength $tap_pins] != 8} {
  error "htree balance: found [llength $tap_pins] slice clock pins"
}
set target {}
foreach corner [dict keys $slice_mean] {
  set taps [mean_arrival $tap_pins $corner]
  dict set target $corner [expr {$taps + [dict get $slice_mean $corner]}]
  puts [format "htree balance: at %s, taps %.1f ps, slice registers %.1f ps" $corner $taps [dict get $target $corner]]
}
lassign [dict keys $slice_mean] slow fast

# Registers below a branch, through the tree and its clock gates
proc branch_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|HB|INV|ICG)} $master]} {
          foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [get_full_name [get_nets -of_objects $out]]
          }
        } elseif {[regexp {^(DFF|SDF)} $master]} {
          lappend pins $pin
        }
      }
    }
    set nets $next
  }
  if {![llength $pins]} {
    error "htree balance: no register below $net"
  }
  return $pins
}

# Delay each branch
# A cell is added while the slow corner is still early by more than half a
# cell and the fast corner would not end more than half a cell late.
set delays 0
foreach buffer [get_cells htree_branch_*_buffer] {
  set name [get_full_name $buffer]
  set net [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
  set pins [branch_registers $net]
  set step_slow $::env(HTREE_DELAY_STEP_SLOW)
  set step_fast $::env(HTREE_DELAY_STEP_FAST)
  set early_slow [expr {[dict get $target $slow] - [mean_arrival $pins $slow]}]
  set early_fast [expr {[dict get $target $fast] - [mean_arrival $pins $fast]}]
  set count 0
  while {$early_slow > $step_slow / 2 && $early_fast > $step_fast / 2 && $count < $::env(HTREE_MAX_DELAYS)} {
    set node_net [get_nets -of_objects [get_pins $name/A]]
    unset_dont_touch $node_net
    insert_buffer -buffer_cell $::env(HTREE_DELAY_CELL) -load_pins [get_pins $name/A] \
      -buffer_name ${name}_delay_$count -net_name ${name}_delay_$count
    set_dont_touch $node_net
    estimate_parasitics -placement
    set slow_now [expr {[dict get $target $slow] - [mean_arrival $pins $slow]}]
    set fast_now [expr {[dict get $target $fast] - [mean_arrival $pins $fast]}]
    set step_slow [expr {max(1.0, $early_slow - $slow_now)}]
    set step_fast [expr {max(1.0, $early_fast - $fast_now)}]
    set early_slow $slow_now
    set early_fast $fast_now
    incr count
  }
  incr delays $count
  puts [format "htree balance: %s, %d registers, %d delay cells, %.1f ps early at %s and %.1f ps at %s" \
    $name [llength $pins] $count $early_slow $slow $early_fast $fast]
}
set_dont_touch [get_cells htree_branch_*]
detailed_placement
estimate_parasitics -placement
puts "htree balance: $delays delay cells in all"
