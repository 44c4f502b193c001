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
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip [lrange $core [expr {$chain * $total / $core_chains}] [expr {($chain + 1) * $total / $core_chains - 1}]]
    link_chain $block [expr {$first_core_chain + $chain}] [west_loop $strip $middle]
}

# Stitch chain 35 through the fabric domain
link_chain $block 35 [west_loop $fabric $middle]
