# Goldfield-ACL outline

# Read the slice outline
# In a flow step the outline comes from the master of u_slice_0. Run as a script, this file reads SIZE from the
# slice LEF named on its command line and prints the die area.
set standalone [expr {[info exists argv0] && [file tail $argv0] eq "outline.tcl"}]
if {!$standalone} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set first_slice [$block findInst u_slice_0]
    if {$first_slice eq "NULL"} {
        error "outline.tcl: no instance u_slice_0"
    }
    set slice_width [expr {double([[$first_slice getMaster] getWidth]) / $dbu}]
    set slice_height [expr {double([[$first_slice getMaster] getHeight]) / $dbu}]
} else {
    set lef [open [lindex $argv 0]]
    set text [read $lef]
    close $lef
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> slice_width slice_height]} {
        puts stderr "outline.tcl: no SIZE in [lindex $argv 0]"
        exit 1
    }
}

# Set the floorplan margins
# Every size is in microns and is rounded to the placement site (0.054 x 0.27) so that rows stay whole.
set site_width 0.054
set row_height 0.27
set channel_width 12.0
set spine_height 40.0
set strip_height 12.0
set edge_margin 5.0

proc round_up {value step} {
    expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}
}

proc round_down {value step} {
    expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}
}

# Derive the columns and channels
# The column pitch is rounded down, so a channel is never wider than channel_width.
set west_x [round_up $edge_margin $site_width]
set column_pitch [round_down [expr {$slice_width + $channel_width}] $site_width]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [expr {$west_x + $column * $column_pitch}]
}
set channel_x {}
for {set column 1} {$column < 4} {incr column} {
    lappend channel_x [expr {[lindex $column_x $column] - ($column_pitch - $slice_width) / 2.0}]
}

# Derive the rows and the spine
set south_y [round_up $strip_height $row_height]
set north_y [expr {$south_y + [round_up [expr {$slice_height + $spine_height}] $row_height]}]
set spine_y [list [expr {$south_y + $slice_height}] $north_y]

# Derive the die
set die_width [round_up [expr {[lindex $column_x 3] + $slice_width + $edge_margin}] $site_width]
set die_height [round_up [expr {$north_y + $slice_height + $edge_margin}] $row_height]

if {$standalone} {
    puts [format "0 0 %.3f %.3f" $die_width $die_height]
}
