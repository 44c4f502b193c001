# Flow results held to the pending list

# Arguments: LEVEL LOG_DIR SUMMARY PENDING
lassign $argv level logs summary pending

# Read the pending list, where a row LEVEL-flow-CHECK excuses that check
set rows {}
if {[file exists $pending]} {
  set file [open $pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend rows $key
    }
  }
  close $file
}

set passed 0
set failed 0
proc judge {check ok detail} {
  global level rows passed failed
  set key "$level-flow-$check"
  if {$ok} {
    incr passed
    puts "flow: $key: ok ($detail)"
  } elseif {$key in $rows} {
    incr passed
    puts "flow: $key: pending ($detail)"
  } else {
    incr failed
    puts "flow: $key: FAIL ($detail)"
  }
}

# Figures of the last stage's report
if {![file exists $summary]} {
  puts "flow: $level: no report at $summary"
  exit 1
}
set figures {}
set file [open $summary]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set figures {*}$line
  }
}
close $file

# Constraints as first read
set unmatched {}
set file [open [file join $logs 1_synth.log]]
foreach line [split [read $file] \n] {
  if {[regexp {STA-\d+\].*(not found|does nothing)} $line]} {
    lappend unmatched $line
  }
}
close $file
judge sdc [expr {[llength $unmatched] == 0}] "[llength $unmatched] constraints match nothing [lindex $unmatched 0]"

judge constrained [expr {[dict get $figures check_setup_lines] == 0}] "[dict get $figures check_setup_lines] lines of check_setup"
judge placement [expr {[dict get $figures illegal_placement] == 0}] "check_placement"
judge supply [expr {[dict get $figures unconnected_VDD] == 0 && [dict get $figures unconnected_VSS] == 0}] "check_power_grid"
# Hold is judged once the flow has built the clock tree
dict for {name value} $figures {
  if {[string match setup_wns_* $name]} {
    judge setup [expr {$value >= 0}] "$name $value ps"
  }
  if {[string match hold_wns_* $name] && [dict exists $figures clock_tree_built]} {
    judge hold [expr {$value >= 0}] "$name $value ps"
  }
}
foreach name {unrouted_nets router_violations} {
  if {[dict exists $figures $name]} {
    judge [lindex [split $name _] 0] [expr {[dict get $figures $name] == 0}] "$name [dict get $figures $name]"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
