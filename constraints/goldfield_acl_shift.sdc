# Goldfield-ACL top, scan shift mode

# Shift clocks
# Both clock ports shift at 250 MHz from the tester, and scan_en stays free so that shift and capture are timed.
create_clock -name clk -period 4000 [get_ports clk]
create_clock -name ahb_hclk -period 4000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 60 [get_clocks {clk ahb_hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ahb_hclk}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port delays from the mean register arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival ahb_hclk]
set port_delay [expr {0.4 * 4000}]

# Core ports
set core_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_chains $chain
}
set core_inputs [get_ports [concat {seq_hdr_* seq_bubble_grant} [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat {seq_res_* seq_bubble_req} [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set_input_delay {*}$core_edge -max $port_delay $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $port_delay $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Fabric ports
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[35]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[35]}]
set_input_delay {*}$fabric_edge -max $port_delay $fabric_inputs
set_input_delay {*}$fabric_edge -min 0 $fabric_inputs
set_output_delay {*}$fabric_edge -max $port_delay $fabric_outputs
set_output_delay {*}$fabric_edge -min 0 $fabric_outputs

# Scan enable on both domains
set_input_delay {*}$core_edge -max $port_delay [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_edge -max $port_delay [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_edge -min 0 [get_ports scan_en] -add_delay

# Bound the reset release
# rst_n and ahb_hresetn reach only the clear pins of their two-flop reset synchronizers and are held high while shifting.
# Their release is bounded to one shift period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {rst_n ahb_hresetn}]
# Leave reset hold unchecked, because the second synchronizer flop takes an early release
set_false_path -hold -from [get_ports {rst_n ahb_hresetn}]

# Bound core to fabric crossings
# Chains never cross domains, so only the handshake's capture paths cross, each into a synchronizer or a qualified
# register, beside scan_en, which is also timed on its own clock. The tester gives the two clock ports no common
# phase, so they are bounded to one shift period.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ahb_hclk]
# Leave core to fabric hold unchecked, because the clocks have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks ahb_hclk]

# Bound fabric to core crossings
# The same handshake paths in the other direction, bounded to one shift period.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks clk]
# Leave fabric to core hold unchecked, because the clocks have no fixed phase
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]
