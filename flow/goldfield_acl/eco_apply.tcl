# Make the ECO on the routed database and write it back

# ECO_ODB is read, the swaps of ECO_SWAPS are made, the cells of ECO_REMOVE are
# taken out of their chains, and the database is written to ECO_WRITE. A swap
# of flavor keeps every wire. A cell taken out joins its output's loads to its
# input's net; that net's wire is destroyed and routed again, and the gap is
# filled. The router's own check of the new wires must come out clean.
foreach name {ECO_ODB ECO_SWAPS ECO_REMOVE ECO_WRITE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "eco apply: $name is not set"
  }
}
set ::env(ECO_TIMING) 0
source [file join [file dirname [info script]] eco_load.tcl]
set block [ord::get_db_block]

# Cells to take out
set removals {}
set input [open $::env(ECO_REMOVE)]
while {[gets $input line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 1} {
    error "eco apply: unparsed line in $::env(ECO_REMOVE): $line"
  }
  lappend removals $line
}
close $input

set touched {}
foreach name $removals {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco apply: no instance $name to take out"
  }
  set in_term [$inst findITerm A]
  set out_term [$inst findITerm Y]
  set in_net [$in_term getNet]
  set out_net [$out_term getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
    error "eco apply: $name is not a buffer between two inner nets"
  }
  $in_net setDoNotTouch 0
  $out_net setDoNotTouch 0
  $inst setDoNotTouch 0
  set loads {}
  foreach term [$out_net getITerms] {
    if {[$term getInst] ne $inst} {
      lappend loads $term
    }
  }
  foreach term $loads {
    set load [$term getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $term disconnect
    $term connect $in_net
    $load setDoNotTouch $held
  }
  odb::dbInst_destroy $inst
  # A net that an earlier removal joined can itself be the output of a cell taken out after it
  dict unset touched [$out_net getName]
  odb::dbNet_destroy $out_net
  set wire [$in_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set touched [$in_net getName] $in_net
  puts "eco apply: took out $name, [llength $loads] loads now on [$in_net getName]"
}

# Route the joined nets again and fill the gaps
if {[dict size $touched]} {
  source [file join [file dirname [info script]] global_route.tcl]
  global_route -start_incremental
  global_route -end_incremental
  set drc $::env(ECO_OUT)/eco_route_drc.rpt
  detailed_route -output_drc $drc -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
  if {[file exists $drc] && [file size $drc] > 0} {
    set text [read [set handle [open $drc]]]
    close $handle
    if {[regexp -nocase {violation} $text]} {
      error "eco apply: the router left violations in $drc"
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  foreach {name net} $touched {
    if {[$net getWire] eq "NULL"} {
      error "eco apply: $name has no wire after routing"
    }
  }
}
write_db $::env(ECO_WRITE)
puts "eco apply: $eco_swaps_changed cells swapped and [llength $removals] taken out, written to $::env(ECO_WRITE)"
