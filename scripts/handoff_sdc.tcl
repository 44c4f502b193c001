# Resolved constraints of one level, mode and corner, for the hand-off

# The committed SDC files count port delays from the mean clock arrival through the sign-off command's helper
# (at_mean_arrival), which adds a -reference_pin that is right at one corner. This session reads the routed
# netlist and parasitics of one corner, reads the SDC as sign-off reads it in that mode, and writes the
# constraints back with every reference pin resolved, so that the chip can read them without the helper.
# Settings: SDC_LEVEL, SDC_MODE, SDC_CORNER, SDC_LIBS, SDC_NETLIST, SDC_SPEF, SDC_FILE, SDC_OUT.

proc stop {message} {
    puts "handoff sdc: FAIL ($message)"
    exit 1
}
foreach name {SDC_LEVEL SDC_MODE SDC_CORNER SDC_LIBS SDC_NETLIST SDC_SPEF SDC_FILE SDC_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
}
foreach file [concat $::env(SDC_LIBS) $::env(SDC_NETLIST) $::env(SDC_SPEF) $::env(SDC_FILE)] {
    if {![file readable $file]} {
        stop "no file $file"
    }
}
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
if {![link_design $::env(SDC_LEVEL)]} {
    stop "$::env(SDC_LEVEL) does not link"
}
read_spef $::env(SDC_SPEF)
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
file delete -force $::env(SDC_OUT)
write_sdc -no_timestamp $::env(SDC_OUT)
if {![file exists $::env(SDC_OUT)] || [file size $::env(SDC_OUT)] == 0} {
    stop "no SDC written at $::env(SDC_OUT)"
}
set input [open $::env(SDC_OUT)]
set text [read $input]
close $input
set clocks [regexp -all -line {^create_clock} $text]
set references [regexp -all -- {-reference_pin} $text]
if {!$clocks} {
    stop "no clock in $::env(SDC_OUT)"
}
puts "handoff sdc: $::env(SDC_LEVEL) $::env(SDC_MODE) $::env(SDC_CORNER): $clocks clocks, $references port delays from a resolved reference pin, in $::env(SDC_OUT)"
