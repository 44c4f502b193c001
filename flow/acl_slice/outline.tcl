# Slice outline from the measured cell area

source [file join [file dirname [info script]] sram_rows.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Measure cells and SRAMs, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master $dbu]}]
  }
}

# The width follows from the SRAM rows. The height is rounded to 2.16 um,
# where rows (0.27) and M4 tracks (0.048) meet, so that the upper row is on
# both grids and flush with the north edge.
set width [sram_row_width [llength $::env(SRAM_UPPER_ROW)]]
set sram_height [expr {[[$db findMaster $::env(SRAM_MASTER)] getHeight] / double($dbu)}]
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
proc outline_height {area width sram_height utilization} {
  set height [expr {$area / $utilization / $width}]
  expr {$sram_height + 2.16 * round(($height - $sram_height) / 2.16)}
}
set height [outline_height [expr {$cell_area + $macro_area}] $width $sram_height $utilization]

# Count the taps of a trial floorplan, then size again with them
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source [file join [file dirname [info script]] macros.tcl]
source $::env(TAPCELL_TCL)
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster] $dbu]}]
  }
}
set height [outline_height [expr {$cell_area + $macro_area + $tap_area}] $width $sram_height $utilization]
set result [expr {100 * ($cell_area + $macro_area + $tap_area) / $width / $height}]

puts [format "outline: cells %.1f um2, SRAMs %.1f um2, taps %.1f um2" $cell_area $macro_area $tap_area]
puts [format "outline: %.3f x %.3f um, band between the rows %.2f um, utilization %.2f%%" \
  $width $height [expr {$height - 2 * $sram_height}] $result]
set out [open $::env(OUTLINE_FILE) w]
puts $out "export DIE_AREA  = 0 0 $width $height"
puts $out "export CORE_AREA = 0 0 $width $height"
close $out
