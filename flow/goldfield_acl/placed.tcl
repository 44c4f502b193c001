# Placed top report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Report the design
report_design_area
set block [ord::get_db_block]
set cells 0
set slices 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr slices
    } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
        incr cells
    }
}
puts "placed: $slices slices, $cells standard cells"

# Report slack at each corner
foreach corner {slow fast} {
    puts "placed: $corner setup worst slack [format %.1f [worst_slack -max -corner $corner]] ps"
    puts "placed: $corner hold worst slack [format %.1f [worst_slack -min -corner $corner]] ps"
}
report_tns
report_wns

# Report the scan paths of each chain
# Paths from the chain's scan_in port and input pipeline flops, and into its output pipeline flops and scan_out
# port, at the slow corner.
for {set chain 0} {$chain < 36} {incr chain} {
    set into [concat [get_ports "scan_in\[$chain\]"] [get_pins -quiet "scan_in_pipe_${chain}_*/CLK"]]
    set toward [concat [get_ports "scan_out\[$chain\]"] [get_pins -quiet "scan_out_pipe_${chain}_*/D"]]
    set line "placed: chain $chain"
    foreach {label direction pins} [list from -from $into to -to $toward] {
        set path [lindex [find_timing_paths $direction $pins -path_delay max -corner slow -sort_by_slack] 0]
        append line " $label [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]"
    }
    puts "$line ps"
}

# Report the worst paths outside the scan paths
# Slice chains pass the top from scan_in to the slice and from the slice through the pipeline flops to scan_out,
# so those paths are reported apart.
set shown 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set scan [expr {[string match scan_* $from] || [string match scan_* $to]}]
    if {!$scan && [llength [get_pins -quiet $to]] && [string match u_slice_* $from]} {
        set scan [string match *scan_out* [get_full_name [get_property [lindex [get_property $path points] 1] pin]]]
    }
    if {$scan} {
        continue
    }
    if {$shown == 0} {
        puts "placed: slow setup worst slack outside scan [format %.1f [get_property $path slack]] ps"
    }
    puts [format "placed: path %.1f ps %s to %s" [get_property $path slack] $from $to]
    if {[incr shown] >= 15} {
        break
    }
}

# Report the neighbour paths of each slice
# Station to slice port and slice port to station, against the slice's own view, setup at the slow corner and
# hold at the fast one. Scan ports are left out.
for {set slice 0} {$slice < 8} {incr slice} {
    set pins [get_pins -of_objects [get_cells u_slice_$slice] -filter "name !~ scan_*"]
    set inputs [get_pins $pins -filter "direction == input"]
    set outputs [get_pins $pins -filter "direction == output"]
    set line "placed: u_slice_$slice"
    foreach {label through pins} [list into -to $inputs out_of -through $outputs] {
        foreach {check delay corner} {setup max slow hold min fast} {
            set path [lindex [find_timing_paths $through $pins -path_delay $delay -corner $corner] 0]
            set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
            append line " $label $check $slack"
        }
    }
    puts "$line ps"
}
