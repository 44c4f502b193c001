# H-tree report

# Tap arrivals, the top registers against the slices' mean register
# arrival, and hold on the paths between the top's registers and each
# slice's ports, at each corner of the stage report.
set htree_report $::env(REPORTS_DIR)/htree_${stage}.txt
set htree_out [open $htree_report w]
set taps [get_pins -of_objects [get_cells $::env(HTREE_SLICE_PATTERN)] -filter "name == $::env(HTREE_CLOCK)"]
if {[llength $taps] != 8} {
  error "htree report: found [llength $taps] slice clock pins"
}

# Read the slice's mean register arrival
set slice_file [open $::env(SLICE_CLOCK_REPORT)]
set slice_text [read $slice_file]
close $slice_file

# Clock arrival at a pin, early and late mean
proc htree_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "htree report: no clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2}]
}

set top_flops [get_pins -of_objects [get_cells [all_registers -clock $::env(HTREE_CLOCK) -edge_triggered] -filter "ref_name =~ SDF* || ref_name =~ DFF*"] -filter "name == CLK"]
foreach pair $::env(HTREE_SLICE_CORNERS) {
  lassign [split $pair :] corner slice_corner
  if {![regexp "flop_clock_mean_$slice_corner (\[-\\d.\]+)" $slice_text -> slice_mean]} {
    error "htree report: no flop_clock_mean_$slice_corner in $::env(SLICE_CLOCK_REPORT)"
  }

  # Tap arrivals
  set values {}
  foreach pin $taps {
    set value [htree_arrival $pin $corner]
    lappend values $value
    puts $htree_out [format "tap_arrival_%s_%s %.1f" [get_full_name [get_cells -of_objects $pin]] $corner $value]
  }
  set tap_mean [expr {[tcl::mathop::+ {*}$values] / 8.0}]
  puts $htree_out [format "tap_spread_%s %.1f" $corner [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  puts $htree_out [format "tap_max_%s %.1f" $corner [tcl::mathfunc::max {*}$values]]
  puts $htree_out [format "slice_register_mean_%s %.1f" $corner [expr {$tap_mean + $slice_mean}]]

  # Top registers against the slices
  set values {}
  foreach pin $top_flops {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      lappend values [expr {($early + $late) / 2}]
    }
  }
  if {[llength $values] < [llength $top_flops] / 2} {
    error "htree report: clock arrival at only [llength $values] of [llength $top_flops] top registers"
  }
  set top_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $htree_out [format "top_register_mean_%s %.1f" $corner $top_mean]
  puts $htree_out [format "top_register_spread_%s %.1f" $corner [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  puts $htree_out [format "top_minus_slice_%s %.1f" $corner [expr {$top_mean - $tap_mean - $slice_mean}]]

  # Hold and setup between the top and each slice
  foreach pin $taps {
    set slice [get_full_name [get_cells -of_objects $pin]]
    set inputs [get_pins $slice/* -filter "direction == input && name != $::env(HTREE_CLOCK)"]
    set outputs [get_pins $slice/* -filter "direction == output"]
    foreach {kind pins side} [list min $inputs to min $outputs from max $inputs to max $outputs from] {
      set paths [find_timing_paths -path_delay $kind -$side $pins -corner $corner -group_path_count 1]
      set slack "none"
      foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      set label [expr {$kind eq "min" ? "hold" : "setup"}]
      set where [expr {$side eq "to" ? "into" : "out_of"}]
      if {$slack eq "none"} {
        error "htree report: no $label path $where $slice at $corner"
      }
      puts $htree_out [format "%s_%s_%s_%s %.1f" $label $where $slice $corner $slack]
    }
  }
}
close $htree_out
puts "htree report: [string trim [read [open $htree_report]]]"
