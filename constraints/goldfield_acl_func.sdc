# Goldfield-ACL top, functional mode

# Core clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name ahb_hclk -period 2000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 60 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 8 [get_clocks ahb_hclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan off
# Functional mode never shifts, so scan_en is held low here and left free only in the shift constraints.
set_case_analysis 0 [get_ports scan_en]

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

# Sequencer interface
set sequencer_inputs [get_ports {seq_hdr_* seq_bubble_grant}]
set sequencer_outputs [get_ports {seq_res_* seq_bubble_req}]
set_input_delay {*}$core_edge -max 461 $sequencer_inputs
set_input_delay {*}$core_edge -min 0 $sequencer_inputs
set_output_delay {*}$core_edge -max 461 $sequencer_outputs
set_output_delay {*}$core_edge -min 0 $sequencer_outputs

# AHB-Lite interface
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_edge -max 900 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 900 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Scan ports at 40 percent of their chain's clock
# Chains 0 to 34 run on clk and chain 35 on ahb_hclk. scan_en reaches both domains, so it gets a delay on each clock.
set core_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_edge -max [expr {0.4 * 709}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.4 * 709}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$fabric_edge -max [expr {0.4 * 2000}] [get_ports {scan_in[35]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$fabric_edge -max [expr {0.4 * 2000}] [get_ports {scan_out[35]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[35]}]
set_input_delay {*}$core_edge -max [expr {0.4 * 709}] [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_edge -max [expr {0.4 * 2000}] [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_edge -min 0 [get_ports scan_en] -add_delay

# Bound the reset release
# rst_n and ahb_hresetn assert asynchronously and reach only the clear pins of their two-flop reset synchronizers.
# Their release is bounded to one core period, which both synchronizers meet beside their pins. Each also gets a
# zero input delay on its own clock, so that no input is left without one, while the bound below sets the limit.
# The delay counts from the clock edge and not from the registers' mean arrival, because the bound is taken from
# the pin and the top's registers arrive as late as the slices' after the tree.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ahb_hclk 0 [get_ports ahb_hresetn]
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_n ahb_hresetn}]
# Leave reset hold unchecked, because the second synchronizer flop takes an early release
set_false_path -hold -from [get_ports {rst_n ahb_hresetn}]

# Bound core to fabric crossings
# Only acknowledge, busy and the result code cross. The code is held from one core cycle before the acknowledge
# rises and is sampled after the synchronized acknowledge, so one core period keeps it ahead of its qualifier.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ahb_hclk]
# Leave core to fabric hold unchecked, because the clocks have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks ahb_hclk]

# Bound fabric to core crossings
# Only the request and the fabric command register cross. The request is bounded to one core period.
set_max_delay 709 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks clk]
# The command register is loaded on the fabric edge that raises the request and is copied two core edges after
# the first synchronizer flop takes the request, so a bound of one and a half core periods keeps it ahead of its
# qualifier with half a period to spare. The register sits at the west end and the executor at the spine centre.
set_max_delay 1063 -ignore_clock_latency -from [get_cells {u_ahb_regs.command_*}] -to [get_clocks clk]
# Leave fabric to core hold unchecked, because the clocks have no fixed phase
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]
