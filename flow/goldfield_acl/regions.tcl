# Station regions

source [file join [file dirname [info script]] outline.tcl]

# Name the regions
# Each region holds the registers of the instances that its patterns name, and other cells may share it. It is
# centred on an x position (or starts at the west edge) and spans the strip or the spine, less a band along
# the slices that is left for buffers and the clock tree. Its width follows the area of its registers.
# The executor stands beside the spine centre and not at the west end with the AHB block. Its single-cycle
# paths to the spine (update answers, drain, pattern_running to seq_bubble_req) missed by 800 ps at SS across
# 500 um, while the handshake that it has with the AHB block carries no logic and is bounded at one core period.
set band 1.35
set strip_rows [list $row_height [expr {$south_y - $band}]]
set spine_rows [list [expr {[lindex $spine_y 0] + $band}] [expr {[lindex $spine_y 1] - $band}]]
set middle [expr {$die_width / 2.0}]
set fill 0.35
set regions [list \
    port_strip   $middle                $strip_rows 90 {u_port_in.* u_port_out.*} \
    spine_centre $middle                $spine_rows 40 {u_spine.* u_reset_sync_core.*} \
    executor     [expr {$middle - 45}]  $spine_rows 40 {u_executor.*} \
    station_west [lindex $channel_x 0]  $spine_rows 40 {u_station_west.*} \
    station_east [lindex $channel_x 2]  $spine_rows 40 {u_station_east.*} \
    ahb          west                   $spine_rows 40 {u_ahb_regs.* u_reset_sync_fabric.*}]

# Collect the registers of a region
# Logic between registers is left free, because synthesis may put a module's border inverter on the far side of a
# path, and holding it in its module's region made the path cross the spine three times.
proc region_members {block patterns} {
    set members {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }
    return $members
}

# Build each region
foreach {name anchor rows least_width patterns} $regions {
    set members [region_members $block $patterns]
    if {![llength $members]} {
        error "regions.tcl: no register matches $patterns for $name"
    }
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    lassign $rows low high
    set width [expr {max($least_width, $area / (($high - $low) * $fill))}]
    if {$anchor eq "west"} {
        set left $west_x
    } else {
        set left [round_down [expr {$anchor - $width / 2.0}] $site_width]
    }
    set right [round_up [expr {$left + $width}] $site_width]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "regions.tcl: %s holds %d registers (%.1f um2) in x %.2f to %.2f, y %.2f to %.2f" \
        $name [llength $members] $area $left $right $low $high]
}

# Keep the middle channel's mouth clear
# About 1,000 nets of the header and result trunk turn from the middle channel into the spine there. With cells
# at the mouth (100 in a 6 um square), global routing overflowed at 140% of capacity and detailed routing left 400
# violations. Kept out of the spine by a soft blockage alone, 57 cells, mostly inverters, were then legalized into
# the top of the channel, whose vertical tracks overflowed in turn. The top 20 um of the channel are therefore
# closed to cells but for 2 um along each slice, where the rows' end caps stand, and the spine beside the mouth
# gets a soft blockage.
set mouth_x [lindex $channel_x 1]
set channel_half [expr {$channel_width / 2.0}]
set mouth_half_width [expr {$channel_half + 12.0}]
odb::dbBlockage_create $block \
    [expr {round(($mouth_x - $channel_half + 2.0) * $dbu)}] [expr {round(([lindex $spine_y 0] - 20.0) * $dbu)}] \
    [expr {round(($mouth_x + $channel_half - 2.0) * $dbu)}] [expr {round([lindex $spine_y 0] * $dbu)}]
set mouth [odb::dbBlockage_create $block \
    [expr {round(($mouth_x - $mouth_half_width) * $dbu)}] [expr {round([lindex $spine_y 0] * $dbu)}] \
    [expr {round(($mouth_x + $mouth_half_width) * $dbu)}] [expr {round(([lindex $spine_y 0] + 8.0) * $dbu)}]]
$mouth setSoft
puts [format "regions.tcl: middle channel closed to cells from y %.2f, its mouth kept clear in x %.2f to %.2f" \
    [expr {[lindex $spine_y 0] - 20.0}] [expr {$mouth_x - $mouth_half_width}] [expr {$mouth_x + $mouth_half_width}]]
