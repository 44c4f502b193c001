# Slice placement

# Find the slices
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_slice_([0-9]+)$} [$inst getName] -> index]} {
        lappend slices [list $index $inst]
    }
}
if {[llength $slices] != 8} {
    error "slices.tcl: found [llength $slices] instances u_slice_N of a block, expected 8"
}

# Derive the grid from the slice outline
source [file join [file dirname [info script]] outline.tcl]

# Place the slices column by column from the west, south first
# The north row is mirrored about x, so that every port edge faces the spine.
foreach entry [lsort -integer -index 0 $slices] {
    lassign $entry index inst
    set column [expr {$index / 2}]
    set row [expr {$index % 2}]
    set x [lindex $column_x $column]
    set y [expr {$row ? $north_y : $south_y}]
    set orientation [expr {$row ? "MX" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "slices.tcl: %s at (%.3f, %.3f) %s" [$inst getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# Check the channels
# place_macro snaps each slice to the routing tracks, so the gaps are measured again.
set boxes [lmap entry [lsort -integer -index 0 $slices] {[lindex $entry 1] getBBox}]
for {set index 0} {$index < 6} {incr index} {
    set west_edge [[lindex $boxes $index] xMax]
    set east_edge [[lindex $boxes [expr {$index + 2}]] xMin]
    set gap [expr {double($east_edge - $west_edge) / $dbu}]
    if {$gap > $channel_width || $gap <= 0} {
        error [format "slices.tcl: channel east of u_slice_%d is %.3f um, not in (0, %.1f]" $index $gap $channel_width]
    }
}
puts [format "slices.tcl: channels of %.3f um" $gap]
