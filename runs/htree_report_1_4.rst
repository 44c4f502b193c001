H-tree report of release 1.4
============================

``make htree-report`` in the release 1.4 run's own checks (commit
8c3d831), on the sign-off command's parasitics of that run's top (SS.spef
in the SS session, FF.spef in the FF session) against the slices' slow
and fast timing views, one corner a session. The taps stand within 1.6 ps
at SS and 1.7 ps at FF, and every neighbour path between the top's
registers and a slice holds at both corners. Each tap arrival is the mean
of the early and late arrival at the slice's clock pin, and the spread is
judged on those means. runs/htree_stages_1_4.txt gives the early and late
arrival and their mean at each stage.

.. code-block:: text

   parasitics build/signoff/goldfield_acl/parasitics/SS.spef
   tap_arrival_u_slice_0_slow 310.9
   tap_arrival_u_slice_1_slow 310.8
   tap_arrival_u_slice_2_slow 311.1
   tap_arrival_u_slice_3_slow 311.0
   tap_arrival_u_slice_4_slow 309.5
   tap_arrival_u_slice_5_slow 309.4
   tap_arrival_u_slice_6_slow 310.2
   tap_arrival_u_slice_7_slow 310.2
   tap_spread_slow 1.6 PASS (limit <= 10)
   tap_max_slow 311.1
   slice_register_mean_slow 612.9
   top_register_mean_slow 601.1
   top_register_spread_slow 51.4
   top_minus_slice_slow -11.8
   hold_into_u_slice_0_slow 206.9 PASS (limit >= 0)
   path_hold_into_u_slice_0_slow scan_in_pipe_1_0/QN -> u_slice_0/scan_in[1]
   hold_out_of_u_slice_0_slow 154.0 PASS (limit >= 0)
   path_hold_out_of_u_slice_0_slow u_slice_0/rule_priority[10] -> u_station_west.g_arrived[0].priority_held[10]$_DFF_P_/D
   setup_into_u_slice_0_slow 84.1
   path_setup_into_u_slice_0_slow u_station_west.upd_mask[40]$_DFF_P_/QN -> u_slice_0/upd_mask[40]
   setup_out_of_u_slice_0_slow 138.4
   path_setup_out_of_u_slice_0_slow u_slice_0/cmp_dst_hit -> u_station_west.dst_class[0]$_DFF_P_/D
   hold_into_u_slice_1_slow 207.9 PASS (limit >= 0)
   path_hold_into_u_slice_1_slow scan_in_pipe_5_0/QN -> u_slice_1/scan_in[1]
   hold_out_of_u_slice_1_slow 158.1 PASS (limit >= 0)
   path_hold_out_of_u_slice_1_slow u_slice_1/rule_slot[6] -> u_station_west.g_arrived[1].slot_held[6]$_DFF_P_/D
   setup_into_u_slice_1_slow 85.5
   path_setup_into_u_slice_1_slow u_station_west.cmp_src_prefix[46]$_DFF_P_/QN -> u_slice_1/cmp_src_prefix[46]
   setup_out_of_u_slice_1_slow 169.8
   path_setup_out_of_u_slice_1_slow u_slice_1/cmp_src_hit -> u_station_west.src_class[7]$_DFF_P_/D
   hold_into_u_slice_2_slow 185.5 PASS (limit >= 0)
   path_hold_into_u_slice_2_slow scan_in_pipe_9_1/QN -> u_slice_2/scan_in[1]
   hold_out_of_u_slice_2_slow 119.0 PASS (limit >= 0)
   path_hold_out_of_u_slice_2_slow u_slice_2/rule_priority[9] -> u_station_west.g_arrived[2].priority_held[9]$_DFF_P_/D
   setup_into_u_slice_2_slow 54.7
   path_setup_into_u_slice_2_slow u_station_west.rule_key[35]$_DFF_P_/QN -> u_slice_2/rule_key[35]
   setup_out_of_u_slice_2_slow 151.2
   path_setup_out_of_u_slice_2_slow u_slice_2/cmp_src_hit -> u_station_west.src_class[7]$_DFF_P_/D
   hold_into_u_slice_3_slow 188.0 PASS (limit >= 0)
   path_hold_into_u_slice_3_slow scan_in_pipe_13_1/QN -> u_slice_3/scan_in[1]
   hold_out_of_u_slice_3_slow 165.7 PASS (limit >= 0)
   path_hold_out_of_u_slice_3_slow u_slice_3/rule_priority[7] -> u_station_west.g_arrived[3].priority_held[7]$_DFF_P_/D
   setup_into_u_slice_3_slow 56.9
   path_setup_into_u_slice_3_slow u_station_west.rule_key[35]$_DFF_P_/QN -> u_slice_3/rule_key[35]
   setup_out_of_u_slice_3_slow 208.7
   path_setup_out_of_u_slice_3_slow u_slice_3/cmp_src_hit -> u_station_west.src_class[7]$_DFF_P_/D
   hold_into_u_slice_4_slow 193.0 PASS (limit >= 0)
   path_hold_into_u_slice_4_slow scan_in_pipe_17_2/QN -> u_slice_4/scan_in[1]
   hold_out_of_u_slice_4_slow 178.2 PASS (limit >= 0)
   path_hold_out_of_u_slice_4_slow u_slice_4/rule_slot[3] -> u_station_east.g_arrived[0].slot_held[3]$_DFF_P_/D
   setup_into_u_slice_4_slow 62.6
   path_setup_into_u_slice_4_slow u_station_east.upd_slot[6]$_DFF_P_/QN -> u_slice_4/upd_slot[6]
   setup_out_of_u_slice_4_slow 87.6
   path_setup_out_of_u_slice_4_slow u_slice_4/cmp_src_hit -> u_station_east.src_class[1]$_DFF_P_/D
   hold_into_u_slice_5_slow 193.1 PASS (limit >= 0)
   path_hold_into_u_slice_5_slow scan_in_pipe_21_2/QN -> u_slice_5/scan_in[1]
   hold_out_of_u_slice_5_slow 160.2 PASS (limit >= 0)
   path_hold_out_of_u_slice_5_slow u_slice_5/rule_priority[9] -> u_station_east.g_arrived[1].priority_held[9]$_DFF_P_/D
   setup_into_u_slice_5_slow 66.9
   path_setup_into_u_slice_5_slow u_station_east.upd_slot[6]$_DFF_P_/QN -> u_slice_5/upd_slot[6]
   setup_out_of_u_slice_5_slow 97.9
   path_setup_out_of_u_slice_5_slow u_slice_5/cmp_src_hit -> u_station_east.src_class[1]$_DFF_P_/D
   hold_into_u_slice_6_slow 184.8 PASS (limit >= 0)
   path_hold_into_u_slice_6_slow scan_in_pipe_25_2/QN -> u_slice_6/scan_in[1]
   hold_out_of_u_slice_6_slow 130.9 PASS (limit >= 0)
   path_hold_out_of_u_slice_6_slow u_slice_6/rule_slot[2] -> u_station_east.g_arrived[2].slot_held[2]$_DFF_P_/D
   setup_into_u_slice_6_slow 67.6
   path_setup_into_u_slice_6_slow u_station_east.rule_key[19]$_DFF_P_/QN -> u_slice_6/rule_key[19]
   setup_out_of_u_slice_6_slow 126.5
   path_setup_out_of_u_slice_6_slow u_slice_6/cmp_src_hit -> u_station_east.src_class[1]$_DFF_P_/D
   hold_into_u_slice_7_slow 185.1 PASS (limit >= 0)
   path_hold_into_u_slice_7_slow scan_in_pipe_29_2/QN -> u_slice_7/scan_in[1]
   hold_out_of_u_slice_7_slow 173.4 PASS (limit >= 0)
   path_hold_out_of_u_slice_7_slow u_slice_7/rule_slot[3] -> u_station_east.g_arrived[3].slot_held[3]$_DFF_P_/D
   setup_into_u_slice_7_slow 70.6
   path_setup_into_u_slice_7_slow u_station_east.rule_key[19]$_DFF_P_/QN -> u_slice_7/rule_key[19]
   setup_out_of_u_slice_7_slow 159.7
   path_setup_out_of_u_slice_7_slow u_slice_7/cmp_src_hit -> u_station_east.src_class[1]$_DFF_P_/D
   failures 0
   parasitics build/signoff/goldfield_acl/parasitics/FF.spef
   tap_arrival_u_slice_0_fast 239.2
   tap_arrival_u_slice_1_fast 239.1
   tap_arrival_u_slice_2_fast 239.0
   tap_arrival_u_slice_3_fast 238.9
   tap_arrival_u_slice_4_fast 240.1
   tap_arrival_u_slice_5_fast 240.1
   tap_arrival_u_slice_6_fast 238.4
   tap_arrival_u_slice_7_fast 238.4
   tap_spread_fast 1.7 PASS (limit <= 10)
   tap_max_fast 240.1
   slice_register_mean_fast 434.3
   top_register_mean_fast 419.3
   top_register_spread_fast 37.7
   top_minus_slice_fast -15.0
   hold_into_u_slice_0_fast 72.4 PASS (limit >= 0)
   path_hold_into_u_slice_0_fast u_station_west.cmp_dst_prefix[37]$_DFF_P_/QN -> u_slice_0/cmp_dst_prefix[37]
   hold_out_of_u_slice_0_fast 95.3 PASS (limit >= 0)
   path_hold_out_of_u_slice_0_fast u_slice_0/scan_out[2] -> scan_out_pipe_2_0/D
   setup_into_u_slice_0_fast 368.9
   path_setup_into_u_slice_0_fast u_station_west.cmp_src_prefix[7]$_DFF_P_/QN -> u_slice_0/cmp_src_prefix[7]
   setup_out_of_u_slice_0_fast 360.2
   path_setup_out_of_u_slice_0_fast u_slice_0/cmp_dst_hit -> u_station_west.dst_class[0]$_DFF_P_/D
   hold_into_u_slice_1_fast 77.9 PASS (limit >= 0)
   path_hold_into_u_slice_1_fast u_station_west.cmp_dst_prefix[37]$_DFF_P_/QN -> u_slice_1/cmp_dst_prefix[37]
   hold_out_of_u_slice_1_fast 96.0 PASS (limit >= 0)
   path_hold_out_of_u_slice_1_fast u_slice_1/scan_out[2] -> scan_out_pipe_6_0/D
   setup_into_u_slice_1_fast 366.3
   path_setup_into_u_slice_1_fast u_station_west.cmp_src_prefix[7]$_DFF_P_/QN -> u_slice_1/cmp_src_prefix[7]
   setup_out_of_u_slice_1_fast 375.3
   path_setup_out_of_u_slice_1_fast u_slice_1/cmp_src_hit -> u_station_west.src_class[7]$_DFF_P_/D
   hold_into_u_slice_2_fast 70.4 PASS (limit >= 0)
   path_hold_into_u_slice_2_fast u_station_west.cmp_src_prefix[1]$_DFF_P_/QN -> u_slice_2/cmp_src_prefix[1]
   hold_out_of_u_slice_2_fast 81.8 PASS (limit >= 0)
   path_hold_out_of_u_slice_2_fast u_slice_2/scan_out[2] -> scan_out_pipe_10_0/D
   setup_into_u_slice_2_fast 371.2
   path_setup_into_u_slice_2_fast u_station_west.upd_mask[59]$_DFF_P_/QN -> u_slice_2/upd_mask[59]
   setup_out_of_u_slice_2_fast 378.6
   path_setup_out_of_u_slice_2_fast u_slice_2/cmp_src_hit -> u_station_west.src_class[7]$_DFF_P_/D
   hold_into_u_slice_3_fast 81.9 PASS (limit >= 0)
   path_hold_into_u_slice_3_fast u_station_west.cmp_src_prefix[6]$_DFF_P_/QN -> u_slice_3/cmp_src_prefix[6]
   hold_out_of_u_slice_3_fast 81.6 PASS (limit >= 0)
   path_hold_out_of_u_slice_3_fast u_slice_3/scan_out[2] -> scan_out_pipe_14_0/D
   setup_into_u_slice_3_fast 373.9
   path_setup_into_u_slice_3_fast u_station_west.upd_mask[59]$_DFF_P_/QN -> u_slice_3/upd_mask[59]
   setup_out_of_u_slice_3_fast 410.4
   path_setup_out_of_u_slice_3_fast u_slice_3/cmp_src_hit -> u_station_west.src_class[7]$_DFF_P_/D
   hold_into_u_slice_4_fast 85.9 PASS (limit >= 0)
   path_hold_into_u_slice_4_fast u_station_east.cmp_dst_prefix[32]$_DFF_P_/QN -> u_slice_4/cmp_dst_prefix[32]
   hold_out_of_u_slice_4_fast 91.1 PASS (limit >= 0)
   path_hold_out_of_u_slice_4_fast u_slice_4/scan_out[2] -> scan_out_pipe_18_0/D
   setup_into_u_slice_4_fast 363.1
   path_setup_into_u_slice_4_fast u_station_east.upd_attr[7]$_DFF_P_/QN -> u_slice_4/upd_attr[7]
   setup_out_of_u_slice_4_fast 364.3
   path_setup_out_of_u_slice_4_fast u_slice_4/cmp_src_hit -> u_station_east.src_class[1]$_DFF_P_/D
   hold_into_u_slice_5_fast 86.8 PASS (limit >= 0)
   path_hold_into_u_slice_5_fast u_station_east.cmp_dst_prefix[32]$_DFF_P_/QN -> u_slice_5/cmp_dst_prefix[32]
   hold_out_of_u_slice_5_fast 90.6 PASS (limit >= 0)
   path_hold_out_of_u_slice_5_fast u_slice_5/scan_out[2] -> scan_out_pipe_22_0/D
   setup_into_u_slice_5_fast 367.9
   path_setup_into_u_slice_5_fast u_station_east.cmp_dst_prefix[2]$_DFF_P_/QN -> u_slice_5/cmp_dst_prefix[2]
   setup_out_of_u_slice_5_fast 365.8
   path_setup_out_of_u_slice_5_fast u_slice_5/cmp_src_hit -> u_station_east.src_class[1]$_DFF_P_/D
   hold_into_u_slice_6_fast 94.7 PASS (limit >= 0)
   path_hold_into_u_slice_6_fast scan_in_pipe_26_2/QN -> u_slice_6/scan_in[2]
   hold_out_of_u_slice_6_fast 91.9 PASS (limit >= 0)
   path_hold_out_of_u_slice_6_fast u_slice_6/scan_out[2] -> scan_out_pipe_26_0/D
   setup_into_u_slice_6_fast 354.9
   path_setup_into_u_slice_6_fast u_station_east.rule_key[61]$_DFF_P_/QN -> u_slice_6/rule_key[61]
   setup_out_of_u_slice_6_fast 381.0
   path_setup_out_of_u_slice_6_fast u_slice_6/cmp_src_hit -> u_station_east.src_class[1]$_DFF_P_/D
   hold_into_u_slice_7_fast 94.8 PASS (limit >= 0)
   path_hold_into_u_slice_7_fast scan_in_pipe_30_2/QN -> u_slice_7/scan_in[2]
   hold_out_of_u_slice_7_fast 91.9 PASS (limit >= 0)
   path_hold_out_of_u_slice_7_fast u_slice_7/scan_out[2] -> scan_out_pipe_30_0/D
   setup_into_u_slice_7_fast 358.4
   path_setup_into_u_slice_7_fast u_station_east.upd_value[62]$_DFF_P_/QN -> u_slice_7/upd_value[62]
   setup_out_of_u_slice_7_fast 396.6
   path_setup_out_of_u_slice_7_fast u_slice_7/cmp_src_hit -> u_station_east.src_class[1]$_DFF_P_/D
   failures 0
