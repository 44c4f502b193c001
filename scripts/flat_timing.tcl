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
set views [expr {!$alone && [setting FLAT_SLICES netlist] eq "view"}]
set slice_netlist [expr {$views ? "" : [setting SLICE_NETLIST]}]
set slice_spef [expr {$views ? "" : [setting SLICE_SPEF]}]
set top_netlist [expr {$alone ? "" : [setting TOP_NETLIST]}]
set top_spef [expr {$alone ? "" : [setting TOP_SPEF]}]
set out [setting FLAT_OUT]
set reports [setting FLAT_REPORTS timing]
set label ${mode}_${corner}
file mkdir $out
set report [open $out/report.txt w]
say "flat: $design, mode $mode, corner $corner[expr {$views ? ", slices by their timing view" : ""}]"
foreach file [concat $libs $sdcs $slice_netlist $slice_spef $top_netlist $top_spef] {
    if {![file readable $file]} {
        stop "no file $file"
    }
}
say "flat: [llength $libs] libraries, from [lindex $libs 0]"
foreach file [concat $sdcs $slice_netlist $slice_spef $top_netlist $top_spef] {
    say "flat: input $file"
}

# Name the corner where a report selects it by name
set scene [setting FLAT_SCENE none]
if {$scene ne "none"} {
    define_corners $scene
}

# Read the libraries of this corner, the kit's first, since the first sets the units
foreach lib $libs {
    read_liberty $lib
}

# Link both levels
if {!$views} {
    read_verilog $slice_netlist
}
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
    foreach slice [expr {$views ? {} : $slices}] {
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
    set inside [expr {$alone || (!$views && [lindex [split $driver /] 0] in $slices)}]
    if {!$inside && $object ne ""} {
        set loads [llength [get_fanout -from $object -pin_levels 1]]
        set cell [expr {[string first / $driver] < 0 ? "" : [get_property [get_cells -of_objects $object] ref_name]}]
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
# The slice's constraints hold scan_en by case analysis only under a sign-off mode. The slice alone is read in
# that mode where the top holds scan_en too (func), and without it where the top leaves scan_en free (shift),
# so that both time the same ports.
set ::clock_tree_built 1
if {$alone && [setting FLAT_SIGNOFF_MODE yes] eq "yes"} {
    set ::env(SIGNOFF_MODE) $mode
}

# Count the top's port delays from the top's own registers
# The top's constraints count them from the mean clock arrival of the top's registers, since the top is timed
# against the slices' views. Flat, that mean would take in every slice register as well. The cells behind each
# slice's clock pin are disabled while the constraints are read, and enabled again after.
# With the views, this timer takes each slice's clock pin for a register, since the view has setup and hold
# checks on it, and the mean then moved 0.9 ps early at SS (release 1.2), where sign-off, which leaves macros
# out, took the same register as flat timing. The tap that drives each slice's clock pin, and nothing else, is
# disabled instead.
set clock [setting FLAT_PORT_CLOCK clk]
set clock_pin [setting SLICE_CLOCK_PIN clk]
set slice_roots {}
if {!$alone && !$views} {
    foreach slice $slices {
        lappend slice_roots {*}[get_pins -of_objects [get_nets $slice/$clock_pin] -filter "is_hierarchical == 0 && direction == input"]
    }
    if {[llength $slice_roots] < [llength $slices]} {
        stop "found [llength $slice_roots] cells behind the clock pins of [llength $slices] slices"
    }
    set_disable_timing $slice_roots
} elseif {!$alone} {
    foreach slice $slices {
        set net [get_nets -of_objects [get_pins $slice/$clock_pin]]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $drivers] != 1 || [llength $loads] != 1} {
            stop "the clock pin of $slice shares its net with [expr {[llength $drivers] + [llength $loads] - 1}] other pins"
        }
        lappend slice_roots {*}[get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
    }
    set_disable_timing $slice_roots
}
foreach sdc $sdcs {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Name the register that the port delays count from
if {!$alone} {
    set reference [at_mean_arrival $clock]
    if {[llength $reference] != 4} {
        stop "no reference register for the port delays on $clock: $reference"
    }
    set reference_pin [get_full_name [lindex $reference 3]]
    set reference_mean [mean_clock_arrival $clock]
}
if {[llength $slice_roots]} {
    unset_disable_timing $slice_roots
}
if {!$alone} {
    say [format "flat: port delays on %s count from %s, nearest the mean arrival of the top's registers (%.1f ps)" \
        $clock $reference_pin $reference_mean]
}

# Derate the SRAMs by 10 percent, because they have a typical view only
# The slice's own constraints do this. The top's constraints can't, since the top is timed against the
# slice's timing view, where no SRAM appears.
if {!$alone && !$views} {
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
    set registers [all_registers -cells]
    if {!$alone && !$views} {
        foreach slice $slices {
            set pins [get_pins -of_objects [get_cells $slice]]
            set cells {}
            foreach cell $registers {
                if {[string match "$slice/*" [get_full_name $cell]]} {
                    lappend cells $cell
                }
            }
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
    } elseif {$alone} {
        set cells $registers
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

# Return the rising clock arrival at a clock pin, midway between early and late, or an empty string
proc clock_midpoint {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![timed $early] || ![timed $late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Tell whether a time is finite
proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
}

# Report the sequencer ports against the reference that the top's constraints give them
if {"ports" in $reports} {
    if {$alone} {
        stop "the port report needs the top"
    }
    set prefix [setting FLAT_PORT_PREFIX seq_]
    set inputs [get_ports -quiet -filter "direction == input" ${prefix}*]
    set outputs [get_ports -quiet -filter "direction == output" ${prefix}*]
    if {![llength $inputs] || ![llength $outputs]} {
        stop "no input or no output port matches ${prefix}*"
    }

    # Report setup and hold at the ports
    say "flat: timing the ${prefix}* ports"
    foreach {side search} [list in [list -from $inputs] out [list -to $outputs]] {
        foreach {check delay} {setup max hold min} {
            set path [worst_path {*}$search -path_delay $delay]
            set name ${label}_port_${side}_${check}_ps
            if {$path eq ""} {
                figure $name "no timed path" >= 0
            } else {
                figure $name [get_property $path slack] >= 0
                say "path $check [path_line $path]"
            }
        }
    }

    # Report the port registers against the top's mean arrival
    set times {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to $outputs -startpoints_only -only_cells]] {
        if {[get_full_name $cell] eq ""} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            set time [clock_midpoint $pin]
            if {$time ne ""} {
                lappend times $time
            }
        }
    }
    if {![llength $times]} {
        stop "no clock arrival at the registers of the ${prefix}* ports"
    }
    say "flat: [llength $times] registers at the ${prefix}* ports"
    figure ${label}_port_register_offset_ps [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $reference_mean}]
    figure ${label}_port_register_earliest_ps [expr {[tcl::mathfunc::min {*}$times] - $reference_mean}]
    figure ${label}_port_register_latest_ps [expr {[tcl::mathfunc::max {*}$times] - $reference_mean}]

    # Compare with the top timed against the slices' views
    # Both read the same top netlist, extraction and constraints, so only the slices' load on their taps may
    # set them apart.
    set top_report [setting FLAT_TOP_REPORT none]
    if {$top_report ne "none"} {
        if {![file readable $top_report]} {
            stop "no report of the top alone at $top_report"
        }
        set file [open $top_report]
        set text [read $file]
        close $file
        if {![regexp -line {^flat: port delays on \S+ count from (\S+),} $text -> top_reference]} {
            stop "no reference register in $top_report"
        }
        say "flat: the top alone counts its port delays from $top_reference"
        set tolerance [setting FLAT_PORT_TOLERANCE 1.0]
        foreach side {in out} {
            foreach check {setup hold} {
                set name ${label}_port_${side}_${check}_ps
                if {![regexp -line "^figure $name (\\S+)" $text -> top_value] || ![string is double -strict $top_value]} {
                    stop "no figure $name in $top_report"
                }
                set flat_value [dict get $values $name]
                if {![string is double -strict $flat_value]} {
                    figure ${label}_port_${side}_${check}_gap_ps "no flat figure" <= $tolerance
                    continue
                }
                say [format "flat: %s %.1f ps flat, %.1f ps with the slices' views" $name $flat_value $top_value]
                figure ${label}_port_${side}_${check}_gap_ps [expr {abs($flat_value - $top_value)}] <= $tolerance
            }
        }
    }
}

# Write the slack of every port of the slice alone, against its port budgets
if {"slacks" in $reports} {
    if {!$alone} {
        stop "port slacks are written for the slice alone"
    }

    # Count the slacks from the mean register arrival
    # The port delays name the register nearest the mean, and the timer takes that register's late arrival for
    # setup and its early arrival for hold. That favours outputs and penalizes inputs by half the register's
    # early to late spread (24 ps at SS), so the slacks are moved back to the mean that the budgets count from.
    set reference [at_mean_arrival $clock]
    if {[llength $reference] != 4} {
        stop "no reference register for the port delays on $clock: $reference"
    }
    set reference_pin [lindex $reference 3]
    set mean [mean_clock_arrival $clock]
    set late [expr {[get_property $reference_pin arrival_max_rise] - $mean}]
    set early [expr {$mean - [get_property $reference_pin arrival_min_rise]}]
    if {![timed $late] || ![timed $early] || $late < 0 || $early < 0} {
        stop "no early and late clock arrival at [get_full_name $reference_pin]"
    }
    say [format "flat: port slacks count from the mean register arrival (%.1f ps), %.1f ps before the late and %.1f ps after the early arrival at %s" \
        $mean $late $early [get_full_name $reference_pin]]

    set file [open $out/port_slacks.txt w]
    puts $file "# port setup_slack_ps hold_slack_ps"
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name eq [setting SLICE_CLOCK_PIN clk]} {
            continue
        }
        set sign [expr {[get_property $port direction] eq "input" ? 1 : -1}]
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        if {[timed $setup]} {
            set setup [expr {$setup + $sign * $late}]
        }
        if {[timed $hold]} {
            set hold [expr {$hold + $sign * $early}]
        }
        puts $file "$name $setup $hold"
    }
    close $file
    say "flat: port slacks in $out/port_slacks.txt"
}

# Report each slice's ports against the slice port budgets
# A port's margin is its flat slack less its slack in the slice alone, where the slice's own constraints set
# the budgets. Both take the same paths inside the slice, so the difference is what the placement gives or
# takes against the budget, with the derates and common clock path counted as the timer counts them. A flat
# input is read at its first cells inside the slice and an output at the slice's own driver.
if {"budgets" in $reports} {
    if {$alone || $views} {
        stop "the budget table needs the slices' netlists"
    }
    set slacks_file [setting FLAT_ALONE_SLACKS]
    if {![file readable $slacks_file]} {
        stop "no port slacks of the slice alone at $slacks_file"
    }
    set file [open $slacks_file]
    set budgeted [dict create]
    foreach line [split [read $file] \n] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 3} {
            stop "unparsed line in $slacks_file: $line"
        }
        dict set budgeted [lindex $line 0] [list setup [lindex $line 1] hold [lindex $line 2]]
    }
    close $file
    say "flat: slice ports against the slack of the slice alone in $slacks_file"
    set own_budget [setting FLAT_OWN_BUDGET_PORTS scan_en]
    set held [setting FLAT_HELD_PORTS scan_en]

    # Measure every port of every slice
    set table [open $out/budgets.txt w]
    puts $table "# kind mode corner slice check margin_ps port flat_slack_ps"
    set every [open $out/budget_ports.txt w]
    puts $every "# mode corner slice check margin_ps port flat_slack_ps alone_slack_ps"
    set unmatched 0
    foreach slice $slices {
        set worst [dict create]
        set count [dict create in 0 out 0]
        set untimed {}
        set misses 0
        foreach pin [get_pins -of_objects [get_cells $slice]] {
            set port [get_property $pin name]
            if {$port eq $clock_pin} {
                continue
            }
            if {![dict exists $budgeted $port]} {
                stop "no slack of the slice alone at $port"
            }
            # The functional mode holds scan_en at 0 by case analysis, so it is a constant at every slice pin
            if {$mode eq "func" && $port in $held} {
                continue
            }
            set net [get_nets -quiet $slice/$port]
            if {[llength $net] != 1} {
                stop "no net $slice/$port inside the slice"
            }
            set side [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
            if {$side eq "in"} {
                set cells [get_pins -of_objects $net -filter "is_hierarchical == 0 && direction == input"]
            } else {
                set cells [get_pins -of_objects $net -filter "is_hierarchical == 0 && direction == output"]
            }
            if {![llength $cells]} {
                stop "no cell at $slice/$port inside the slice"
            }
            set margins {}
            foreach {check property} {setup slack_max hold slack_min} {
                set flat {}
                foreach cell $cells {
                    set value [get_property $cell $property]
                    if {[timed $value]} {
                        lappend flat $value
                    }
                }
                set alone_slack [dict get $budgeted $port $check]
                # In shift mode scan_en has the specification's own split (section Scan enable) in place of the
                # generic 40% budget: the slice's part is judged by the slice budget check, so here it must
                # only close end to end, flat
                if {$mode eq "shift" && $port in $own_budget} {
                    set alone_slack 0.0
                }
                if {[llength $flat] && [timed $alone_slack]} {
                    set flat [tcl::mathfunc::min {*}$flat]
                    lappend margins $check [list [expr {$flat - $alone_slack}] $flat]
                } elseif {[llength $flat] || [timed $alone_slack]} {
                    incr unmatched
                    say "flat: $slice/$port $check timed [expr {[llength $flat] ? "flat" : "alone"}] only"
                }
            }
            if {![llength $margins]} {
                lappend untimed $port
                continue
            }
            dict incr count $side
            foreach {check values} $margins {
                lassign $values margin flat
                set key ${side}_${check}
                if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $margin $port $flat]
                }
                puts $every [format "%s %s %s %s %.1f %s %.1f %.1f" $mode $corner $slice $key $margin $port $flat \
                    [expr {$flat - $margin}]]
                if {$margin < 0} {
                    incr misses
                    puts $table [format "miss %s %s %s %s %.1f %s %.1f" $mode $corner $slice $key $margin $port $flat]
                }
            }
        }

        # Report the worst port of each check
        say [format "flat: %s, %d inputs and %d outputs timed, %d misses, untimed on both sides: %s" $slice \
            [dict get $count in] [dict get $count out] $misses [expr {[llength $untimed] ? [join $untimed {, }] : "none"}]]
        foreach key {in_setup in_hold out_setup out_hold} {
            if {![dict exists $worst $key]} {
                stop "no timed port of $slice for $key"
            }
            lassign [dict get $worst $key] margin port flat
            figure ${label}_${slice}_budget_${key}_ps $margin >= 0
            say [format "port %s %s/%s, flat slack %.1f ps" $key $slice $port $flat]
            puts $table [format "worst %s %s %s %s %.1f %s %.1f" $mode $corner $slice $key $margin $port $flat]
        }
    }
    close $table
    close $every
    if {$unmatched} {
        stop "$unmatched port checks timed on one side only"
    }
}

# Report the H-tree against the slices' views
# The stage report's own script runs here on the routed top, with the top's extraction, one corner a session.
if {"htree" in $reports} {
    if {!$views} {
        stop "the H-tree report times the top against the slices' views"
    }
    set stage [setting FLAT_STAGE final]
    set spef $top_spef
    source [setting HTREE_REPORT_TCL]
    incr failures $htree_failures
}

# Write the H-tree's stage lines in the same session
if {"stages" in $reports} {
    if {!$views} {
        stop "the H-tree stage lines time the top against the slices' views"
    }
    set htree_clock [setting HTREE_CLOCK]
    set corner [setting FLAT_SCENE]
    source [file join [file dirname [info script]] htree_stages.tcl]
}

# Report the clock tree in the same session
if {"clock" in $reports} {
    if {$alone || $views} {
        stop "the clock report needs the slices' netlists"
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
