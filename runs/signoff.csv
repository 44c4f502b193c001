name,figure,value
acl_slice,cell_area_um2,6953.99
acl_slice,core_area_um2,68067
acl_slice,die_area_um2,68075.3
acl_slice,hold_slack_ns,0.010575
acl_slice,period_ns,0.709
acl_slice,power_mw,160.979
acl_slice,setup_slack_ns,0.006091
acl_slice,synth_cells,29537
acl_slice,wire_length_um,1.06598e+06
