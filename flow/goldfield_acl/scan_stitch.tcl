# Top scan chains

source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] outline.tcl]

# Find the clock port behind a register
# The walk goes back through clock gates to the port that drives the tree.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set net [[$driver findITerm CLK] getNet]
    }
    error "scan_stitch.tcl: no clock port behind [$inst getName]"
}

# Order a chain that starts and ends at its west end
# Registers below the spine's middle are walked east, those above it back west, so that both chain ends stay
# near the scan pins on the west edge. A synchronizer's first flop never ends a chain.
proc west_loop {flops middle} {
    set out {}
    set back {}
    foreach flop $flops {
        lassign $flop inst x y
        if {$y < $middle} {
            lappend out $flop
        } else {
            lappend back $flop
        }
    }
    set ordered [concat [lsort -integer -index 1 $out] [lsort -integer -decreasing -index 1 $back]]
    set ordered [lmap flop $ordered {lindex $flop 0}]
    if {[string match *meta* [[lindex $ordered end] getName]]} {
        set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
    }
    return $ordered
}

# Link scan_in, each QN to the next SI, and the last QN to scan_out
proc link_chain {block chain ordered} {
    set previous [scan_port_net $block "scan_in\[$chain\]"]
    foreach inst $ordered {
        set data_in [$inst findITerm SI]
        if {[$data_in getNet] ne "NULL"} {
            $data_in disconnect
        }
        $data_in connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }
    scan_connect_output $block "scan_out\[$chain\]" $previous
    set last [lindex $ordered end]
    puts "scan_stitch.tcl: chain $chain has [llength $ordered] flops, ending at [$last getName]"
    return [lmap inst $ordered {$inst getName}]
}

# Sort the scan flops by domain
set core {}
set fabric {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch [clock_port $inst] {
        clk {lappend core $flop}
        ahb_hclk {lappend fabric $flop}
        default {error "scan_stitch.tcl: [$inst getName] is on no known clock"}
    }
}

# Stitch chains 32 to 34 through the core domain
# The core flops are cut into three strips of equal count from west to east, one a chain.
set first_core_chain 32
set core_chains 3
set middle [expr {round(([lindex $spine_y 0] + [lindex $spine_y 1]) / 2.0 * $dbu)}]
set core [lsort -integer -index 1 $core]
set total [llength $core]
if {$total < $core_chains || ![llength $fabric]} {
    error "scan_stitch.tcl: $total core and [llength $fabric] fabric scan flops"
}
set top_chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip [lrange $core [expr {$chain * $total / $core_chains}] [expr {($chain + 1) * $total / $core_chains - 1}]]
    set index [expr {$first_core_chain + $chain}]
    dict set top_chains $index [link_chain $block $index [west_loop $strip $middle]]
}

# Stitch chain 35 through the fabric domain
dict set top_chains 35 [link_chain $block 35 [west_loop $fabric $middle]]

# Find the point at a given distance along the path from a start to a port
# The path runs from the start across to the port's height, then west along the spine.
proc path_point {start port distance} {
    lassign $start start_x start_y
    lassign $port port_x port_y
    set rise [expr {abs($port_y - $start_y)}]
    if {$distance <= $rise} {
        return [list $start_x [expr {$start_y + ($port_y > $start_y ? $distance : -$distance)}]]
    }
    set run [expr {$distance - $rise}]
    return [list [expr {$start_x + ($port_x > $start_x ? $run : -$run)}] $port_y]
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place a flop at a distance along the path from a chain end to its port
proc place_flop {block flop start port distance} {
    set master [$flop getMaster]
    set core [$block getCoreArea]
    lassign [path_point $start [box_centre [$port getBBox]] $distance] x y
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
}

# Count the hops of at most SCAN_PIPE_SPACING from a chain end to its port
proc pipeline_hops {block start port} {
    set target [box_centre [$port getBBox]]
    set length [expr {abs([lindex $target 0] - [lindex $start 0]) + abs([lindex $target 1] - [lindex $start 1])}]
    set spacing [expr {$::env(SCAN_PIPE_SPACING) * [$block getDbUnitsPerMicron]}]
    list [expr {max(1, int(ceil(double($length) / $spacing)))}] $length
}

# Make one pipeline flop
proc pipeline_flop {block name data clock} {
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx2_ASAP7_75t_L] $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    set output [odb::dbNet_create $block "${name}_q"]
    [$flop findITerm QN] connect $output
    return $flop
}

# Find the single input of a buffer
proc buffer_input {inst} {
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1} {
        error "scan_stitch.tcl: [$inst getName] is not a buffer"
    }
    lindex $inputs 0
}

# Splice flops between a chain's last net and its scan_out port
# The buffers that placement put between that net and the port stay. The one nearest the net, or else the port
# itself, moves to the last flop. A chain that ends at a slice pin gets its first flop beside that pin, 3 um
# into the spine.
proc pipeline_output {block chain net clock start at_slice} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    lassign [pipeline_hops $block $start $port] hops length
    set first [expr {$at_slice ? 0 : 1}]
    if {$first >= $hops} {
        return {}
    }
    set load $port
    set current [$port getNet]
    for {set depth 0} {[$current getName] ne [$net getName]} {incr depth} {
        set driver [$current getFirstOutput]
        if {$driver eq "NULL" || $depth > 100} {
            error "scan_stitch.tcl: scan_out\[$chain\] is not fed from [$net getName] through buffers"
        }
        set load [buffer_input [$driver getInst]]
        set current [$load getNet]
    }
    $load disconnect
    set previous $net
    set names {}
    for {set hop $first} {$hop < $hops} {incr hop} {
        set name "scan_out_pipe_${chain}_$hop"
        set flop [pipeline_flop $block $name $previous $clock]
        set previous [[$flop findITerm QN] getNet]
        set distance [expr {max($hop * $length / $hops, round(3.0 * [$block getDbUnitsPerMicron]))}]
        place_flop $block $flop $start $port $distance
        lappend names $name
    }
    $load connect $previous
    return $names
}

# Splice flops between a chain's scan_in port and its first pin
# The port's own buffer, where there is one, stays and feeds the first flop, while the buffers that placement
# put after it are removed. A chain that starts at a slice pin gets its last flop beside that pin.
proc pipeline_input {block chain head clock start at_slice} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    lassign [pipeline_hops $block $start $port] hops length
    set last [expr {$at_slice ? $hops : $hops - 1}]
    if {$last < 1} {
        return {}
    }
    set current [$head getNet]
    set removed {}
    for {set depth 0} {![llength [$current getBTerms]]} {incr depth} {
        set driver [$current getFirstOutput]
        if {$driver eq "NULL" || $depth > 100 || [llength [$current getITerms]] != 2} {
            error "scan_stitch.tcl: [[$head getInst] getName] is not fed from scan_in\[$chain\] through buffers"
        }
        lappend removed [list [$driver getInst] $current]
        set current [[buffer_input [$driver getInst]] getNet]
    }
    set feed [expr {[llength $removed] ? [[lindex $removed end 1] getName] : [$current getName]}]
    $head disconnect
    foreach entry [lrange $removed 0 end-1] {
        lassign $entry buffer net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    set previous [$block findNet $feed]
    set names {}
    for {set hop 1} {$hop <= $last} {incr hop} {
        set name "scan_in_pipe_${chain}_[expr {$hop - 1}]"
        set flop [pipeline_flop $block $name $previous $clock]
        set previous [[$flop findITerm QN] getNet]
        set distance [expr {max($length - $hop * $length / $hops, round(3.0 * [$block getDbUnitsPerMicron]))}]
        place_flop $block $flop $start $port $distance
        lappend names $name
    }
    $head connect $previous
    return $names
}

# Pipeline the slice chains
# A slice takes its scan_in pin about 290 ps before the clock and drives its scan_out pin about 250 ps after it
# at SS, while the top's scan ports keep 40 percent of the period outside, so no slice chain reaches the west
# edge in one core cycle. Plain flops on the chain's clock are placed along the path between each slice pin and
# its port, one beside the pin and then one every SCAN_PIPE_SPACING microns, so that every hop has a full
# cycle. They lie on the scan paths alone. Each drives QN, so every one inverts, as the scan flops do.
set chain_report {}
for {set slice 0} {$slice < 8} {incr slice} {
    set inst [$block findInst u_slice_$slice]
    set clock [[$inst findITerm clk] getNet]
    for {set lane 0} {$lane < 4} {incr lane} {
        set chain [expr {4 * $slice + $lane}]
        set head [$inst findITerm "scan_in\[$lane\]"]
        set heads [pipeline_input $block $chain $head $clock [box_centre [$head getBBox]] 1]
        set pin [$inst findITerm "scan_out\[$lane\]"]
        set tails [pipeline_output $block $chain [$pin getNet] $clock [box_centre [$pin getBBox]] 1]
        set order [list "scan_in\[$chain\]" {*}$heads "u_slice_$slice/scan_in\[$lane\]" \
            "u_slice_$slice/scan_out\[$lane\]" {*}$tails "scan_out\[$chain\]"]
        lappend chain_report [list $chain clk [expr {[llength $heads] + [llength $tails]}] $order]
        puts "scan_stitch.tcl: chain $chain through u_slice_$slice has [llength $heads] pipeline flops in and\
            [llength $tails] out"
    }
}

# Pipeline the top chains
dict for {chain flops} $top_chains {
    set first [$block findInst [lindex $flops 0]]
    set last [$block findInst [lindex $flops end]]
    set clock_name [clock_port $last]
    set clock [[$block findBTerm $clock_name] getNet]
    set heads [pipeline_input $block $chain [$first findITerm SI] $clock [box_centre [$first getBBox]] 0]
    set tails [pipeline_output $block $chain [[$last findITerm QN] getNet] $clock [box_centre [$last getBBox]] 0]
    set flops [concat $heads $flops $tails]
    set order [list "scan_in\[$chain\]" {*}$flops "scan_out\[$chain\]"]
    lappend chain_report [list $chain $clock_name [llength $flops] $order]
    puts "scan_stitch.tcl: chain $chain has [llength $heads] pipeline flops in and [llength $tails] out"
}

# Buffer each scan input that meets a flop directly
# Scan inputs whose chains start at the top have no load in the RTL, so the floorplan gave them no port buffer, and
# chain 35 starts beside its port with no pipeline flop between.
foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} {
        continue
    }
    set port_net [$bterm getNet]
    set loads [lmap term [$port_net getITerms] {
        expr {[string match BUF* [[[$term getInst] getMaster] getName]] ? [continue] : $term}
    }]
    if {![llength $loads]} {
        continue
    }
    set name "scan_in_buffer_[string map {[ "" ] ""} [$bterm getName]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $block "${name}_y"]
    foreach term $loads {
        $term disconnect
        $term connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    lassign [box_centre [$bterm getBBox]] x y
    set core [$block getCoreArea]
    $buffer setLocation [expr {max($x, [$core xMin])}] [expr {min(max($y, [$core yMin]), [$core yMax] - 270)}]
    $buffer setPlacementStatus PLACED
    puts "scan_stitch.tcl: [$bterm getName] buffered ahead of [llength $loads] pins"
}

# Write the chain report
# Every top flop that a chain lists inverts, and a slice chain adds its own flops between the two slice pins.
set report [open $::env(SCAN_CHAIN_REPORT) w]
puts $report "# chain clock top_flops elements from scan_in to scan_out"
foreach entry $chain_report {
    lassign $entry chain clock count order
    puts $report "$chain $clock $count [join $order]"
}
close $report
puts "scan_stitch.tcl: wrote $::env(SCAN_CHAIN_REPORT)"

# Build the scan enable tree
source [file join [file dirname [info script]] scan_enable.tcl]
