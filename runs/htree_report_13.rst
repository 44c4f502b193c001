H-tree report of top-route-13
=============================

``make htree-report`` on the routed top with sign-off's parasitics of
top-signoff-2, one corner a session. Every tap's arrival, the mean
register arrival of the slices and of the top, and the worst hold of the
paths between the top's registers and each slice's pins, in both
directions.

.. code-block:: text

   corner  taps (ps)        spread        slice mean  top mean  hold into a slice  hold out of a slice
   SS      319.2 to 331.9   12.7 FAIL     624.1       619.6     +194.9 (u_slice_1)  +113.5 (u_slice_6)
   FF      251.7 to 262.9   11.1 FAIL     451.8       424.8     +76.9 (u_slice_2)   +62.6 (u_slice_1)

Every neighbour path holds with 62 ps or more at FF. The taps of slices 6
and 7 arrive about 11 ps earlier than the rest, which breaks the 10 ps
spread on these parasitics; on the router's extraction the spread is 6.7
ps. The top's registers stand 27 ps ahead of the slices' at FF.

The report refuses a tap moved off its node (the tap buffer reconnected
to the west node: "parasitics only in part at driver htree_west_buffer/Y")
and a weak tap (BUFx2 in place of the tap buffer: tap spread 29.9 ps at
SS and 14.8 ps at FF, both FAIL), both on top-route-5, as
``make htree-report-bad`` runs them.
