# Pin placement

source [file join [file dirname [info script]] outline.tcl]

# List the bits of a port in index order
proc port_bits {block name} {
    set found {}
    set length [string length $name]
    foreach bterm [$block getBTerms] {
        set bit [$bterm getName]
        if {$bit eq $name} {
            return [list $bit]
        }
        if {[string range $bit 0 $length] eq "$name\["} {
            lappend found [list [string range $bit $length+1 end-1] $bit]
        }
    }
    if {![llength $found]} {
        error "pins.tcl: no port $name"
    }
    lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

# Order the south edge
# The sequencer ports are centred on clk at the middle of the die, below the middle channel. The result and
# the source fields stand west of clk, the destination fields east of it.
set south {}
foreach name {seq_bubble_req seq_res_valid seq_res_hit seq_res_rule seq_hdr_src_prefix seq_hdr_next_header
              seq_hdr_src_port seq_hdr_tcp_flags seq_hdr_valid clk rst_n seq_bubble_grant seq_hdr_ingress_port
              seq_hdr_traffic_class seq_hdr_dst_port seq_hdr_dst_prefix} {
    lappend south {*}[port_bits $block $name]
}

# Order the west edge
# Scan and AHB-Lite ports stand within the spine, chains of the south row below the AHB-Lite ports and
# chains of the north row above them.
proc chain_bits {chains} {
    set bits {}
    foreach chain $chains {
        lappend bits "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $bits
}
set south_chains {}
set north_chains {}
for {set slice 0} {$slice < 8} {incr slice} {
    for {set chain [expr {4 * $slice}]} {$chain < 4 * $slice + 4} {incr chain} {
        if {$slice % 2} {
            lappend north_chains $chain
        } else {
            lappend south_chains $chain
        }
    }
}
set west [chain_bits [concat $south_chains {32 33 34}]]
foreach name {scan_en ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_haddr ahb_hwdata ahb_hclk ahb_hresetn
              ahb_hrdata ahb_hreadyout ahb_hresp} {
    lappend west {*}[port_bits $block $name]
}
lappend west {*}[chain_bits [concat 35 $north_chains]]

# Place the south edge on M5
set south_pitch 0.384
set centre [lsearch -exact $south clk]
set middle [expr {$die_width / 2.0}]
for {set i 0} {$i < [llength $south]} {incr i} {
    set x [expr {$middle + ($i - $centre) * $south_pitch}]
    place_pin -pin_name [lindex $south $i] -layer M5 -location [list $x 0] -force_to_die_boundary
}

# Place the west edge on M4 and M6
# Neighbouring pins alternate between the two layers, so each layer carries a pin every 0.384 um.
set west_pitch 0.192
set spine_middle [expr {([lindex $spine_y 0] + [lindex $spine_y 1]) / 2.0}]
set first_y [expr {$spine_middle - ([llength $west] - 1) * $west_pitch / 2.0}]
for {set i 0} {$i < [llength $west]} {incr i} {
    set y [expr {$first_y + $i * $west_pitch}]
    set layer [expr {$i % 2 ? "M6" : "M4"}]
    place_pin -pin_name [lindex $west $i] -layer $layer -location [list 0 $y] -force_to_die_boundary
}

# Check that every port was placed
set placed [llength [lsort -unique [concat $south $west]]]
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$placed != $ports} {
    error "pins.tcl: placed $placed pins, the design has $ports ports"
}
puts "pins.tcl: [llength $south] pins on the south edge, [llength $west] on the west edge"
