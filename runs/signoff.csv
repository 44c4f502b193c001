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
goldfield_acl,cell_area_um2,2604.82
goldfield_acl,core_area_um2,633119
goldfield_acl,die_area_um2,633119
goldfield_acl,excepted_endpoints,6939
goldfield_acl,exceptions,14
goldfield_acl,hold_slack_ns,-0.006787
goldfield_acl,max_delays_ns,5.772
goldfield_acl,period_ns,0.709
goldfield_acl,power_mw,12.8246
goldfield_acl,setup_slack_ns,-0.549033
goldfield_acl,synth_cells,6713
goldfield_acl,timed_endpoints,21784
goldfield_acl,wire_length_um,911359
