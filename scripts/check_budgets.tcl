# Budget check of a routed level

# Arguments: LEVEL SUMMARY PENDING [SLOW_VIEW]
lassign $argv level summary pending slow_view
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
# The lead's limit on the router's extraction is the specification's (section Clock tree): what the worst SRAM
# input's hold at FF in flat timing leaves of the lead, plus the 10 ps allowance, counted on this extraction
judge sram_clock_lead_BC >= 26.0 "SRAM clock pins at least 26 ps ahead at FF"

# Scan enable inside the slice: the slow view's setup on scan_en, the slice's part of the shift budget
if {$slow_view ne ""} {
  if {![file exists $slow_view]} {
    incr failed
    puts "budget: $level: scan_en setup in the slow view: FAIL (no view at $slow_view)"
  } else {
    set file [open $slow_view]
    set text [read $file]
    close $file
    set start [string first {pin("scan_en")} $text]
    set end [string first {pin(} $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set setup [string first {timing_type : setup_rising;} $group]
    set values {}
    if {$start >= 0 && $setup >= 0} {
      foreach number [regexp -all -inline {[-0-9.]+(?=[,\"])} [string range $group $setup end]] {
        lappend values $number
      }
    }
    if {![llength $values]} {
      incr failed
      puts "budget: $level: scan_en setup in the slow view: FAIL (no setup table for scan_en in $slow_view)"
    } else {
      dict set figures scan_en_setup_WC [tcl::mathfunc::max {*}$values]
      judge scan_en_setup_WC <= 900.0 "scan_en setup in the slow view at most 900 ps"
    }
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
