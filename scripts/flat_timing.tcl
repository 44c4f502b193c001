# Flat timing of the top and its slices

set started [clock milliseconds]
set failures 0
set values {}
set report ""

# Print a line to the log and the report
proc say {line} {
    puts $line
    if {$::report ne ""} {
        puts $::report $line
        flush $::report
    }
}

# Stop the session as failed
proc stop {message} {
    say "flat: FAIL ($message)"
    exit 1
}

# Read a setting from the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq ""} {
        stop "$name is not set"
    }
    return $default
}

# Print one figure, judged when a relation and limit are given
proc figure {name value {relation ""} {limit ""}} {
    dict set ::values $name $value
    if {![string is double -strict $value]} {
        incr ::failures
        say "figure $name none FAIL (no value: $value)"
        return
    }
    set line [format "figure %s %.1f" $name $value]
    if {$relation eq ""} {
        say "$line (no limit)"
    } elseif {[expr "$value $relation $limit"]} {
        say "$line PASS (limit $relation $limit)"
    } else {
        incr ::failures
        say "$line FAIL (limit $relation $limit)"
    }
}

# Check the inputs
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set design [setting FLAT_DESIGN goldfield_acl]
set slice_module [setting FLAT_SLICE_MODULE acl_slice]
set alone [expr {$design eq $slice_module}]
set libs [setting FLAT_LIBS]
set sdcs [setting FLAT_SDC]
set slice_netlist [setting SLICE_NETLIST]
set slice_spef [setting SLICE_SPEF]
set top_netlist [expr {$alone ? "" : [setting TOP_NETLIST]}]
set top_spef [expr {$alone ? "" : [setting TOP_SPEF]}]
set out [setting FLAT_OUT]
set reports [setting FLAT_REPORTS timing]
set label ${mode}_${corner}
file mkdir $out
set report [open $out/report.txt w]
say "flat: $design, mode $mode, corner $corner"
foreach file [concat $libs $sdcs $slice_netlist $slice_spef $top_netlist $top_spef] {
    if {![file readable $file]} {
        stop "no file $file"
    }
}
say "flat: [llength $libs] libraries, from [lindex $libs 0]"
foreach file [concat $sdcs $slice_netlist $slice_spef $top_netlist $top_spef] {
    say "flat: input $file"
}

# Read the libraries of this corner, the kit's first, since the first sets the units
foreach lib $libs {
    read_liberty $lib
}

# Link both levels
read_verilog $slice_netlist
if {!$alone} {
    read_verilog $top_netlist
}
if {![link_design -no_black_boxes $design]} {
    stop "$design does not link: a cell has no library"
}
if {$alone} {
    set slices [list ""]
} else {
    set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $slice_module" *] {get_full_name $cell}]]
    set count [setting FLAT_SLICE_COUNT 8]
    if {[llength $slices] != $count} {
        stop "[llength $slices] instances of $slice_module in $design, not $count"
    }
    say "flat: linked $design with [join $slices {, }]"
}

# Read the parasitics, each slice's under its instance
if {$alone} {
    read_spef $slice_spef
} else {
    read_spef $top_spef
    foreach slice $slices {
        read_spef -path $slice $slice_spef
    }
}
say "flat: read the parasitics"

# Check that every driver is annotated
# A driver in a slice without parasitics, or a net joined only on one side of the boundary, fails the session.
# At the top, drivers whose nets have no loads (spare ports) or carry a constant (tie cells) may stand bare.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
set partial {}
set kind ""
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set kind missing
        set expected(missing) $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set kind partial
        set expected(partial) $count
    } elseif {[string trim $line] ne "" && $kind ne ""} {
        lappend $kind [string trim $line]
    }
}
if {![info exists expected(missing)] || ![info exists expected(partial)] ||
    [llength $missing] != $expected(missing) || [llength $partial] != $expected(partial)} {
    stop "unparsed annotation report: $text"
}
set bare 0
foreach driver $missing {
    set object [get_pins -quiet $driver]
    if {$object eq ""} {
        set object [get_ports -quiet $driver]
    }
    set inside [expr {$alone || [lindex [split $driver /] 0] in $slices}]
    if {!$inside && $object ne ""} {
        set loads [llength [get_fanout -from $object -pin_levels 1]]
        set cell [expr {[get_property $object is_port] ? "" : [get_property [get_property $object instance] ref_name]}]
        if {$loads <= 1 || [string match TIE* $cell]} {
            continue
        }
    }
    if {[incr bare] <= 20} {
        say "flat: no parasitics at driver $driver"
    }
}
foreach driver $partial {
    if {[incr bare] <= 20} {
        say "flat: parasitics only in part at driver $driver"
    }
}
if {$bare} {
    foreach slice $slices {
        set count [llength [lsearch -all -glob [concat $missing $partial] "$slice/*"]]
        if {$count} {
            say "flat: $slice has $count drivers without parasitics"
        }
    }
    stop "$bare drivers without full parasitics"
}
say "flat: every loaded driver is annotated ([llength $missing] bare drivers of spare ports and tie cells)"

# Read the constraints of the mode, with the clocks propagated
# The slice's constraints hold scan_en by case analysis only under a sign-off mode, so the slice alone is read
# in that mode, as the flat design holds it from the top.
set ::clock_tree_built 1
if {$alone} {
    set ::env(SIGNOFF_MODE) $mode
}
foreach sdc $sdcs {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Derate the SRAMs by 10 percent, because they have a typical view only
# The slice's own constraints do this. The top's constraints can't, since the top is timed against the
# slice's timing view, where no SRAM appears.
if {!$alone} {
    set srams [get_lib_cells -quiet [setting FLAT_SRAM_CELLS */fakeram_*]]
    if {![llength $srams]} {
        stop "no SRAM library cell matches [setting FLAT_SRAM_CELLS */fakeram_*]"
    }
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
}
say "flat: read [join $sdcs {, }]"

# Return the worst path of a search, or an empty string
proc worst_path {args} {
    return [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
}

# Describe a path by its slack, start and end
proc path_line {path} {
    format "%8.1f  %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

if {"timing" in $reports} {
    set path_count [setting FLAT_PATHS 20]

    # Report setup and hold over the whole design
    say "flat: timing the design"
    figure ${label}_setup_wns_ps [worst_slack -max] >= 0
    figure ${label}_setup_tns_ps [total_negative_slack -max] >= 0
    figure ${label}_hold_wns_ps [worst_slack -min] >= 0
    figure ${label}_hold_tns_ps [total_negative_slack -min] >= 0

    # List the worst endpoints, and write their paths in full
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 \
            -sort_by_slack]
        say "flat: worst $check endpoints"
        foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
            say "path $check [path_line $path]"
        }
        report_checks -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${check}_paths.rpt
    }

    # Report the paths that cross each slice's boundary, and those inside it
    # Scan ports are reported apart from the functional ones. A functional port group without a timed path
    # fails, since every one of them carries registered data in both directions.
    if {!$alone} {
        set clock_pin [setting SLICE_CLOCK_PIN clk]
        foreach slice $slices {
            set pins [get_pins -of_objects [get_cells $slice]]
            set cells [get_cells $slice/* -filter "is_sequential == 1"]
            set groups [list \
                func_in [list -through [get_pins $pins -filter "direction == input && name != $clock_pin && name !~ scan_*"]] \
                func_out [list -through [get_pins $pins -filter "direction == output && name !~ scan_*"]] \
                scan_in [list -through [get_pins $pins -filter "direction == input && name =~ scan_*"]] \
                scan_out [list -through [get_pins $pins -filter "direction == output && name =~ scan_*"]] \
                internal [list -from $cells -to $cells]]
            foreach {group search} $groups {
                foreach {option objects} $search {
                    if {![llength $objects]} {
                        stop "$slice has no pins or registers for $group"
                    }
                }
                foreach {check delay} {setup max hold min} {
                    set path [worst_path {*}$search -path_delay $delay]
                    set name ${label}_${slice}_${group}_${check}_ps
                    if {$path ne ""} {
                        figure $name [get_property $path slack] >= 0
                        say "path $check [path_line $path]"
                    } elseif {[string match scan_* $group]} {
                        say "figure $name none (no timed path in this mode)"
                    } else {
                        figure $name "no timed path" >= 0
                    }
                }
            }
        }
    } else {
        set cells [get_cells * -filter "is_sequential == 1"]
        foreach {check delay} {setup max hold min} {
            set path [worst_path -from $cells -to $cells -path_delay $delay]
            if {$path eq ""} {
                figure ${label}_alone_internal_${check}_ps "no timed path" >= 0
            } else {
                figure ${label}_alone_internal_${check}_ps [get_property $path slack] >= 0
                say "path $check [path_line $path]"
            }
        }
    }

    # Compare hold inside each slice with the slice alone
    # Flat hold inside a slice can differ from the slice alone, because the top's tree drives the tap in place
    # of the port's driving cell.
    set alone_report [setting FLAT_ALONE none]
    if {!$alone && $alone_report ne "none"} {
        if {![file readable $alone_report]} {
            stop "no report of the slice alone at $alone_report"
        }
        set file [open $alone_report]
        set text [read $file]
        close $file
        if {![regexp -line "^figure ${label}_alone_internal_hold_ps (\\S+)" $text -> reference] ||
            ![string is double -strict $reference]} {
            stop "no internal hold of the slice alone in $alone_report"
        }
        say "flat: hold inside the slice alone $reference ps"
        foreach slice $slices {
            set flat [dict get $values ${label}_${slice}_internal_hold_ps]
            if {[string is double -strict $flat]} {
                figure ${label}_${slice}_internal_hold_change_ps [expr {$flat - $reference}]
            } else {
                figure ${label}_${slice}_internal_hold_change_ps "no flat figure"
            }
        }
    }
}

# Report the clock tree in the same session
if {"clock" in $reports} {
    if {$alone} {
        stop "the clock report needs the top"
    }
    source [file join [file dirname [info script]] clock_tree_report.tcl]
}

# Report the run time and peak memory
set memory ""
if {![catch {open /proc/self/status} file]} {
    regexp -line {^VmHWM:\s+(\d+)} [read $file] -> memory
    close $file
}
say [format "flat: %.0f s, peak %s MB, %d failed" [expr {([clock milliseconds] - $started) / 1000.0}] \
    [expr {$memory eq "" ? "unknown" : $memory / 1024}] $failures]
close $report
set report ""
exit [expr {$failures > 0}]
