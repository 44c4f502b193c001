# Scan enable tree

# Read the settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SCAN_EN_PITCH) * $dbu)}]
set group_size $::env(SCAN_EN_GROUP)
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set port [$block findBTerm scan_en]
set port_net [$port getNet]

# Collect the loads behind the buffers
set loads {}
set buffers {}
set pending [list $port_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            error "scan_enable.tcl: inverter [$inst getName] on scan_en"
        } else {
            lappend loads $term
        }
    }
}

# Remove the old buffers
foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}
foreach term $loads {
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
}

# Place a buffer centred on a point
proc place_buffer {block master name x y input} {
    set core [$block getCoreArea]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_y"]
    [$buffer findITerm Y] connect $output
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# Sort the loads into trunk segments
# Cells of a segment are grouped by height and then across, so that a group keeps to a few rows.
set segments {}
foreach term $loads {
    set box [[$term getInst] getBBox]
    if {[[[$term getInst] getMaster] isBlock]} {
        set box [$term getBBox]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set kind [expr {[[[$term getInst] getMaster] isBlock] ? "slice" : "cell"}]
    dict lappend segments [expr {$x / $pitch}] [list $term $x $y $kind]
}

# Build the trunk from the port eastward
# Functional mode holds scan_en at 0, so the flow's repairs never time it, and the buffers that they left made a
# chain of some 25 stages that reached the east slices 1.3 ns late in shift mode. The tree is built here instead.
# Repeaters stand every SCAN_EN_PITCH microns along the spine centre and each drives only the next repeater and a
# tap buffer beside it, and each tap drives the branch buffers of its segment, one for each group of up to
# SCAN_EN_GROUP nearby loads and one for each slice pin. A repeater that drove its branches and the next repeater
# too carried over 150 um of wire, and the trunk took 1.17 ns to the east slices (run top-check-5).
set spine_centre [expr {round(([lindex $spine_y 0] + [lindex $spine_y 1]) / 2.0 * $dbu)}]
set last_segment [tcl::mathfunc::max {*}[dict keys $segments]]
set feed $port_net
set trunk {}
for {set segment 0} {$segment <= $last_segment} {incr segment} {
    set x [expr {$segment * $pitch + $pitch / 2}]
    set feed [place_buffer $block $trunk_master "scan_en_trunk_$segment" $x $spine_centre $feed]
    lappend trunk [place_buffer $block $trunk_master "scan_en_tap_$segment" $x [expr {$spine_centre - 2 * $dbu}] $feed]
}

# Hang the branches off the trunk
set branches 0
dict for {segment entries} $segments {
    set trunk_net [lindex $trunk $segment]
    set cells [lsearch -all -inline -exact -index 3 $entries cell]
    set groups [lmap entry [lsearch -all -inline -exact -index 3 $entries slice] {list $entry}]
    set cells [lsort -integer -index 2 [lsort -integer -index 1 $cells]]
    for {set first 0} {$first < [llength $cells]} {incr first $group_size} {
        lappend groups [lrange $cells $first [expr {$first + $group_size - 1}]]
    }
    foreach group $groups {
        set x 0
        set y 0
        foreach entry $group {
            incr x [lindex $entry 1]
            incr y [lindex $entry 2]
        }
        set count [llength $group]
        set branch [place_buffer $block $branch_master "scan_en_branch_$branches" [expr {$x / $count}] \
            [expr {$y / $count}] $trunk_net]
        foreach entry $group {
            [lindex $entry 0] connect $branch
        }
        incr branches
    }
}

# Keep the tree's buffers from later repairs
# The repairs see scan_en held at 0, and left free they sized the tree down and strung its branches one after
# another. Its nets stay free, so that the repairs can still add buffers for slew and length.
foreach inst [$block getInsts] {
    if {[string match scan_en_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "scan_enable.tcl: [llength $loads] loads on [llength $trunk] trunk and $branches branch buffers,\
 [llength $buffers] old buffers removed"
