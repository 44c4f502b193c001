H-tree report of release 1.0
============================

``make htree-report`` in the release run's checkout (commit 8fef3b5), on the
sign-off command's parasitics of the release run's top, against the
slices' timing views, one corner a session. The taps miss their 10 ps
spread at both corners; every neighbour path between the top's registers
and a slice holds with 49.7 ps or more (FF). The report refuses a tap moved off
its node and a weak tap buffer (``make htree-report-bad``, recorded in
htree_report_13.rst); that refusal was not run again on this layout.

.. code-block:: text

   parasitics build/signoff/goldfield_acl/parasitics/SS.spef
   tap_arrival_u_slice_0_slow 347.5
   tap_arrival_u_slice_1_slow 347.3
   tap_arrival_u_slice_2_slow 350.7
   tap_arrival_u_slice_3_slow 350.6
   tap_arrival_u_slice_4_slow 333.7
   tap_arrival_u_slice_5_slow 333.4
   tap_arrival_u_slice_6_slow 333.5
   tap_arrival_u_slice_7_slow 333.3
   tap_spread_slow 17.4 FAIL (limit <= 10)
   tap_max_slow 350.7
   slice_register_mean_slow 637.9
   top_register_mean_slow 614.9
   top_register_spread_slow 85.3
   top_minus_slice_slow -23.0
   hold_into_u_slice_0_slow 167.7 PASS (limit >= 0)
   hold_out_of_u_slice_0_slow 164.1 PASS (limit >= 0)
   hold_into_u_slice_1_slow 171.2 PASS (limit >= 0)
   hold_out_of_u_slice_1_slow 164.8 PASS (limit >= 0)
   hold_into_u_slice_2_slow 197.9 PASS (limit >= 0)
   hold_out_of_u_slice_2_slow 179.8 PASS (limit >= 0)
   hold_into_u_slice_3_slow 199.7 PASS (limit >= 0)
   hold_out_of_u_slice_3_slow 179.9 PASS (limit >= 0)
   hold_into_u_slice_4_slow 208.8 PASS (limit >= 0)
   hold_out_of_u_slice_4_slow 133.3 PASS (limit >= 0)
   hold_into_u_slice_5_slow 213.0 PASS (limit >= 0)
   hold_out_of_u_slice_5_slow 133.8 PASS (limit >= 0)
   hold_into_u_slice_6_slow 207.0 PASS (limit >= 0)
   hold_out_of_u_slice_6_slow 121.1 PASS (limit >= 0)
   hold_into_u_slice_7_slow 208.3 PASS (limit >= 0)
   hold_out_of_u_slice_7_slow 127.3 PASS (limit >= 0)
   parasitics build/signoff/goldfield_acl/parasitics/SS.spef
   tap_arrival_u_slice_0_fast 278.1
   tap_arrival_u_slice_1_fast 277.9
   tap_arrival_u_slice_2_fast 280.9
   tap_arrival_u_slice_3_fast 280.8
   tap_arrival_u_slice_4_fast 265.9
   tap_arrival_u_slice_5_fast 265.6
   tap_arrival_u_slice_6_fast 266.1
   tap_arrival_u_slice_7_fast 265.9
   tap_spread_fast 15.3 FAIL (limit <= 10)
   tap_max_fast 280.9
   slice_register_mean_fast 465.6
   top_register_mean_fast 424.4
   top_register_spread_fast 82.2
   top_minus_slice_fast -41.1
   hold_into_u_slice_0_fast 65.6 PASS (limit >= 0)
   hold_out_of_u_slice_0_fast 102.4 PASS (limit >= 0)
   hold_into_u_slice_1_fast 67.4 PASS (limit >= 0)
   hold_out_of_u_slice_1_fast 105.9 PASS (limit >= 0)
   hold_into_u_slice_2_fast 49.7 PASS (limit >= 0)
   hold_out_of_u_slice_2_fast 77.8 PASS (limit >= 0)
   hold_into_u_slice_3_fast 51.6 PASS (limit >= 0)
   hold_out_of_u_slice_3_fast 78.4 PASS (limit >= 0)
   hold_into_u_slice_4_fast 100.4 PASS (limit >= 0)
   hold_out_of_u_slice_4_fast 76.9 PASS (limit >= 0)
   hold_into_u_slice_5_fast 103.2 PASS (limit >= 0)
   hold_out_of_u_slice_5_fast 77.9 PASS (limit >= 0)
   hold_into_u_slice_6_fast 100.5 PASS (limit >= 0)
   hold_out_of_u_slice_6_fast 73.1 PASS (limit >= 0)
   hold_into_u_slice_7_fast 101.1 PASS (limit >= 0)
   hold_out_of_u_slice_7_fast 78.1 PASS (limit >= 0)
