H-tree report of release 1.2
============================

``make htree-report`` in the release 1.2 run's own checks (commit
cb09e25), on the sign-off command's parasitics of that run's top (SS.spef
in the SS session, FF.spef in the FF session) against the slices' slow
and fast timing views, one corner a session. The taps stand within 4.1 ps
at SS and 4.9 ps at FF, and every neighbour path between the top's
registers and a slice holds at both corners. Each tap arrival is the mean
of the early and late arrival at the slice's clock pin, and the spread is
judged on those means. runs/htree_stages_1_2.txt gives the early and late
arrival and their mean at each stage.

.. code-block:: text

   parasitics build/signoff/goldfield_acl/parasitics/SS.spef
   tap_arrival_u_slice_0_slow 294.4
   tap_arrival_u_slice_1_slow 294.2
   tap_arrival_u_slice_2_slow 296.9
   tap_arrival_u_slice_3_slow 296.9
   tap_arrival_u_slice_4_slow 292.8
   tap_arrival_u_slice_5_slow 292.8
   tap_arrival_u_slice_6_slow 295.9
   tap_arrival_u_slice_7_slow 295.8
   tap_spread_slow 4.1 PASS (limit <= 10)
   tap_max_slow 296.9
   slice_register_mean_slow 597.4
   top_register_mean_slow 600.4
   top_register_spread_slow 68.2
   top_minus_slice_slow 3.0
   hold_into_u_slice_0_slow 203.8 PASS (limit >= 0)
   path_hold_into_u_slice_0_slow scan_in_pipe_1_0/QN -> u_slice_0/scan_in[1]
   hold_out_of_u_slice_0_slow 144.6 PASS (limit >= 0)
   path_hold_out_of_u_slice_0_slow u_slice_0/rule_slot[6] -> u_station_west.g_arrived[0].slot_held[6]$_DFF_P_/D
   setup_into_u_slice_0_slow 37.7
   path_setup_into_u_slice_0_slow u_station_west.upd_value[76]$_DFF_P_/QN -> u_slice_0/upd_value[76]
   setup_out_of_u_slice_0_slow 123.8
   path_setup_out_of_u_slice_0_slow u_slice_0/cmp_dst_hit -> u_station_west.dst_class[4]$_DFF_P_/D
   hold_into_u_slice_1_slow 204.7 PASS (limit >= 0)
   path_hold_into_u_slice_1_slow scan_in_pipe_5_0/QN -> u_slice_1/scan_in[1]
   hold_out_of_u_slice_1_slow 137.5 PASS (limit >= 0)
   path_hold_out_of_u_slice_1_slow u_slice_1/rule_hit -> u_station_west.arrived_hit[1]$_DFF_P_/D
   setup_into_u_slice_1_slow 39.0
   path_setup_into_u_slice_1_slow u_station_west.cmp_dst_prefix[3]$_DFF_P_/QN -> u_slice_1/cmp_dst_prefix[3]
   setup_out_of_u_slice_1_slow 159.7
   path_setup_out_of_u_slice_1_slow u_slice_1/cmp_src_hit -> u_station_west.src_class[1]$_DFF_P_/D
   hold_into_u_slice_2_slow 203.6 PASS (limit >= 0)
   path_hold_into_u_slice_2_slow scan_in_pipe_9_1/QN -> u_slice_2/scan_in[1]
   hold_out_of_u_slice_2_slow 128.2 PASS (limit >= 0)
   path_hold_out_of_u_slice_2_slow u_slice_2/rule_priority[2] -> u_station_west.g_arrived[2].priority_held[2]$_DFF_P_/D
   setup_into_u_slice_2_slow 21.8
   path_setup_into_u_slice_2_slow u_station_west.cmp_dst_prefix[61]$_DFF_P_/QN -> u_slice_2/cmp_dst_prefix[61]
   setup_out_of_u_slice_2_slow 182.5
   path_setup_out_of_u_slice_2_slow u_slice_2/cmp_dst_hit -> u_station_west.dst_class[5]$_DFF_P_/D
   hold_into_u_slice_3_slow 202.4 PASS (limit >= 0)
   path_hold_into_u_slice_3_slow scan_in_pipe_13_1/QN -> u_slice_3/scan_in[1]
   hold_out_of_u_slice_3_slow 115.5 PASS (limit >= 0)
   path_hold_out_of_u_slice_3_slow u_slice_3/rule_priority[4] -> u_station_west.g_arrived[3].priority_held[4]$_DFF_P_/D
   setup_into_u_slice_3_slow 19.1
   path_setup_into_u_slice_3_slow u_station_west.cmp_dst_prefix[61]$_DFF_P_/QN -> u_slice_3/cmp_dst_prefix[61]
   setup_out_of_u_slice_3_slow 203.4
   path_setup_out_of_u_slice_3_slow u_slice_3/cmp_src_hit -> u_station_west.src_class[6]$_DFF_P_/D
   hold_into_u_slice_4_slow 205.1 PASS (limit >= 0)
   path_hold_into_u_slice_4_slow scan_in_pipe_17_2/QN -> u_slice_4/scan_in[1]
   hold_out_of_u_slice_4_slow 158.2 PASS (limit >= 0)
   path_hold_out_of_u_slice_4_slow u_slice_4/rule_priority[4] -> u_station_east.g_arrived[0].priority_held[4]$_DFF_P_/D
   setup_into_u_slice_4_slow 56.3
   path_setup_into_u_slice_4_slow u_station_east.cmp_dst_prefix[2]$_DFF_P_/QN -> u_slice_4/cmp_dst_prefix[2]
   setup_out_of_u_slice_4_slow 76.9
   path_setup_out_of_u_slice_4_slow u_slice_4/cmp_src_hit -> u_station_east.src_class[0]$_DFF_P_/D
   hold_into_u_slice_5_slow 204.9 PASS (limit >= 0)
   path_hold_into_u_slice_5_slow scan_in_pipe_21_2/QN -> u_slice_5/scan_in[1]
   hold_out_of_u_slice_5_slow 164.6 PASS (limit >= 0)
   path_hold_out_of_u_slice_5_slow u_slice_5/rule_slot[1] -> u_station_east.g_arrived[1].slot_held[1]$_DFF_P_/D
   setup_into_u_slice_5_slow 51.0
   path_setup_into_u_slice_5_slow u_station_east.cmp_dst_prefix[2]$_DFF_P_/QN -> u_slice_5/cmp_dst_prefix[2]
   setup_out_of_u_slice_5_slow 104.5
   path_setup_out_of_u_slice_5_slow u_slice_5/cmp_dst_hit -> u_station_east.dst_class[7]$_DFF_P_/D
   hold_into_u_slice_6_slow 194.0 PASS (limit >= 0)
   path_hold_into_u_slice_6_slow scan_in_pipe_25_2/QN -> u_slice_6/scan_in[1]
   hold_out_of_u_slice_6_slow 156.6 PASS (limit >= 0)
   path_hold_out_of_u_slice_6_slow u_slice_6/rule_priority[7] -> u_station_east.g_arrived[2].priority_held[7]$_DFF_P_/D
   setup_into_u_slice_6_slow 57.9
   path_setup_into_u_slice_6_slow u_station_east.cmp_src_prefix[59]$_DFF_P_/QN -> u_slice_6/cmp_src_prefix[59]
   setup_out_of_u_slice_6_slow 152.7
   path_setup_out_of_u_slice_6_slow u_slice_6/cmp_src_hit -> u_station_east.src_class[0]$_DFF_P_/D
   hold_into_u_slice_7_slow 194.1 PASS (limit >= 0)
   path_hold_into_u_slice_7_slow scan_in_pipe_29_2/QN -> u_slice_7/scan_in[1]
   hold_out_of_u_slice_7_slow 159.9 PASS (limit >= 0)
   path_hold_out_of_u_slice_7_slow u_slice_7/rule_slot[1] -> u_station_east.g_arrived[3].slot_held[1]$_DFF_P_/D
   setup_into_u_slice_7_slow 54.9
   path_setup_into_u_slice_7_slow u_station_east.cmp_src_prefix[59]$_DFF_P_/QN -> u_slice_7/cmp_src_prefix[59]
   setup_out_of_u_slice_7_slow 175.9
   path_setup_out_of_u_slice_7_slow u_slice_7/cmp_src_hit -> u_station_east.src_class[0]$_DFF_P_/D
   failures 0
   parasitics build/signoff/goldfield_acl/parasitics/FF.spef
   tap_arrival_u_slice_0_fast 228.4
   tap_arrival_u_slice_1_fast 228.2
   tap_arrival_u_slice_2_fast 230.3
   tap_arrival_u_slice_3_fast 230.3
   tap_arrival_u_slice_4_fast 227.1
   tap_arrival_u_slice_5_fast 227.1
   tap_arrival_u_slice_6_fast 225.6
   tap_arrival_u_slice_7_fast 225.5
   tap_spread_fast 4.9 PASS (limit <= 10)
   tap_max_fast 230.3
   slice_register_mean_fast 422.9
   top_register_mean_fast 416.2
   top_register_spread_fast 47.3
   top_minus_slice_fast -6.7
   hold_into_u_slice_0_fast 92.9 PASS (limit >= 0)
   path_hold_into_u_slice_0_fast scan_in_pipe_2_0/QN -> u_slice_0/scan_in[2]
   hold_out_of_u_slice_0_fast 94.3 PASS (limit >= 0)
   path_hold_out_of_u_slice_0_fast u_slice_0/scan_out[2] -> scan_out_pipe_2_0/D
   setup_into_u_slice_0_fast 341.8
   path_setup_into_u_slice_0_fast u_station_west.upd_mask[7]$_DFF_P_/QN -> u_slice_0/upd_mask[7]
   setup_out_of_u_slice_0_fast 362.7
   path_setup_out_of_u_slice_0_fast u_slice_0/cmp_dst_hit -> u_station_west.dst_class[4]$_DFF_P_/D
   hold_into_u_slice_1_fast 93.4 PASS (limit >= 0)
   path_hold_into_u_slice_1_fast scan_in_pipe_6_0/QN -> u_slice_1/scan_in[2]
   hold_out_of_u_slice_1_fast 98.6 PASS (limit >= 0)
   path_hold_out_of_u_slice_1_fast u_slice_1/scan_out[2] -> scan_out_pipe_6_0/D
   setup_into_u_slice_1_fast 339.1
   path_setup_into_u_slice_1_fast u_station_west.upd_mask[7]$_DFF_P_/QN -> u_slice_1/upd_mask[7]
   setup_out_of_u_slice_1_fast 374.6
   path_setup_out_of_u_slice_1_fast u_slice_1/cmp_src_hit -> u_station_west.src_class[7]$_DFF_P_/D
   hold_into_u_slice_2_fast 100.8 PASS (limit >= 0)
   path_hold_into_u_slice_2_fast u_station_west.rule_key[67]$_DFF_P_/QN -> u_slice_2/rule_key[67]
   hold_out_of_u_slice_2_fast 82.8 PASS (limit >= 0)
   path_hold_out_of_u_slice_2_fast u_slice_2/scan_out[2] -> scan_out_pipe_10_0/D
   setup_into_u_slice_2_fast 349.2
   path_setup_into_u_slice_2_fast u_station_west.cmp_src_prefix[57]$_DFF_P_/QN -> u_slice_2/cmp_src_prefix[57]
   setup_out_of_u_slice_2_fast 383.4
   path_setup_out_of_u_slice_2_fast u_slice_2/cmp_dst_hit -> u_station_west.dst_class[5]$_DFF_P_/D
   hold_into_u_slice_3_fast 98.4 PASS (limit >= 0)
   path_hold_into_u_slice_3_fast u_station_west.rule_key[67]$_DFF_P_/QN -> u_slice_3/rule_key[67]
   hold_out_of_u_slice_3_fast 83.1 PASS (limit >= 0)
   path_hold_out_of_u_slice_3_fast u_slice_3/scan_out[2] -> scan_out_pipe_14_0/D
   setup_into_u_slice_3_fast 346.7
   path_setup_into_u_slice_3_fast u_station_west.cmp_dst_prefix[61]$_DFF_P_/QN -> u_slice_3/cmp_dst_prefix[61]
   setup_out_of_u_slice_3_fast 405.7
   path_setup_out_of_u_slice_3_fast u_slice_3/cmp_src_hit -> u_station_west.src_class[6]$_DFF_P_/D
   hold_into_u_slice_4_fast 103.9 PASS (limit >= 0)
   path_hold_into_u_slice_4_fast u_station_east.cmp_dst_prefix[39]$_DFF_P_/QN -> u_slice_4/cmp_dst_prefix[39]
   hold_out_of_u_slice_4_fast 90.6 PASS (limit >= 0)
   path_hold_out_of_u_slice_4_fast u_slice_4/scan_out[2] -> scan_out_pipe_18_0/D
   setup_into_u_slice_4_fast 338.1
   path_setup_into_u_slice_4_fast u_station_east.cmp_dst_prefix[2]$_DFF_P_/QN -> u_slice_4/cmp_dst_prefix[2]
   setup_out_of_u_slice_4_fast 359.4
   path_setup_out_of_u_slice_4_fast u_slice_4/cmp_src_hit -> u_station_east.src_class[0]$_DFF_P_/D
   hold_into_u_slice_5_fast 104.4 PASS (limit >= 0)
   path_hold_into_u_slice_5_fast scan_in_pipe_21_2/QN -> u_slice_5/scan_in[1]
   hold_out_of_u_slice_5_fast 90.6 PASS (limit >= 0)
   path_hold_out_of_u_slice_5_fast u_slice_5/scan_out[2] -> scan_out_pipe_22_0/D
   setup_into_u_slice_5_fast 332.7
   path_setup_into_u_slice_5_fast u_station_east.cmp_dst_prefix[2]$_DFF_P_/QN -> u_slice_5/cmp_dst_prefix[2]
   setup_out_of_u_slice_5_fast 368.0
   path_setup_out_of_u_slice_5_fast u_slice_5/cmp_src_hit -> u_station_east.src_class[0]$_DFF_P_/D
   hold_into_u_slice_6_fast 100.2 PASS (limit >= 0)
   path_hold_into_u_slice_6_fast scan_in_pipe_25_2/QN -> u_slice_6/scan_in[1]
   hold_out_of_u_slice_6_fast 89.1 PASS (limit >= 0)
   path_hold_out_of_u_slice_6_fast u_slice_6/rule_priority[7] -> u_station_east.g_arrived[2].priority_held[7]$_DFF_P_/D
   setup_into_u_slice_6_fast 335.2
   path_setup_into_u_slice_6_fast u_station_east.rule_key[32]$_DFF_P_/QN -> u_slice_6/rule_key[32]
   setup_out_of_u_slice_6_fast 397.3
   path_setup_out_of_u_slice_6_fast u_slice_6/cmp_src_hit -> u_station_east.src_class[0]$_DFF_P_/D
   hold_into_u_slice_7_fast 100.4 PASS (limit >= 0)
   path_hold_into_u_slice_7_fast scan_in_pipe_29_2/QN -> u_slice_7/scan_in[1]
   hold_out_of_u_slice_7_fast 93.6 PASS (limit >= 0)
   path_hold_out_of_u_slice_7_fast u_slice_7/scan_out[2] -> scan_out_pipe_30_0/D
   setup_into_u_slice_7_fast 337.3
   path_setup_into_u_slice_7_fast u_station_east.rule_key[32]$_DFF_P_/QN -> u_slice_7/rule_key[32]
   setup_out_of_u_slice_7_fast 412.3
   path_setup_out_of_u_slice_7_fast u_slice_7/cmp_src_hit -> u_station_east.src_class[0]$_DFF_P_/D
   failures 0
