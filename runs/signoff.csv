name,figure,value
acl_slice,cell_area_um2,6934.19
acl_slice,core_area_um2,68067
acl_slice,die_area_um2,68075.3
acl_slice,excepted_endpoints,0
acl_slice,exceptions,2
acl_slice,hold_slack_ns,0.004286
acl_slice,period_ns,0.709
acl_slice,power_mw,58.7967
acl_slice,setup_slack_ns,0.017854
acl_slice,synth_cells,29537
acl_slice,timed_endpoints,51622
acl_slice,wire_length_um,1.06703e+06
goldfield_acl,bench_latency_cycles,24
goldfield_acl,bench_lookups_per_kcycle,1000
goldfield_acl,cell_area_um2,2350.78
goldfield_acl,core_area_um2,633119
goldfield_acl,die_area_um2,633119
goldfield_acl,excepted_endpoints,6947
goldfield_acl,exceptions,14
goldfield_acl,hold_slack_ns,0.004464
goldfield_acl,lookup_rate_mlps,1410.44
goldfield_acl,max_delays_ns,5.772
goldfield_acl,period_ns,0.709
goldfield_acl,power_mw,483.304
goldfield_acl,setup_slack_ns,0.004758
goldfield_acl,synth_cells,6720
goldfield_acl,timed_endpoints,21804
goldfield_acl,wire_length_um,918378
