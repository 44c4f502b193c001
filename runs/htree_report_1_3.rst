H-tree report of release 1.3
============================

``make htree-report`` in the release 1.3 run's own checks (commit
d5fff38), on the sign-off command's parasitics of that run's top (SS.spef
in the SS session, FF.spef in the FF session) against the slices' slow
and fast timing views, one corner a session. The taps stand within 2.2 ps
at SS and 1.2 ps at FF, and every neighbour path between the top's
registers and a slice holds at both corners. Each tap arrival is the mean
of the early and late arrival at the slice's clock pin, and the spread is
judged on those means. runs/htree_stages_1_3.txt gives the early and late
arrival and their mean at each stage.

.. code-block:: text

   parasitics build/signoff/goldfield_acl/parasitics/SS.spef
   tap_arrival_u_slice_0_slow 307.2
   tap_arrival_u_slice_1_slow 307.1
   tap_arrival_u_slice_2_slow 306.4
   tap_arrival_u_slice_3_slow 306.4
   tap_arrival_u_slice_4_slow 305.7
   tap_arrival_u_slice_5_slow 305.6
   tap_arrival_u_slice_6_slow 307.8
   tap_arrival_u_slice_7_slow 307.8
   tap_spread_slow 2.2 PASS (limit <= 10)
   tap_max_slow 307.8
   slice_register_mean_slow 609.2
   top_register_mean_slow 607.9
   top_register_spread_slow 55.4
   top_minus_slice_slow -1.3
   hold_into_u_slice_0_slow 232.6 PASS (limit >= 0)
   path_hold_into_u_slice_0_slow scan_in_pipe_1_0/QN -> u_slice_0/scan_in[1]
   hold_out_of_u_slice_0_slow 152.9 PASS (limit >= 0)
   path_hold_out_of_u_slice_0_slow u_slice_0/scan_out[2] -> scan_out_pipe_2_0/D
   setup_into_u_slice_0_slow 64.8
   path_setup_into_u_slice_0_slow u_station_west.cmp_src_prefix[24]$_DFF_P_/QN -> u_slice_0/cmp_src_prefix[24]
   setup_out_of_u_slice_0_slow 133.6
   path_setup_out_of_u_slice_0_slow u_slice_0/cmp_src_hit -> u_station_west.src_class[5]$_DFF_P_/D
   hold_into_u_slice_1_slow 232.8 PASS (limit >= 0)
   path_hold_into_u_slice_1_slow scan_in_pipe_5_0/QN -> u_slice_1/scan_in[1]
   hold_out_of_u_slice_1_slow 152.6 PASS (limit >= 0)
   path_hold_out_of_u_slice_1_slow u_slice_1/scan_out[2] -> scan_out_pipe_6_0/D
   setup_into_u_slice_1_slow 59.5
   path_setup_into_u_slice_1_slow u_station_west.cmp_src_prefix[24]$_DFF_P_/QN -> u_slice_1/cmp_src_prefix[24]
   setup_out_of_u_slice_1_slow 152.1
   path_setup_out_of_u_slice_1_slow u_slice_1/cmp_dst_hit -> u_station_west.dst_class[1]$_DFF_P_/D
   hold_into_u_slice_2_slow 197.8 PASS (limit >= 0)
   path_hold_into_u_slice_2_slow scan_in_pipe_9_1/QN -> u_slice_2/scan_in[1]
   hold_out_of_u_slice_2_slow 148.0 PASS (limit >= 0)
   path_hold_out_of_u_slice_2_slow u_slice_2/rule_priority[7] -> u_station_west.g_arrived[2].priority_held[7]$_DFF_P_/D
   setup_into_u_slice_2_slow 55.7
   path_setup_into_u_slice_2_slow u_station_west.upd_mask[48]$_DFF_P_/QN -> u_slice_2/upd_mask[48]
   setup_out_of_u_slice_2_slow 189.7
   path_setup_out_of_u_slice_2_slow u_slice_2/cmp_dst_hit -> u_station_west.dst_class[1]$_DFF_P_/D
   hold_into_u_slice_3_slow 197.1 PASS (limit >= 0)
   path_hold_into_u_slice_3_slow scan_in_pipe_13_1/QN -> u_slice_3/scan_in[1]
   hold_out_of_u_slice_3_slow 137.4 PASS (limit >= 0)
   path_hold_out_of_u_slice_3_slow u_slice_3/rule_priority[9] -> u_station_west.g_arrived[3].priority_held[9]$_DFF_P_/D
   setup_into_u_slice_3_slow 59.3
   path_setup_into_u_slice_3_slow u_station_west.upd_mask[48]$_DFF_P_/QN -> u_slice_3/upd_mask[48]
   setup_out_of_u_slice_3_slow 221.2
   path_setup_out_of_u_slice_3_slow u_slice_3/cmp_src_hit -> u_station_west.src_class[7]$_DFF_P_/D
   hold_into_u_slice_4_slow 194.0 PASS (limit >= 0)
   path_hold_into_u_slice_4_slow scan_in_pipe_17_2/QN -> u_slice_4/scan_in[1]
   hold_out_of_u_slice_4_slow 168.5 PASS (limit >= 0)
   path_hold_out_of_u_slice_4_slow u_slice_4/rule_priority[9] -> u_station_east.g_arrived[0].priority_held[9]$_DFF_P_/D
   setup_into_u_slice_4_slow 67.2
   path_setup_into_u_slice_4_slow u_station_east.cmp_src_prefix[21]$_DFF_P_/QN -> u_slice_4/cmp_src_prefix[21]
   setup_out_of_u_slice_4_slow 122.7
   path_setup_out_of_u_slice_4_slow u_slice_4/cmp_src_hit -> u_station_east.src_class[6]$_DFF_P_/D
   hold_into_u_slice_5_slow 194.3 PASS (limit >= 0)
   path_hold_into_u_slice_5_slow scan_in_pipe_21_2/QN -> u_slice_5/scan_in[1]
   hold_out_of_u_slice_5_slow 138.2 PASS (limit >= 0)
   path_hold_out_of_u_slice_5_slow u_slice_5/rule_slot[3] -> u_station_east.g_arrived[1].slot_held[3]$_DFF_P_/D
   setup_into_u_slice_5_slow 63.9
   path_setup_into_u_slice_5_slow u_station_east.cmp_src_prefix[21]$_DFF_P_/QN -> u_slice_5/cmp_src_prefix[21]
   setup_out_of_u_slice_5_slow 131.4
   path_setup_out_of_u_slice_5_slow u_slice_5/cmp_src_hit -> u_station_east.src_class[6]$_DFF_P_/D
   hold_into_u_slice_6_slow 188.5 PASS (limit >= 0)
   path_hold_into_u_slice_6_slow scan_in_pipe_25_2/QN -> u_slice_6/scan_in[1]
   hold_out_of_u_slice_6_slow 141.2 PASS (limit >= 0)
   path_hold_out_of_u_slice_6_slow u_slice_6/rule_slot[1] -> u_station_east.g_arrived[2].slot_held[1]$_DFF_P_/D
   setup_into_u_slice_6_slow 81.4
   path_setup_into_u_slice_6_slow u_station_east.cmp_src_prefix[60]$_DFF_P_/QN -> u_slice_6/cmp_src_prefix[60]
   setup_out_of_u_slice_6_slow 119.3
   path_setup_out_of_u_slice_6_slow u_slice_6/cmp_src_hit -> u_station_east.src_class[6]$_DFF_P_/D
   hold_into_u_slice_7_slow 188.8 PASS (limit >= 0)
   path_hold_into_u_slice_7_slow scan_in_pipe_29_2/QN -> u_slice_7/scan_in[1]
   hold_out_of_u_slice_7_slow 160.3 PASS (limit >= 0)
   path_hold_out_of_u_slice_7_slow u_slice_7/rule_priority[7] -> u_station_east.g_arrived[3].priority_held[7]$_DFF_P_/D
   setup_into_u_slice_7_slow 76.8
   path_setup_into_u_slice_7_slow u_station_east.cmp_src_prefix[60]$_DFF_P_/QN -> u_slice_7/cmp_src_prefix[60]
   setup_out_of_u_slice_7_slow 132.2
   path_setup_out_of_u_slice_7_slow u_slice_7/cmp_src_hit -> u_station_east.src_class[6]$_DFF_P_/D
   failures 0
   parasitics build/signoff/goldfield_acl/parasitics/FF.spef
   tap_arrival_u_slice_0_fast 239.6
   tap_arrival_u_slice_1_fast 239.5
   tap_arrival_u_slice_2_fast 239.1
   tap_arrival_u_slice_3_fast 239.2
   tap_arrival_u_slice_4_fast 238.5
   tap_arrival_u_slice_5_fast 238.4
   tap_arrival_u_slice_6_fast 239.1
   tap_arrival_u_slice_7_fast 239.1
   tap_spread_fast 1.2 PASS (limit <= 10)
   tap_max_fast 239.6
   slice_register_mean_fast 434.2
   top_register_mean_fast 424.4
   top_register_spread_fast 43.5
   top_minus_slice_fast -9.8
   hold_into_u_slice_0_fast 84.2 PASS (limit >= 0)
   path_hold_into_u_slice_0_fast u_station_west.cmp_dst_prefix[32]$_DFF_P_/QN -> u_slice_0/cmp_dst_prefix[32]
   hold_out_of_u_slice_0_fast 93.4 PASS (limit >= 0)
   path_hold_out_of_u_slice_0_fast u_slice_0/scan_out[2] -> scan_out_pipe_2_0/D
   setup_into_u_slice_0_fast 370.2
   path_setup_into_u_slice_0_fast u_station_west.upd_mask[4]$_DFF_P_/QN -> u_slice_0/upd_mask[4]
   setup_out_of_u_slice_0_fast 351.4
   path_setup_out_of_u_slice_0_fast u_slice_0/cmp_dst_hit -> u_station_west.dst_class[7]$_DFF_P_/D
   hold_into_u_slice_1_fast 85.3 PASS (limit >= 0)
   path_hold_into_u_slice_1_fast u_station_west.cmp_dst_prefix[32]$_DFF_P_/QN -> u_slice_1/cmp_dst_prefix[32]
   hold_out_of_u_slice_1_fast 93.2 PASS (limit >= 0)
   path_hold_out_of_u_slice_1_fast u_slice_1/scan_out[2] -> scan_out_pipe_6_0/D
   setup_into_u_slice_1_fast 369.5
   path_setup_into_u_slice_1_fast u_station_west.cmp_dst_prefix[10]$_DFF_P_/QN -> u_slice_1/cmp_dst_prefix[10]
   setup_out_of_u_slice_1_fast 360.1
   path_setup_out_of_u_slice_1_fast u_slice_1/cmp_dst_hit -> u_station_west.dst_class[7]$_DFF_P_/D
   hold_into_u_slice_2_fast 78.0 PASS (limit >= 0)
   path_hold_into_u_slice_2_fast u_station_west.cmp_src_prefix[4]$_DFF_P_/QN -> u_slice_2/cmp_src_prefix[4]
   hold_out_of_u_slice_2_fast 85.2 PASS (limit >= 0)
   path_hold_out_of_u_slice_2_fast u_slice_2/scan_out[2] -> scan_out_pipe_10_0/D
   setup_into_u_slice_2_fast 364.2
   path_setup_into_u_slice_2_fast u_station_west.rule_key[58]$_DFF_P_/QN -> u_slice_2/rule_key[58]
   setup_out_of_u_slice_2_fast 392.3
   path_setup_out_of_u_slice_2_fast u_slice_2/cmp_dst_hit -> u_station_west.dst_class[7]$_DFF_P_/D
   hold_into_u_slice_3_fast 81.4 PASS (limit >= 0)
   path_hold_into_u_slice_3_fast u_station_west.cmp_src_prefix[4]$_DFF_P_/QN -> u_slice_3/cmp_src_prefix[4]
   hold_out_of_u_slice_3_fast 85.1 PASS (limit >= 0)
   path_hold_out_of_u_slice_3_fast u_slice_3/scan_out[2] -> scan_out_pipe_14_0/D
   setup_into_u_slice_3_fast 367.8
   path_setup_into_u_slice_3_fast u_station_west.cmp_dst_prefix[61]$_DFF_P_/QN -> u_slice_3/cmp_dst_prefix[61]
   setup_out_of_u_slice_3_fast 413.6
   path_setup_out_of_u_slice_3_fast u_slice_3/cmp_src_hit -> u_station_west.src_class[7]$_DFF_P_/D
   hold_into_u_slice_4_fast 89.5 PASS (limit >= 0)
   path_hold_into_u_slice_4_fast u_station_east.cmp_dst_prefix[32]$_DFF_P_/QN -> u_slice_4/cmp_dst_prefix[32]
   hold_out_of_u_slice_4_fast 90.1 PASS (limit >= 0)
   path_hold_out_of_u_slice_4_fast u_slice_4/scan_out[2] -> scan_out_pipe_18_0/D
   setup_into_u_slice_4_fast 347.4
   path_setup_into_u_slice_4_fast u_station_east.upd_value[4]$_DFF_P_/QN -> u_slice_4/upd_value[4]
   setup_out_of_u_slice_4_fast 378.7
   path_setup_out_of_u_slice_4_fast u_slice_4/cmp_src_hit -> u_station_east.src_class[6]$_DFF_P_/D
   hold_into_u_slice_5_fast 90.8 PASS (limit >= 0)
   path_hold_into_u_slice_5_fast u_station_east.cmp_dst_prefix[32]$_DFF_P_/QN -> u_slice_5/cmp_dst_prefix[32]
   hold_out_of_u_slice_5_fast 87.6 PASS (limit >= 0)
   path_hold_out_of_u_slice_5_fast u_slice_5/rule_priority[11] -> u_station_east.g_arrived[1].priority_held[11]$_DFF_P_/D
   setup_into_u_slice_5_fast 351.7
   path_setup_into_u_slice_5_fast u_station_east.upd_value[4]$_DFF_P_/QN -> u_slice_5/upd_value[4]
   setup_out_of_u_slice_5_fast 381.3
   path_setup_out_of_u_slice_5_fast u_slice_5/cmp_src_hit -> u_station_east.src_class[6]$_DFF_P_/D
   hold_into_u_slice_6_fast 97.2 PASS (limit >= 0)
   path_hold_into_u_slice_6_fast scan_in_pipe_26_2/QN -> u_slice_6/scan_in[2]
   hold_out_of_u_slice_6_fast 90.0 PASS (limit >= 0)
   path_hold_out_of_u_slice_6_fast u_slice_6/scan_out[2] -> scan_out_pipe_26_0/D
   setup_into_u_slice_6_fast 352.3
   path_setup_into_u_slice_6_fast u_station_east.upd_value[60]$_DFF_P_/QN -> u_slice_6/upd_value[60]
   setup_out_of_u_slice_6_fast 369.8
   path_setup_out_of_u_slice_6_fast u_slice_6/cmp_src_hit -> u_station_east.src_class[6]$_DFF_P_/D
   hold_into_u_slice_7_fast 97.4 PASS (limit >= 0)
   path_hold_into_u_slice_7_fast scan_in_pipe_30_2/QN -> u_slice_7/scan_in[2]
   hold_out_of_u_slice_7_fast 90.1 PASS (limit >= 0)
   path_hold_out_of_u_slice_7_fast u_slice_7/scan_out[2] -> scan_out_pipe_30_0/D
   setup_into_u_slice_7_fast 355.7
   path_setup_into_u_slice_7_fast u_station_east.upd_value[60]$_DFF_P_/QN -> u_slice_7/upd_value[60]
   setup_out_of_u_slice_7_fast 380.5
   path_setup_out_of_u_slice_7_fast u_slice_7/cmp_src_hit -> u_station_east.src_class[6]$_DFF_P_/D
   failures 0
