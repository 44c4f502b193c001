# Budget check of a routed level

# Arguments: LEVEL SUMMARY PENDING
lassign $argv level summary pending
if {![file exists $summary]} {
  puts "budget: $level: no report at $summary"
  exit 1
}

# Read the stage report, one figure a line
set figures {}
set file [open $summary]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set figures {*}$line
  }
}
close $file

# Read the pending list, where a row LEVEL-budget-FIGURE excuses that figure
set rows {}
if {$pending ne "" && [file exists $pending]} {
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

# Judge one figure against its bound, and fail a figure that is missing
proc judge {name relation bound what} {
  global figures level passed failed rows
  if {![dict exists $figures $name]} {
    incr failed
    puts "budget: $level: $what: FAIL (no $name in the report)"
    return
  }
  set value [dict get $figures $name]
  if {[expr "$value $relation $bound"]} {
    incr passed
    puts "budget: $level: $what: ok ($name $value, limit $relation $bound)"
  } elseif {"$level-budget-$name" in $rows} {
    incr passed
    puts "budget: $level: $what: pending ($name $value, limit $relation $bound)"
  } else {
    incr failed
    puts "budget: $level: $what: FAIL ($name $value, limit $relation $bound)"
  }
}

# Hold buffers and threshold voltage, the specification's limits
judge hold_buffer_area_pct < 7.0 "hold buffers under 7% of cell area"
judge slvt_pct <= 28.0 "SLVT at most 28% of cells"

# Clock budgets inside a slice: tap to flop at SS, SRAM lead at FF
judge flop_clock_insertion_WC <= 320.0 "insertion from the tap at most 320 ps at SS"
judge sram_clock_lead_BC >= 50.0 "SRAM clock pins at least 50 ps ahead at FF"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
