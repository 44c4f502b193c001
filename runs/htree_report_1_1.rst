H-tree report of release 1.1
============================

``make htree-report`` in the release 1.1 run's own checks (commit
68c9850), on the sign-off command's parasitics of that run's top (SS.spef
in the SS session, FF.spef in the FF session) against the slices' slow
and fast timing views, one corner a session. The taps stand within 3.1 ps
at SS and 2.7 ps at FF, and every neighbour path between the top's
registers and a slice holds at both corners. Each tap arrival is the mean
of the early and late arrival at the slice's clock pin, and the spread is
judged on those means, as the clock report judges its taps, insertion,
skew and SRAM lead.

The stage table, runs/htree_stages_1_1.txt, was made again by ``make
htree-report`` on the same data after its generator was changed to give
the early and late arrival and their mean at each stage. Its late
arrivals, delays and wires are those of the run's own table, and its
means at the slices' clock pins are the tap arrivals below (286.3 ps
early, 329.1 ps late and 307.7 ps judged at ``u_slice_0`` at SS). The
H-tree report of those sessions gives every figure below unchanged.

.. code-block:: text

   parasitics build/signoff/goldfield_acl/parasitics/SS.spef
   tap_arrival_u_slice_0_slow 307.7
   tap_arrival_u_slice_1_slow 307.6
   tap_arrival_u_slice_2_slow 305.9
   tap_arrival_u_slice_3_slow 305.8
   tap_arrival_u_slice_4_slow 304.8
   tap_arrival_u_slice_5_slow 304.6
   tap_arrival_u_slice_6_slow 305.7
   tap_arrival_u_slice_7_slow 305.7
   tap_spread_slow 3.1 PASS (limit <= 10)
   tap_max_slow 307.7
   slice_register_mean_slow 608.7
   top_register_mean_slow 600.6
   top_register_spread_slow 58.6
   top_minus_slice_slow -8.1
   hold_into_u_slice_0_slow 218.7 PASS (limit >= 0)
   hold_out_of_u_slice_0_slow 124.7 PASS (limit >= 0)
   hold_into_u_slice_1_slow 218.4 PASS (limit >= 0)
   hold_out_of_u_slice_1_slow 125.6 PASS (limit >= 0)
   hold_into_u_slice_2_slow 218.7 PASS (limit >= 0)
   hold_out_of_u_slice_2_slow 149.3 PASS (limit >= 0)
   hold_into_u_slice_3_slow 219.5 PASS (limit >= 0)
   hold_out_of_u_slice_3_slow 135.8 PASS (limit >= 0)
   hold_into_u_slice_4_slow 213.4 PASS (limit >= 0)
   hold_out_of_u_slice_4_slow 146.2 PASS (limit >= 0)
   hold_into_u_slice_5_slow 213.4 PASS (limit >= 0)
   hold_out_of_u_slice_5_slow 146.1 PASS (limit >= 0)
   hold_into_u_slice_6_slow 205.8 PASS (limit >= 0)
   hold_out_of_u_slice_6_slow 139.3 PASS (limit >= 0)
   hold_into_u_slice_7_slow 205.9 PASS (limit >= 0)
   hold_out_of_u_slice_7_slow 147.0 PASS (limit >= 0)
   parasitics build/signoff/goldfield_acl/parasitics/FF.spef
   tap_arrival_u_slice_0_fast 236.0
   tap_arrival_u_slice_1_fast 235.9
   tap_arrival_u_slice_2_fast 236.7
   tap_arrival_u_slice_3_fast 236.6
   tap_arrival_u_slice_4_fast 235.8
   tap_arrival_u_slice_5_fast 235.7
   tap_arrival_u_slice_6_fast 233.9
   tap_arrival_u_slice_7_fast 233.9
   tap_spread_fast 2.7 PASS (limit <= 10)
   tap_max_fast 236.7
   slice_register_mean_fast 431.0
   top_register_mean_fast 419.2
   top_register_spread_fast 44.7
   top_minus_slice_fast -11.8
   hold_into_u_slice_0_fast 84.9 PASS (limit >= 0)
   hold_out_of_u_slice_0_fast 70.8 PASS (limit >= 0)
   hold_into_u_slice_1_fast 89.4 PASS (limit >= 0)
   hold_out_of_u_slice_1_fast 72.0 PASS (limit >= 0)
   hold_into_u_slice_2_fast 73.5 PASS (limit >= 0)
   hold_out_of_u_slice_2_fast 74.2 PASS (limit >= 0)
   hold_into_u_slice_3_fast 83.5 PASS (limit >= 0)
   hold_out_of_u_slice_3_fast 73.9 PASS (limit >= 0)
   hold_into_u_slice_4_fast 91.9 PASS (limit >= 0)
   hold_out_of_u_slice_4_fast 67.2 PASS (limit >= 0)
   hold_into_u_slice_5_fast 93.6 PASS (limit >= 0)
   hold_out_of_u_slice_5_fast 67.2 PASS (limit >= 0)
   hold_into_u_slice_6_fast 100.5 PASS (limit >= 0)
   hold_out_of_u_slice_6_fast 69.7 PASS (limit >= 0)
   hold_into_u_slice_7_fast 102.8 PASS (limit >= 0)
   hold_out_of_u_slice_7_fast 69.3 PASS (limit >= 0)

Bad inputs on this layout
-------------------------

``make htree-report-bad`` on the release 1.1 layout, in the same
checkout after the run: the tap buffer of u_slice_3 hung on another
node's net, and a tap buffer made weak. Both were refused, each for its
own reason:

.. code-block:: text

   htree-report-bad: tap_off_node: flat: parasitics only in part at driver htree_west_1_buffer/Y
   htree-report-bad: tap_off_node: flat: parasitics only in part at driver htree_west_1_buffer/Y
   htree-report-bad: tap_off_node refused as expected
   htree-report-bad: weak_tap: tap_spread_slow 20.5 FAIL (limit <= 10)
   htree-report-bad: weak_tap refused as expected
