Slice budget table of release 1.0
=================================

In the release run's flat budget table every slice's ``scan_out[0]``
held 3.6 to 47.5 ps short of its margin, ``scan_out[2]`` of slices 2 to
7 up to 3.0 ps short at FF, and ``cmp_src_hit`` and ``cmp_dst_hit`` of
slices 0, 1 and 3 missed setup at SS by up to 54.9 ps, while every flat
slack was positive (runs/release_slice_budgets.txt). The misses were
taken apart in sta sessions on the release run's routed netlists and
sign-off parasitics, one corner a session, with the constraints of
commit f1257d4 (run budget-table-1). The table was then made again with
the corrected table and budgets, at commit f09243c on the same netlists
and parasitics (run budget-table-2).

How a margin splits
-------------------

A port's margin is its flat slack less the slack of the slice alone.
It splits into four parts, which add up to the margin to 0.1 ps on all
64 paths taken apart:

* the reference offset, the distance between the slice's mean register
  arrival and the arrival that the timer uses at the reference register
  of the slice's port delays,
* the clock, the capturing register's clock (after the common path
  credit) against the launching flop, less the mean against the same
  flop in the slice alone,
* the top, the top's wire and logic less the capturing register's setup
  or hold time, against the budget's 400 ps, 0 ps or 35 ps,
* the slice, the change of the slice's own path from its port load to
  the top's.

All figures are in ps. The clock part is split into its value without
derates and the derate's share.

.. list-table::
   :header-rows: 1

   * - Port, check, corner
     - Flat
     - Alone
     - Margin
     - Reference
     - Clock (nominal, derate)
     - Top
     - Slice
     - Capturing register, common node
   * - ``u_slice_0/cmp_src_hit``, setup, SS
     - 36.5
     - 91.4
     - -54.9
     - -24.0
     - -68.4 (-49.4, -19.1)
     - 34.9
     - 2.6
     - ``u_station_west.src_class[4]``, ``htree_west_0``
   * - ``u_slice_3/cmp_src_hit``, setup, SS
     - 44.4
     - 91.4
     - -47.0
     - -24.0
     - -80.6 (-54.9, -25.7)
     - 52.7
     - 4.9
     - ``u_station_west.src_class[7]``, ``htree_west_repeater``
   * - ``u_slice_4/scan_out[0]``, hold, SS
     - 175.6
     - 223.0
     - -47.4
     - -24.0
     - -48.2 (-31.6, -16.6)
     - 32.7
     - -7.8
     - ``scan_out_pipe_16_0``, ``htree_column_2``
   * - ``u_slice_2/scan_out[0]``, hold, FF
     - 82.7
     - 115.3
     - -32.7
     - -14.8
     - -30.2 (-19.0, -11.2)
     - 18.4
     - -6.0
     - ``scan_out_pipe_8_0``, ``htree_column_1``
   * - ``u_slice_2/scan_out[2]``, hold, FF
     - 78.1
     - 80.5
     - -2.4
     - -14.8
     - -30.2 (-19.0, -11.2)
     - 45.9
     - -3.3
     - ``scan_out_pipe_10_0``, ``htree_column_1``

For ``u_slice_0/cmp_src_hit`` at SS the tap arrives at 370.4 ps (352.8
without derates), the launching flop at 678.0 ps and the station's
register at 547.1 ps, with 37.4 ps of common path credit up to
``htree_west_0_buffer``. From there 388.0 ps of the launching clock and
294.5 ps of the capturing clock are not shared. The top's wire and
logic take 329.3 ps (an inverter, a BUFx2 driving nine loads with a 96 ps
slew, an AO32x2 of 110 ps, a BUFx3 and an AO221), and the register's
setup is 35.9 ps.

Causes
------

Three things add up. The slice's own paths change by 8 ps at most on the
ports that missed.

The table's arithmetic. The slice's port delays name the register
nearest the mean, and sta takes that register's late arrival for setup
and its early arrival for hold. The slice alone was therefore judged
24.0 ps (SS) and 14.8 ps (FF) off its mean, which favoured every output
and penalized every input by that much, and the table charged it to the
top.

The scan ports' hold budgets. The slice's constraints gave its scan
ports, and every port in shift mode, a hold budget of 0 ps, while the
top's scan pipeline registers capture up to 55 ps (SS) and 30 ps (FF)
after the slices' mean, derates and common path credit included. The
derivation in the specification's section Slice ports gives a station 35
ps for this on the functional outputs, and it holds for a scan register
just as for a station. The same 0 ps budget explains the shift mode's
``rule_`` hold misses of slices 4 to 7.

The top's west station. Its 16 class registers have a mean clock arrival
of 592.8 ps at SS and 420.0 ps at FF, 45 ps ahead of the slices' mean of
637.9 and 465.6 ps (htree_report_release.rst). The east station's are
within 8 ps (645.3 and 459.1 ps). The budget's derivation allows 12 ps
for this. The top's wire and logic behind ``cmp_src_hit`` of slice 0
also take 314 ps without derates, against 232 ps (102 ps of wire and 130
ps of logic) in the derivation. The derate over the unshared clock path
is larger than the derivation's 23 ps, 34 to 44 ps at SS and 28 to 30 ps
at FF for slices 2, 3, 6 and 7, but the 108 ps that the ``cmp_`` outputs
leave covers it.

Before and after
----------------

The worst margin of each check over the eight slices, in ps, in the
release run and in run budget-table-2 (runs/budget_table_2_slice_budgets.txt):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Release
     - budget-table-2
   * - func, SS
     - output setup
     - -54.9 (``u_slice_0/cmp_src_hit``)
     - -31.0 (``u_slice_0/cmp_src_hit``)
   * - func, SS
     - output hold
     - -47.5 (``u_slice_5/scan_out[0]``)
     - 11.5 (``u_slice_5/scan_out[0]``)
   * - func, SS
     - input setup
     - 40.1 (``u_slice_7/cmp_src_prefix[36]``)
     - 16.1 (``u_slice_7/cmp_src_prefix[36]``)
   * - func, FF
     - output hold
     - -33.0 (``u_slice_6/scan_out[0]``)
     - 16.9 (``u_slice_6/scan_out[0]``)
   * - func, FF
     - input hold
     - 24.5 (``u_slice_2/cmp_src_prefix[6]``)
     - 9.7 (``u_slice_2/cmp_src_prefix[6]``)
   * - shift, SS
     - output hold
     - -47.5 (``u_slice_5/scan_out[0]``)
     - 11.5 (``u_slice_5/scan_out[0]``)
   * - shift, FF
     - input hold
     - 4.5 (``u_slice_2/cmp_src_prefix[6]``)
     - 9.7 (``u_slice_2/cmp_src_prefix[6]``)

Two misses are left, both on the top's side::

   u_slice_0 func ss output setup: 1 port, cmp_src_hit -31.0 (36.4)
   u_slice_3 func ss output setup: 1 port, cmp_src_hit -23.0 (44.4)

Changes
-------

The table now counts the slice's own slack from its mean (commit
7724c2d). The scan ports and every port in shift mode take the
functional hold budgets of -20 ps (inputs) and -35 ps (outputs), and the
specification gives the derate over the real unshared path (commit
f09243c). Neither changes a layout.

For the top, the clock of ``u_station_west``'s class registers should
be delayed by about 40 ps at SS, to the east station's place against the
slices' mean. Their worst setup onwards has 151.7 ps at SS, and the
scan hop from ``src_class[7]`` to ``upd_mask[10]`` holds by 14.6 ps at
FF, so that hop needs hold delay in the same change.

Not checked
-----------

The slice's sign-off was not run again with the new hold budgets. The
slice-alone sessions of budget-table-1 predict that it passes, since
with sta's arrival at the reference register the least hold slack at FF
becomes 12.4 ps (``scan_out[1]``) and 8.0 ps (``scan_in[2]``). Counted
from the mean, ``scan_out[1]`` of the slice alone misses its new budget
by 2.4 ps at FF, while its flat margin stays positive. The change to the
west station was not made or timed, and the table's new refusal of a
reference register without early and late arrivals was not seen to fail.

Release 1.1
-----------

In the release 1.1 run (commit 68c9850) the table misses only
``scan_out[0]`` of the two slices of column 0 at SS, in both modes, with
flat hold slack of 129.5 ps (runs/release_1_1_slice_budgets.txt)::

   u_slice_0 func ss output hold: 1 port, scan_out[0] -15.6 (129.5)
   u_slice_1 func ss output hold: 1 port, scan_out[0] -15.4 (129.7)

The ``cmp_`` outputs that missed in release 1.0 now keep at least 2.6 ps
at SS, and nothing misses at FF. The misses were taken apart in an sta
session on the run's netlists and sign-off parasitics at SS, in the flat
timing's own set-up (run budget-table-3). Each slice's ``scan_out[0]`` is
captured by a scan pipeline register on its column's branch, a chain of
twelve LVT delay cells from the column's node; the launching flop hangs
on the slice's tree from the same node. The mean of early and late clock
arrival at the capturing registers, on the ECO's tables of sign-off's
parasitics, against the slices' mean register arrival of 608.7 ps (the
H-tree report):

.. code-block:: text

   slice       capturing register    arrival (SS)  against the slices' mean   margin
   u_slice_0   scan_out_pipe_0_0     613.0         +4.3                       -15.6
   u_slice_1   scan_out_pipe_4_0     612.9         +4.2                       -15.4
   u_slice_4   scan_out_pipe_16_0    592.7         -16.0                       +2.8
   u_slice_5   scan_out_pipe_20_0    592.5         -16.2                       +2.6

The margin follows the capturing register's clock: 20.3 ps of arrival
gives 18.4 ps of margin. In the flat path of ``u_slice_0`` the capturing
clock leaves the common node ``htree_column_0_buffer`` for 352 ps of
delay cells (late arrival 652.4 ps), and the launching clock for 284 ps
of tap and slice tree; the common path credit stops at that node (38.8
ps). The 5% derate over those two unshared paths takes about 32 ps at SS,
while the specification's derivation of the -35 ps output hold budget
counts the skew between a station and a slice at FF. The table therefore
holds at SS only where the capturing register stands about 13 ps or more
ahead of the slices' mean. Column 0's branch stands 4.3 ps after it; the
ECO does not move it, because its registers lie within 30 ps of the top's
mean register arrival (600.6 ps), which is all that the ECO holds.

Not done in this release: aiming the column branches 15 ps or more ahead
of the slices' mean at SS (which takes hold margin of the paths into the
slices), or deriving the output hold budget at SS as well and hardening
the slice to it. The miss stands in signoff/pending.

Budgets derived at each corner
------------------------------

Run budget-table-4 timed the release 1.1 netlists flat at SS and FF in
functional mode, on that run's sign-off parasitics, with the table now
writing every port's margin (``budget_ports.txt``) and
``scripts/flat_tables.py`` listing the worst margin of each port group over
the eight placements. The groups that set a budget:

.. code-block:: text

   corner check          group            margin  slice and port
   ss     input setup    cmp_src_prefix     14.3  u_slice_3 cmp_src_prefix[60]
   ss     input hold     scan_in            97.0  u_slice_6 scan_in[1]
   ff     input hold     cmp_dst_prefix     39.1  u_slice_2 cmp_dst_prefix[1]
   ss     output setup   cmp_dst_hit        45.3  u_slice_4 cmp_dst_hit
   ss     output hold    rule_priority      28.8  u_slice_3 rule_priority[5]
   ff     output hold    rule_slot          45.7  u_slice_6 rule_slot[0]
   ss     output hold    scan_out          -15.6  u_slice_0 scan_out[0]
   ff     output hold    scan_out           11.3  u_slice_4 scan_out[0]

Only the scan outputs miss, and only at SS. Every other group keeps at
least 14.3 ps at every corner. The top's need is the budget less the
margin: the scan outputs must hold for 35 + 15.6 = 50.6 ps at SS and
23.7 ps at FF, and the other outputs for 6.2 ps at SS. The scan outputs
therefore took a hold budget of their own, -65 ps in both modes, which
kept 14.4 ps for the extraction difference and a drift of the capturing
registers' clock. The specification's section Budgets, Slice ports gives
the derivation by corner.

Hardening the slice again
-------------------------

The slice hardened to -65 ps (slice-route-27) meets every budget alone
(sign-off timing: setup +23.1 ps, hold +3.5 ps). Its hold repair took
2.07% of the cell area. Around it the top was laid out again with the ECO
(top-route-26), and sign-off's slack and clocks passed, but the flat table
missed 75 ports at SS:

.. code-block:: text

   worst func ss u_slice_7 in_setup -20.9 cmp_dst_prefix[35] 39.3
   worst func ss u_slice_1 in_setup -20.7 cmp_dst_prefix[4] 44.4
   worst func ss u_slice_0 out_hold -2.9 scan_out[2] 130.1

The layout had moved. The taps came out 297.0 to 300.9 ps at SS, 8 to 11
ps earlier than in release 1.1, because the ECO's tap balance swapped
only four tap buffers this time. The stations stood 15.8 ps after the
slices' mean (27.7 ps in the west), against 7.3 ps in release 1.1, and
the path from ``u_station_east`` to ``cmp_dst_prefix[35]`` of
``u_slice_7`` took 43.6 ps more than before, while the slice's own part
of it took 10 ps less. Nothing in the top's timing holds the slice input
budget: sign-off and the flow time the top against the slice's own view,
so the top's repair stops wherever the slice's internal path leaves room.

What was tried, in order:

* The top's registers aimed 15 ps earlier and a flow-only
  ``set_max_delay`` of 985 ps to every lookup and update input of every
  slice (top-route-27). The flow's setup repair could not meet the bound
  and took its own changes back (RSZ-9487), so the top came out at 9.2%
  SLVT, and the ECO ended 7.3 ps short at the sequencer inputs.
* The scan outputs' budget raised to -80 ps, the slice hardened again
  (slice-route-28, setup +17.9 ps, hold +4.3 ps alone), with the bound at
  the old aim (top-route-28). Sign-off setup then missed by 140.1 ps at
  1,365 endpoints, from the stations into the slices, behind LVT and RVT
  drivers that the flow had left. The bound was dropped.
* A copy of the slice's slow view with the setup of every lookup and
  update input raised to 25 ps, read only by the top's synthesis and
  layout (top-route-29 and top-route-30). The flow then repaired those
  paths (-109.0 ps before the repair at the clock tree step, +10.0 ps
  after), and every port of every slice was within its budgets at SS
  and FF, the least margin 17.9 ps (``scan_out[1]`` of ``u_slice_0``
  at SS) and the least input setup margin 35.9 ps. But the ECO's third
  round left a setup miss of 35.5 ps inside ``u_station_west``, from
  ``g_arrived[1].priority_held[0]`` on the branch of column west 0 to
  ``rule_priority[9]`` on that of column west 1, whose clocks stood 135
  ps apart at SS. That path was not taken apart, and the view was
  reverted.

Release 1.2 is therefore made with the slice's own views and the scan
output budget of -80 ps (top-route-31): sign-off's slack and clocks pass
after the ECO's second and third rounds. Its table is in the release
record.

Release 1.3: the top held to the budgets
----------------------------------------

The top's synthesis, layout and ECO now read a budget view of the slice,
whose every port arc is raised by the setup slack that the slice alone
keeps at that port against its budget (runs/closure.rst, Release 1.3: the
slice budgets in the top's own flow). The west station's setup miss of
top-route-30 came from the ECO's moves of clock chains shared with
station registers, which the ECO no longer makes. On the release 1.3
run's layout every port of every slice is within its budgets in all
eight placements, at SS and FF, in both modes
(runs/release_1_3_slice_budgets.txt):

.. code-block:: text

   check, corner        least margin   slice      port
   input setup, SS          10.2 ps    u_slice_2  upd_mask[48]
   input hold, FF           44.1 ps    u_slice_2  cmp_src_prefix[4]
   input hold, SS           85.2 ps    u_slice_7  scan_in[0]
   output setup, SS         77.4 ps    u_slice_6  cmp_src_hit
   output hold, SS           2.1 ps    u_slice_1  scan_out[2]
   output hold, FF          47.4 ps    u_slice_5  rule_slot[3]

The input split of 400 and 288 ps was kept: on release 1.2's layout both
sides together used all but about 15 ps of the 688 ps, so no split gave
the top its 10 ps allowance and the slice positive slack at once, and
the budget view closes the table without a new split.
