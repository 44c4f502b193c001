# Match slice, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it is derated by 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Shift enable is held low in sign-off only, so that the flow also repairs shift paths
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Lookup and update ports
set outside [at_mean_arrival clk]
set lookup_inputs [get_ports {rst cmp_valid cmp_bubble cmp_epoch cmp_src_prefix* cmp_dst_prefix* rule_valid rule_bubble rule_epoch rule_key*}]
set update_inputs [get_ports {upd_valid upd_select upd_op* upd_table* upd_slot* upd_epoch upd_attr* upd_value* upd_mask*}]
set slice_outputs [get_ports {cmp_src_hit cmp_dst_hit cmp_src_class* cmp_dst_class* rule_hit rule_priority* rule_slot* upd_done upd_refused}]
set_input_delay {*}$outside -max 400 $lookup_inputs
set_input_delay {*}$outside -min -20 $lookup_inputs
set_input_delay {*}$outside -max 400 $update_inputs
set_input_delay {*}$outside -min -20 $update_inputs
set_output_delay {*}$outside -max 400 $slice_outputs
set_output_delay {*}$outside -min -35 $slice_outputs

# Scan ports
# The setup budget shrinks to 40% of the period. The scan outputs hold for 80 ps, because the top captures them
# on registers behind a long chain of delay cells, whose derate at SS outweighs the skew that the other ports see.
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max 283.6 $scan_inputs
set_input_delay {*}$outside -min -20 $scan_inputs
set_output_delay {*}$outside -max 283.6 $scan_outputs
set_output_delay {*}$outside -min -80 $scan_outputs

# The flow leaves the shift enable free, which would time its tree at the
# functional period. It only has to settle within a 4 ns shift cycle, so the
# flow gives it four cycles. Sign-off holds it by case analysis instead.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path -setup 4 -from $scan_inputs
  set_multicycle_path -hold 3 -from $scan_inputs
}
