# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
puts "synthesis: $top into $out"

# Libraries, macros last because the first sets the units
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source under its own name and polarity, so that the
# register-level checks against the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $top {*}$::env(SYNTH_FILES)
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP)
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages

# Write netlist and reports
write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv
report_design_area > $out/area.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 20 > $out/timing.rpt
puts "synthesis: wrote $out/$top.v"
