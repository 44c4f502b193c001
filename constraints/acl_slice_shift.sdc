# Match slice, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 60 [get_clocks clk]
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

# Shift enable is held high in sign-off only
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 1 [get_ports scan_en]
}

# Every port at 40% of the period
# The hold budgets are those of the functional mode, because the clock skew that they cover does not change
# with the period. The scan outputs keep their own, as in that mode.
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst cmp_valid cmp_bubble cmp_epoch cmp_src_prefix* cmp_dst_prefix* rule_valid rule_bubble rule_epoch rule_key* upd_valid upd_select upd_op* upd_table* upd_slot* upd_epoch upd_attr* upd_value* upd_mask* scan_en scan_in*}]
set data_outputs [get_ports {cmp_src_hit cmp_dst_hit cmp_src_class* cmp_dst_class* rule_hit rule_priority* rule_slot* upd_done upd_refused}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max 1600 $data_inputs
set_input_delay {*}$outside -min -20 $data_inputs
set_output_delay {*}$outside -max 1600 $data_outputs
set_output_delay {*}$outside -min -35 $data_outputs
set_output_delay {*}$outside -max 1600 $scan_outputs
set_output_delay {*}$outside -min -80 $scan_outputs
