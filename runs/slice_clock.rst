slice-clock-a to slice-route-23: the slice clock tree on extracted wires
=========================================================================

The routed slice of slice-route-22 had 355.8 ps from the tap to its latest
flop at SS, against the 320 ps share of the insertion budget. Its tree had
been set up on placement estimates. On the extracted wires, the latest flop
path at SS read:

.. code-block:: text

   31.3   41.2 ^ flop_clock_delay_0/Y (BUFx4_ASAP7_75t_L)
   25.7   66.9 ^ flop_clock_delay_1/Y (BUFx4_ASAP7_75t_L)
   28.6   95.5 ^ flop_clock_delay_2/Y (BUFx4_ASAP7_75t_L)
   ...
   44.5  300.9 ^ u_rule.u_match.g_chunk[2].u_read_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
   28.9  329.8 ^ clkbuf_0__14376_/Y (BUFx16f_ASAP7_75t_SL)
   52.8  382.7 ^ clkbuf_leaf_6__14376_/Y (BUFx4_ASAP7_75t_SL)

Three delay cells at the flop tree's root (85 ps) buy the SRAM lead at FF,
the regular-flavor clock gate takes 45 ps, and some gated branches end on a
BUFx4 leaf (53 ps). The SRAM branch to the lower row, the latest SRAMs, is
wire-bound at FF: of its 146 ps, about 60 ps are the wires from the root to
the trunk (116 um), to the half drivers and down each channel.

Runs
----

Each run is the whole flow on 4 or 8 threads from the same RTL, with the
clock gates swapped to ICGx1_ASAP7_75t_SL and BUFx4 left out of the tree's
cells from run a on. Lead is the mean flop arrival less the latest SRAM
clock pin, at FF. Hold area is the hold buffers' share of the cell area.

.. code-block:: text

   run  change                                     insertion SS  lead FF  hold FF  hold area
   22   before (slice-route-22)                    355.8         60.2     +9.0     5.87%
   a    SRAM branch at 2W2S, 2 flop and 2 upper    316.5         43.4     +6.0     3.81%
        delay cells
   b    1 flop and 1 upper delay cell              289.9         28.1     +11.5    3.35%
   c    as a, lower trunk beside the root,         323.1         13.6     +9.0     3.82%
        driven from the port
   d    as a, lower leaves at the channel mouths   316.5         5.2      +10.3    4.65%
   e    as a, clock trunk nets on M5 and M6        316.9         44.0     +10.5    4.02%
   f    as e, 3 flop and 3 upper delay cells       340.3         60.0     +6.6     6.92%
   g    as e, SRAM branch at three times the width 316.1         46.8     +11.5    3.49%
   23   as e, in the project build                 316.9         44.0     +10.5    4.02%

Runs c and d took cells off the lower row's branch, and both were later,
because one buffer then drives the whole wire. Each flop delay cell moves
the lead at FF by about 15 ps and the insertion at SS by about 25 ps, so no
count meets both budgets with this branch. Run e (slice-route-23) keeps the
insertion budget and misses the lead by 6 ps. Hold is met at FF on the
extracted wires with 4.02% of the area in hold buffers, so the lead's
purpose, keeping the SRAM inputs out of hold repair, is mostly served. The
miss stands in the pending list.

Run g (a change to the branch's rule made for that run only) widened the SRAM
branch further and gained 2.8 ps of lead, which
shows that the wires are no longer most of the lower row's delay. It is
not taken into the build, which keeps run e's double width.

Not run: a lower-row branch with the root moved toward the band, and
delay cells with a smaller SS-to-FF ratio at the flop root.
