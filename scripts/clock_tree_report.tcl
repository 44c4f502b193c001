# Clock skew and insertion across both levels

# Read the limits, judged at the corners named
set clock [setting CLOCK_NAME clk]
set slow_corner [setting CLOCK_SLOW_CORNER ss]
set fast_corner [setting CLOCK_FAST_CORNER ff]
set skew_limit [setting CLOCK_SKEW_LIMIT 120]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 650]
# The split of the insertion is the specification's (section Clock tree): 320 ps to a tap, 320 ps from it
set tap_limit [setting CLOCK_TAP_LIMIT 320]
set inside_limit [setting CLOCK_INSIDE_LIMIT 320]
set spread_limit [setting CLOCK_TAP_SPREAD_LIMIT 10]
# The SRAM lead's limit on sign-off's parasitics is the specification's (section Clock tree): what the worst SRAM
# input's hold at FF leaves of the lead, plus the 10 ps allowance
set lead_limit [setting SRAM_LEAD_LIMIT 18]
set station_cells [setting STATION_CELLS {u_station_* u_spine.*}]
set clock_pin [setting SLICE_CLOCK_PIN clk]
say "clock: $clock at corner $corner"

# Give a limit only at the corner where it binds
proc at_corner {name relation limit} {
    expr {$::corner eq $name ? [list $relation $limit] : {}}
}

# Return the arrival of the clock's rising edge at a pin, midway between early and late
# The midpoint leaves the 5 percent derates out, as the flow's stage reports do.
proc clock_arrival {pin} {
    set pattern [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $::clock]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp $pattern $text -> early late]} {
        stop "no rising arrival of $::clock at [get_full_name $pin]: [string trim $text]"
    }
    expr {($early + $late) / 2.0}
}

# Reduce a list of arrivals
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc largest {values} {
    tcl::mathfunc::max {*}$values
}

proc smallest {values} {
    tcl::mathfunc::min {*}$values
}

# Sort the clock pins of the domain into flops and SRAMs, at the top and in each slice
# Clock gates are no sinks of the tree and are left out.
set arrivals [dict create]
set memories [dict create]
set stations {}
foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_clock_gate]} {
        continue
    }
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner ni $slices} {
        set owner top
    }
    set kind [expr {[get_property $instance is_memory] ? "sram" : "flop"}]
    if {$kind eq "sram"} {
        dict lappend memories $owner $instance
    }
    set time [clock_arrival $pin]
    dict lappend arrivals $owner,$kind $time
    if {$owner eq "top" && $kind eq "flop"} {
        set name [get_full_name $instance]
        foreach pattern $station_cells {
            if {[string match $pattern $name]} {
                dict lappend arrivals station,[lindex [split $name .] 0] $time
                lappend stations $time
                break
            }
        }
    }
}
foreach owner [concat top $slices] {
    foreach kind [expr {$owner eq "top" ? "flop" : "flop sram"}] {
        if {![dict exists $arrivals $owner,$kind]} {
            stop "no $kind clock pins of $clock in $owner"
        }
    }
}
if {![llength $stations]} {
    stop "no station registers match $station_cells"
}
set slice_flops [concat {*}[lmap slice $slices {dict get $arrivals $slice,flop}]]
set flops [concat [dict get $arrivals top,flop] $slice_flops]
say [format "clock: %d flops at the top, %d in the slices, %d SRAM clock pins" \
    [llength [dict get $arrivals top,flop]] [llength $slice_flops] \
    [llength [concat {*}[lmap slice $slices {dict get $arrivals $slice,sram}]]]]

# Report skew over every flop of both levels, and the insertion from the clock port
figure ${label}_clock_skew_ps [expr {[largest $flops] - [smallest $flops]}] <= $skew_limit
figure ${label}_clock_insertion_ps [largest $flops] {*}[at_corner $slow_corner <= $insertion_limit]
figure ${label}_clock_earliest_ps [smallest $flops]
figure ${label}_top_clock_skew_ps [expr {[largest [dict get $arrivals top,flop]] - [smallest [dict get $arrivals top,flop]]}]

# Report each slice's tap, the insertion inside it and its SRAM clock lead
# The tap is the latest arrival at the cells that the slice's clock pin drives, so it holds the short wire
# from the pin to them.
set taps {}
foreach slice $slices {
    set leaves [get_pins -of_objects [get_nets $slice/$clock_pin] -filter "is_hierarchical == 0 && direction == input"]
    if {![llength $leaves]} {
        stop "no cell behind $slice/$clock_pin"
    }
    set tap [largest [lmap pin $leaves {clock_arrival $pin}]]
    lappend taps $tap
    set inside [dict get $arrivals $slice,flop]
    set srams [dict get $arrivals $slice,sram]
    figure ${label}_${slice}_clock_tap_ps $tap {*}[at_corner $slow_corner <= $tap_limit]
    figure ${label}_${slice}_clock_inside_ps [expr {[largest $inside] - $tap}] {*}[at_corner $slow_corner <= $inside_limit]
    figure ${label}_${slice}_clock_skew_ps [expr {[largest $inside] - [smallest $inside]}]
    figure ${label}_${slice}_sram_lead_ps [expr {[mean $inside] - [largest $srams]}] {*}[at_corner $fast_corner >= $lead_limit]
    figure ${label}_${slice}_sram_lead_most_ps [expr {[mean $inside] - [smallest $srams]}]
    # The hold slack of the slice's worst SRAM input, from which the lead's limit is derived (specification,
    # section Clock tree)
    set inputs [get_pins -of_objects [dict get $memories $slice] -filter "direction == input && is_clock == 0"]
    if {![llength $inputs]} {
        stop "no SRAM input pins in $slice"
    }
    set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        stop "no hold check at the SRAM inputs of $slice"
    }
    set worst [lindex $paths 0]
    figure ${label}_${slice}_sram_input_hold_ps [get_property $worst slack]
    say "clock: $slice worst SRAM input hold at [get_full_name [get_property $worst endpoint]]"
}
figure ${label}_clock_tap_spread_ps [expr {[largest $taps] - [smallest $taps]}] <= $spread_limit

# Report the stations against the slices' mean register arrival
set slice_mean [mean $slice_flops]
figure ${label}_slice_flop_mean_ps $slice_mean
figure ${label}_station_offset_ps [expr {[mean $stations] - $slice_mean}]
figure ${label}_station_earliest_ps [expr {[smallest $stations] - $slice_mean}]
figure ${label}_station_latest_ps [expr {[largest $stations] - $slice_mean}]
foreach key [lsort [dict keys $arrivals station,*]] {
    set group [lindex [split $key ,] 1]
    figure ${label}_${group}_offset_ps [expr {[mean [dict get $arrivals $key]] - $slice_mean}]
}
