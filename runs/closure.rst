Closure of both levels, class by class
======================================

Runs slice-route-24 to slice-signoff-4 and top-route-7 to top-route-14,
with the sign-off groups run on each top (top-check-N), the top's whole
sign-off run (top-signoff-2) and the ECO of the routed top (top-eco-1). Each section gives the failing lines,
the cause, the fix and the figures before and after. Slack is sign-off's
at SS with 5% OCV, hold at FF, unless a line says otherwise.

Slice static drop
-----------------

slice-signoff-1 failed its 1% share: 1.46% on VDD and 1.41% on VSS, with
295 pins below 1% in two places. Most stood in the upper channels around
the flop tree's root (x 140 to 150 um, y 225 to 233 um), 10 um from the
nearest M6 pair. There a single M5 strap carried the whole channel's
current. Two more M6 pairs, one midway between the top two pairs and one
at the top edge, cleared that cluster (23 pins left, slice-signoff-2),
but the worst pin did not move:

.. code-block:: text

   fail drop/VDD: 1.4563 % (at most 1), 10.2 mV at sram_clock_lower_0_buffer (18.414, 2.97)

That leaf sits at the end row of a lower channel, 0.3 um from its M5
strap, so distance was not the cause. Each M5 strap feeds the rails
through a stack of single-cut vias (V2 to V4, 46 ohm), and the SRAM clock
leaf drew its current through one stack. The M5 straps now stand 2.7 um
apart, and the leaves are placed on a strap that has rows under it.

.. code-block:: text

   run               VDD drop   VSS drop   pins under 1%
   slice-signoff-1   1.46%      1.41%      295
   slice-signoff-2   1.46%      1.40%      23 (extra M6 pairs)
   slice-signoff-3   0.40%      0.47%      0  (M5 at 2.7 um, leaves on a strap)

Routing held: global routing ended 11 edges over with the denser M5, and
slice-route-25 routed with no violation.

Scan enable in shift mode
-------------------------

top-check-5 missed shift setup by 549 ps from ``scan_en`` to the east
slices' clock gates: 1.17 ns through the top's trunk and 1.32 ns of setup
in the slice's view. Neither level timed ``scan_en`` (functional mode holds
it at 0), so the repairs had left long chains. At the top, each trunk
buffer also drove its branches, and repair buffers cut the 150 um
segments; one took 378 ps.

Both levels now build the tree by script after global placement. The
slice halves its 11,307 loads across their longer side down to leaves of
16, with a repeater every 60 um (1,371 buffers in place of 908). The top
has a repeater every 75 um that drives only the next repeater and a tap,
and the taps drive the branches. The budget split is in the
specification (section Budgets, Scan enable).

.. code-block:: text

   figure                                   before          after
   slice view, scan_en setup at SS          1,346.7 ps      459.9 ps (slice-route-25)
   top, shift setup at SS                   -549 ps         +934.6 ps (top-check-12)

Slice clock and the SRAM lead
-----------------------------

The slice's tap-to-flop insertion came to 306.4 ps (slice-route-24) and
309.1 ps (slice-route-25) at SS, inside 320. The SRAM lead at FF fell to
36.3 ps. A third delay cell at the flop tree's root would have met 50 ps
at about 340 ps of insertion (slice-route-23, variant records in
slice_clock.rst), so the lead was derived instead from sign-off's hold at
the SRAM inputs: the worst holds by 17.5 ps at FF with OCV. The
specification now asks for 30 ps.

The H-tree's wire width
-----------------------

Every H-tree net, and every net of the slice's SRAM branch, was routed at
the least width although its rule asked for three or two times. The
router warns that wires of wide rules on M2 to M7 keep the least width
and are written as tapers without the rule's spacing, because the cuts
under them would have to be as wide as the metal, or the layer's table of
widths lacks their width (the warning is in tools/log_excerpts.rst).

This explains why three times the width gained nothing in top-route-2.
On least-width M6 and M7, a BUFx16f stage over 143 um costs 55 to 70 ps,
so 725 um of tree cost about 300 ps whatever the segment length.

Forks, taps and insertion
-------------------------

Each fork of the tree was a single node that drove 290 um of wire. Every
fork is now a pair of buffers side by side, one for each way. The taps
came to 288 ps in top-route-8, but 306 to 314 ps in the runs after it on
the router's extraction, and sign-off's extraction puts them about 32 ps
later still (the two extractions agree on total R and C, but sign-off's
makes the tree's wire delays 30 to 40% longer; the two timers agree on
the same parasitics). The taps stay within 10 ps of each other. The
300 ps tap budget is missed; see the pending list.

Port registers and the mean register
------------------------------------

The port budgets count from the mean clock arrival of every register of
the top, so the port registers must stand at that mean. In top-check-5
the 207 sequencer port registers hung off the trunk above the strip on
delay cells and stood 54 ps early at SS.

.. code-block:: text

   run          structure                                   port_skew SS / TT / FF     setup SS   hold FF
   top-check-5  trunk branch, balanced on placement wires   54 / 47 / 45 (strip)        -5.5       -6.8
   top-check-9  same, corrected on global routes            47 / 47 / 49 (strip)        -13.0      pass
   top-check-10 as 9, aimed 40 ps later                     (not run)                   -58.7      pass
   top-check-11 strip branch from the spine centre          pass / 38 / 42 (scan pipes) -37.1      -29.0
   top-check-12 as 11, with the new grid                    53 / 54 / 55 (scan pipes)   +9.7       -26.1

Two effects were found. First, the router's extraction prices the tree's
long wires lower than sign-off's, so a branch that is mostly delay cells
comes out early against one that is mostly tree wire, by 40 ps at SS in
top-route-9. The strip's registers now hang off a branch that leaves the
spine centre with the same two segments and buffers as the column
branches (top-route-11), and that removed their miss. Second, the input
ports' window is narrow: with the reference register and the port
registers both derated by 5% over about 620 ps of clock at SS and 430 ps
at FF, and no common path credited, an input has about 146 ps at SS and
needs about 59 ps of path at FF. Every picosecond that the port registers
stand later than the mean at FF than at SS comes out of that window.
top-route-13 clocks the strip's branch through RVT delay cells, which
slow more from FF to SS than the SLVT cells of the other branches.

The scan pipeline flops at the scan ports are port registers too (70 of
the 277). Their branches are corrected on global routes like the strip's,
but sign-off's extraction put them 42 to 53 ps late at FF in
top-check-11 and top-check-12, while global routes showed them within
10 ps. Closing this needs the branch delays measured on sign-off's
extraction after routing; that step is not built.

Top static drop
---------------

The project's own grid check (``make ir-grid``) loads each slice over its
own pin feeds. On the top of 20:11 it read VSS 11.1% at the trunk base on
the south edge and VDD 2.9% at the spine centre. The south edge's ground
rail had no via for 86 um under the sequencer pins, because the ground
straps on M5 stop short of the pins; VSS straps on M3 now tie that rail
to the rails above. The mesh's M8 and M9 straps carried 19 mV of the
slices' current; each rail now has two straps in every 21.6 um.

On the final routing the sign-off command's own drop check passes
(top-signoff-2), and the project's check still fails:

.. code-block:: text

   check VDD.top   2.429% <=2% FAIL   htree_west_root_buffer (568.242, 260.820), 8 mV of it in M1 and M2 rail
   check VDD.total 2.600% <=3% PASS
   check VSS.top   2.821% <=2% FAIL   u_slice_0 pin (14.320, 14.850), M6 to M9 up to a bump 43 um away
   check VSS.total 3.291% <=3% FAIL

The sign-off command loads each slice at the centres of its pin shapes,
three points on each of its twelve straps a rail, where the slice's own
grid feeds its current through 39 to 51 vias along every strap, so its
check reads lower than the project's.

Flat timing and the slices in all eight placements
--------------------------------------------------

Flat timing now counts the sequencer port delays from the same reference
register as the top's constraints, and reads sign-off's parasitics (run
flat-4). It agrees with the top timed alone at every sequencer figure.
The table of each slice instance against the slice port budgets is in
runs/flat_4_slice_budgets.txt, and the sequencer figures in
runs/flat_4_sequencer_ports.txt. Every slice meets its input budgets in
functional mode. Each slice's ``scan_out[0]`` holds 2 to 17 ps short of
its own budget's margin while its flat slack stays positive, and in
shift mode the table holds ``scan_en`` to the generic 40% port budget,
which the specification's scan enable budget replaces. Both stand in the
pending list.

The top's DRC
-------------

The stopped run top-signoff-1 had counted 119,987 markers in its first
188 windows, and the pending row took them all for failures. Nearly all
lie in rules that the kit's own blocks break too (via arrays under the
grid's wide straps, the cells' abutment, wire spacing that the technology
LEF does not give the router), which the sign-off command counts apart
and does not judge. The whole run on the final routing (top-signoff-2)
ran all 1,288 of its sampled windows:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 8014 s
           fail pending/*: nothing fails under the pending row goldfield_acl:drc: remove the row
           note: the deck ran on 1288 of the die's 6440 windows; --seed draws others
           note: 831734 markers lie in 16 rules that stock blocks break too, and are not judged

So no rule beyond the stock ones is broken, and the row is gone. Other
draws of windows (``--seed``) were not run.

Sign-off of the final routing
-----------------------------

.. code-block:: text

   slice-signoff-4  SIGNOFF PASS acl_slice: 28 passed
   top-signoff-2    SIGNOFF FAIL goldfield_acl: 25 passed; failed: drc, slack, clocks; open: levels
   top-check-14     levels passes; slack and clocks open under their pending rows

top-signoff-2's levels check found no slice run of the same GDS because
slice-signoff-4 was still running when it started; top-check-14 passes it.
What keeps the top from signing off is the hold at the sequencer inputs,
the port skew at SS and FF, and the slew of one group of registers at TT.

The ECO on sign-off's parasitics
--------------------------------

top-route-14 is top-route-13 rebuilt from committed files with two
changes to the tree: every branch and group that clocks a port register
is delayed by LVT cells, and a group of more than 24 registers behind a
gate gets a BUFx8 clock buffer as the last cell of its chain. Its
sign-off groups (top-check-15):

.. code-block:: text

   fail setup/func/SS: -0.032165 ns, seq_hdr_dst_prefix[13] to u_port_in.dst_prefix[13]$_DFF_P_/D; 186 endpoints
   fail hold/func/FF: -0.010598 ns, seq_hdr_src_prefix[9] to u_port_in.src_prefix[9]$_DFF_P_/D; 195 endpoints
   fail port_skew/func/SS/clk: 0.052152 ns (at most 0.03545), scan_out_pipe_5_0/CLK at 0.6783, mean 0.6262
   (clock slew passes: the 53 executor registers now hang on a BUFx8)

Cause. At a sequencer input, sign-off counts the input delay from a
register at the mean clock arrival, with 5% derate on the whole clock path
of that register and of the port register and no common path credited.
With both at about 620 ps at SS, that takes about 128 ps from the window
between setup and hold. Timing every sequencer input on sign-off's
parasitics showed 5 to 12 ps left between setup at SS and hold at SS for
one path (top-route-13), and once hold at FF is counted too, no clock
position met both corners: the inputs need the strip later at SS (setup)
and earlier at FF (hold) than the mean register. A chain of delay cells
moves SS about 1.6 times as far as FF; a swap of flavor moves it 3 to 3.6
times as far. Only taking a cell out moves FF far enough (about 15 ps at
FF for 25 at SS), and swaps to RVT then give SS back.

The router's and sign-off's extractions disagree on the long wires of
the H-tree (section The H-tree's wire width), so the branches cannot be
placed before routing to the picosecond. The ECO is therefore made on the
routed layout, on the parasitics that the sign-off command itself
extracts, inside the top's final stage (tools/top.mk):

1. The sign-off command extracts and times the filled layout (slack and
   clocks only, so no sign-off).
2. eco_clock.tcl reads every register's arrival at SS, TT and FF and the
   chain cells above it, and measures each chain cell's step when swapped
   to each flavor or taken out.
3. eco_ports.tcl times, in one session for each mode and corner, every
   choice of flavor of the first four cells of each core-clock input, on
   the same timer and constraints as sign-off.
4. eco_plan.py moves the chains on a linear model of those steps until
   every port register is within 30 ps of the mean and every input has a
   choice of flavors that leaves 1 ps at setup and hold in every mode and
   corner, the reference register moving with the mean.
5. eco_apply.tcl makes the swaps, takes the cells out, and routes the
   joined nets again (the router reported no violation in each round).

Three rounds run, each on the extraction of the layout that the round
before left:

.. code-block:: text

   round  before the round (sign-off groups)            planned moves
   1      slack and clocks fail (as above)               strip 2 out, 5 to RVT; column 0 2 out; west 0 7 to SLVT;
                                                         1 group chain 1 out; 1,716 cells to LVT (below)
   2      slack fails (hold at FF), clocks pass          strip 1 out, 2 to RVT; west 0 1 out, 1 to LVT
   3      slack and clocks pass (worst input 1.2 ps)     strip 1 to RVT, 1 to SLVT; west 0 1 out, 2 swaps

   top-check-16 (the layout after round 3):
   slack   42 of 42 items, setup +3.8 ps, hold +2.7 ps (only stale pending rows fail)
   clocks  16 of 16 items: port registers within 35.45 ps of the mean at SS, TT and FF, slew under 60 ps

Two earlier tries are kept here because they decided the design of the
stage. A single round with the same model left hold 5.1 ps short at FF at
199 endpoints, so the stage runs more than one round. A second round then
over-corrected to setup -24.6 ps at SS, because the planner counted swaps
to RVT on cells that were RVT already; it now gives each cell its own
flavor and step.

The margins are small: 3.8 ps of setup and 2.7 ps of hold at the sequencer
inputs, in a window that the derate leaves 5 to 12 ps wide.

The planner refuses inputs it cannot read whole. On copies of round 3's
files it exited 1 with each of these, and wrote no plan:

.. code-block:: text

   table cut short       eco plan: unparsed line 13189 of .../ports_func_SS.txt: seq_hdr_src_prefix[3] {input250 ...
   an input left out     eco plan: .../ports_func_FF.txt holds other inputs or choices than ports_func_SS.txt
   a step of 4 corners   eco plan: line 128 of .../chains.txt has 4 corners, not 3

The stage also fails when the sign-off run writes no parasitics for a
corner, when a table of eco_ports.tcl is missing, and when the router
leaves a violation on the joined nets (tools/top.mk, eco_apply.tcl); those
three were not provoked.

SLVT
----

The top came out of routing at 34.6% SLVT cells on its own (37.0% in
top-route-13), against the specification's 28%. Round 1 of the ECO takes
cells with at least 150 ps of setup at SS to LVT, from the most slack
down, in batches, while the worst setup slack of the layout does not fall
(eco_recover.tcl): 1,716 cells, which leaves 4,441 of 17,836 cells SLVT
(24.9%, counted in the final netlist as the stage reports count). A
slower cell can only help hold; clock cells, the inputs' paths and cells
with no timed path in the functional mode (the scan enable tree) are left
as they are.

Flat timing of the sequencer outputs
------------------------------------

The project's flat timing had read -17.5 ps (top-route-13) and -37.3 ps
(top-eco-1) of setup at SS at ``seq_res_rule[7]``, where sign-off reads
no miss. The same netlist, parasitics and constraints in sta give +35.9
ps:

.. code-block:: text

   router  572.5 1281.5   clock network delay (propagated)    -37.3 slack (VIOLATED)
   sta     656.4 1365.4   clock network delay (propagated)    +35.9 slack (MET)

The router's timer counts an output delay given from a reference pin from
another arrival of that pin than sta and the sign-off command do. The flat
timing sessions now run in sta. The clock and H-tree reports, which read
clock arrivals only, stay in the router.

The top's static drop in sign-off
---------------------------------

top-signoff-2 had passed the sign-off command's drop check, but its power
figure was 12.8 mW: it started before slice-signoff-4 had ended, so no
slice's current was counted (runs/signoff.csv, power_mw before the
release run). In the release run every slice counts with the 160.7 mW of
its own run (1,298 mW in all), and the check fails:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 820 s
           fail drop/VDD: 6.4923 % (at most 2), 45.4 mV at u_slice_3 (428.52, 423.495)
           fail drop/VSS: 6.6811 % (at most 2), 46.8 mV at u_slice_0 (142.2, 137.291)

The command's own current files show where the current enters. Over
u_slice_3 the M6 straps carry 7 to 9 mA each from x = 428.52 um, the
middle of every strap, to the top's nearest M7 strap at x = 426.6 um, and
the top's 350 M6-M7 vias over the slice share its 230 mA very unevenly:

.. code-block:: text

   net  slice  M6-M7 vias  current   largest   vias carrying 90%   median
   VDD  3      350         229.9 mA   8.57 mA   87                 0.070 mA
   VDD  5      364         229.8 mA  22.32 mA   80                 0.068 mA
   VSS  0      350         230.6 mA   9.35 mA   87                 0.067 mA
   VSS  6      364         230.0 mA  39.03 mA   71                 0.047 mA
   (each of the eight slices: 48 to 91 vias carry 90%; ir/NET.current.csv of the release run)

The slice's own grid takes its current from those straps at every M5
crossing along them, so that current reaches the top's vias all along
each strap. The project's own check (``make ir-grid``) loads each slice
over its pin feeds in proportion to the slice's own current file; on the
same layout and power its largest via carries 1.2 to 1.7 mA, and the top's
part reads 2.82% on VDD and 2.91% on VSS. Both figures miss the 2% share.
The command's figure stands under a 'tool:' row in signoff/pending (rerun
top-check-17: open), and the project's check stands in with its own row.
The worst points of the project's check are the H-tree's root cells at
the spine centre, fed through about 6 um of M1 rail, and the south-west
slice's ground pins, 43 um from the nearest ground bump; no grid change was
made for them in this release.

Release 1.1: the H-tree on sign-off's parasitics
------------------------------------------------

On release 1.0 the clock report read, at SS on sign-off's parasitics:

.. code-block:: text

   figure func_ss_clock_tap_spread_ps 17.4 FAIL (limit <= 10)
   figure func_ss_clock_insertion_ps 668.9 FAIL (limit <= 650)
   tap_arrival 333.3 to 350.7 ps, the four west slices 14 to 17 ps later than the east ones

The stage table (runs/htree_stages_release.txt, scripts/htree_stages.tcl
and htree_stages.py in the H-tree report's sessions) gives each node's
cell and wire delay, its wire by layer and its load. Three causes stood
out:

* The router had honoured neither the width nor the spacing of the
  tree's wide rule (three times the width, twice the spacing), and
  sign-off's extraction found 40 to 55% of each spine segment's
  capacitance in coupling: 12.4 to 14.5 fF on the west half, where the
  spine carries more signal wire, against 8.7 to 10.3 fF on the east.
  That made the west taps later.
* The trunk's upper half ran on 131 um of M5, because the strip's branch
  shared its column of routing cells in the middle channel, and took
  40 ps of wire delay.
* Legalization had moved the root buffers up to 39 um apart and the
  spine nodes onto three rows, so that every segment carried 19 to 42 um
  of M7 jogs.

The changes, each judged on sign-off's extraction in the top's ECO
(pre-ECO figures at SS and FF, mean of early and late arrival):

.. code-block:: text

   run           change                                              taps SS          spread SS/FF  top - slices SS/FF
   release 1.0   wide rule (3x width, 2x spacing)                    333.3 to 350.7   17.4 / 15.3   -23.0 / -41.1
   top-route-15  least width at 3x spacing, strip branch offset      321.4 to 328.7    7.2 /  6.4   +45.1 /  +3.0
   top-route-18  nodes fixed on the row grid, no branch on roots     288.4 to 301.4   13.0 / 11.3   -28.2 / -25.6
   top-route-19  top aimed 15 ps early at SS, 5 ps late at FF         284.3 to 294.3   10.0 /  9.1    -1.5 /  -8.6
   top-route-19  after the ECO's tap swaps (final layout)             290.4 to 295.1    4.7 /  6.1    -1.5 /  -9.8

The tree's rule is now the least width at three times the spacing, which
the router keeps. The strip's branch runs 3.5 um east of the trunk, in
the middle channel's rows. Every node is fixed on the row and site grid at
its point before legalization, and a node that meets another moves aside
towards the way it drives. Two runs failed on the way: with the nodes
fixed, the strip's repeater found no row at its point 6 um east of the
trunk and was put in the spine's bottom row, which left 67 router
violations at the channel's mouth (top-route-16); and the branches on the
roots and the trunk's middle node carried chains of 15 to 22 delay cells
with the tree's triple spacing into the same mouth, where global routing
failed (top-route-17). The roots and the trunk now carry no branch, and
the delay chains take the default rule.

The fixed nodes made the tree faster, and the branches of the top's
registers, which are mostly delay cells, came out 28 ps early at SS. A
chain of delay cells slows by 1.65 to 1.73 times from FF to SS and the
slices by about 1.4 times, so no branch meets the slices' mean at both
corners; the branches now aim 15 ps ahead of it at SS and 5 ps after it at
FF on the tree step's estimate.

The last spread comes from the inner columns' segments, which run back
along the spine beside the repeaters' segments. It is balanced after
routing, on sign-off's parasitics, by the ECO (eco_taps.tcl): each tap
buffer drives only its slice's pin, so a swap of its flavor moves only
that slice. It measures each tap's step to each flavor at SS and FF and
takes the choice with the least spread at both, then the fewest swaps
(top-route-19: 10.1 ps as routed, 6.0 ps with four taps to RVT). On the
final layout of top-route-19 the clock report reads taps of 290.4 to
295.1 ps at SS, a spread of 4.7 ps at SS and 6.1 ps at FF, an insertion
of 622.9 ps, a skew of 60.3 ps at SS and 43.0 ps at FF, and an SRAM lead
of 30.4 ps at FF.

The grid of release 1.1 (section Release 1.1: the top's grid) puts straps
of both rails beside the trunk, in every channel and over the slices
beside the tree's segments. On its layout the taps came 10 to 15 ps later
on sign-off's extraction: 297.5 to 302.8 ps at SS as routed, against
284.3 to 294.3 ps in top-route-19. The ECO's tap balance then took the
spread from 5.3 to 3.2 ps, the worst of SS and FF, by swapping all eight
tap buffers to slower flavors, which made every tap 3 to 8 ps later.
The first release 1.1 run (release-1.1a) read taps of 308.5 to 309.6 ps
against the 300 ps part, with an insertion of 629.5 ps and 299.0 to 299.5
ps inside the slices against their 320. The specification now splits the
650 ps as 320 ps to a tap and 320 ps from it, which keeps 10 ps of the
650 for the difference between the two extractions (the specification,
Clock tree). The total and the 10 ps spread are unchanged.

The release 1.1 run reads, on sign-off's parasitics:

.. code-block:: text

   taps SS        305.3 to 308.4 ps, spread 3.1 ps (limit 320, 10)
   taps FF        234.7 to 237.5 ps, spread 2.8 ps
   inside slices  299.0 to 299.5 ps at SS (limit 320)
   insertion      633.3 ps at SS (limit 650)
   skew           58.6 ps at SS, 46.7 ps at FF (limit 120)
   SRAM lead      30.4 ps at FF (limit 30)
   top - slices   -8.1 ps at SS, -11.8 ps at FF (H-tree report)

The stage table of that layout is in runs/htree_stages_1_1.txt, and the
H-tree report with its bad inputs in runs/htree_report_1_1.rst.

The tap balance picks the least spread before the fewest swaps and does
not weigh the taps' arrival; that is listed among the README's known
weaknesses.

Release 1.1: the top's grid
---------------------------

On release 1.0 the project's grid check read:

.. code-block:: text

   check VDD.top   2.824% <=2% FAIL  htree_west_root_buffer (569.214, 260.820), 10 mV of 19.77 in M1 rail
   check VSS.top   2.911% <=2% FAIL  clkbuf_leaf_1__03378_ (575.478, 260.550)
                                     u_slice_0 pin (14.320, 14.850), 19.75 mV, 43 um from a ground bump
   check VSS.total 3.291% <=3% FAIL

The tree's root and leaf buffers at the spine centre drew their current
through up to 6 um of M1 and M2 rail to M5 straps 10.8 um apart on each
rail. The slices' M6 pins ran up to 9 um to the nearest M7 strap, and the
1.6 um M8 and M9 straps took 13 mV of the south-west slice's ground drop.
grid.tcl now finds the spine centre and the middle channel from the
slices' outlines and clock pins, as the tree does, and adds M5 straps of
alternating rails every 1.8 um for 14 um on each side of the channel.
They stop at the slices' edges, so they lie in the spine, the south strip
and the north margin. Over each column of slices the M7 straps stand
every 5.4 um a rail, each strap of the second set wholly over its column,
and the M8 and M9 straps are 2 um wide. The bump map of the integration
notes is unchanged.

Three grids failed before this one. A band of 48 M5 straps every 1.35 um
left the router with violations (top-grid-1), M3 straps every 1.35 um left
no room for the scan flops in detailed placement (top-grid-2), and with
four pairs of M5 straps across the centre, which also ran down the middle
channel, and the halved M7 pitch across the whole die, global routing
failed at the channel's mouth with the fixed tree (top-route-20 and
top-route-21). Slice grids that drew the halved M7 pitch over the slices
alone left a notch in an M6 strap where their first strap overhung a
slice edge (top-route-22), and kept wholly over the slices they left the
slices' edge pins 7 to 10 um from a strap of their rail: the check read
3.01% on VDD and 3.45% on VSS for the top's part (top-route-23). The
second set of M7 straps is therefore part of the top's grid, over the
columns of slices only, with every strap wholly over its column.
top-grid-3 showed the M7 and M8/M9 changes on the release tree: VDD
1.729% for the top's part and 1.409% in all, VSS 1.861% and 2.331%.

With that grid and the new tree (top-route-24) the check read 2.219% on
VDD for the top's part, at a buffer at the west channel's mouth that drew
its current through 5.6 um of M1 rail, and 2.010% on VSS at u_slice_4's
east edge pins. The next grid added a second M5 strap of each rail in
the west and east channels. The first release 1.1 run (release-1.1a)
read:

.. code-block:: text

   check VDD.top   2.120% <=2% FAIL  htree_skew_011868 (288.360, 261.090), M2 14.82 to 8.30 mV over 4.9 um
   check VSS.top   2.200% <=2% FAIL  htree_branch_strip_buffer_delay_711862 (576.072, 11.610), M2 15.40 to 9.87 mV over 6.4 um
                   1.973%             u_slice_0 pin (14.320, 14.850)
   check VDD.total 1.570% <=3% PASS
   check VSS.total 2.447% <=3% PASS

The two worst cells drew their current along the rails, for two causes
seen in the floorplan database. The channels' added power straps stood
2.7 um after the regular power strap, on the phase of the M3 ground
straps that tie the rails together, so the grid generator drew them
without via stacks down to the rails: the cell at 288.36 um, 2.2 um from
one, drew through 4.9 um of M2 to the regular strap. And the middle
channel's own rows had a single ground strap, 6.4 um from the strip
branch's delay cells at the channel's foot; the straps over the slice
columns stop 0.8 um short of those rows. Every channel now takes a second
strap of each rail 4.5 um after the regular one, clear of the M3 straps,
each with a via stack at every rail of its channel (two more straps
through the middle channel's mouth, where four pairs had failed global
routing). The release 1.1 run, whose layout is the same as that of
release-1.1b, reads:

.. code-block:: text

   check VDD.top   1.569% <=2% PASS  htree_column_1_buffer (429.084, 280.260)
   check VDD.total 1.570% <=3% PASS  u_slice_7 pin (938.244, 523.986), with the slice's own 2.86 mV
   check VSS.top   1.973% <=2% PASS  u_slice_0 pin (14.320, 14.850), 13.81 mV
   check VSS.total 2.447% <=3% PASS  with the slice's own 3.32 mV

The margin left on VSS is 0.027% of the supply (0.19 mV), at the
south-west slice's ground pins: their current runs 4.6 um of M6, 6.8 um
of M7 and 8.1 um of M8, then 27 um of M9 and 16 um of M8 to the nearest
ground bump. Global routing ended with 2,434 tracks of overflow, against
2,182 with the release 1.0 grid (top-route-19), and detailed routing with
no violation.

Release 1.1: the slice budget table
-----------------------------------

The table of release 1.0 was taken apart and corrected in
runs/slice_budget_table.rst (runs budget-table-1 and budget-table-2): the
table now counts the slice's own slack from its mean, and the slice's scan
and shift ports take hold budgets of -20 ps (inputs) and -35 ps
(outputs), to which the slice was hardened again (slice-route-26,
SIGNOFF PASS in slice-signoff-5 and in the release 1.1 run). In the
release 1.1 run every port of every slice is within its budgets at SS and
FF in both modes, but ``scan_out[0]`` of u_slice_0 and u_slice_1 at SS,
15.6 and 15.4 ps short, with 129.5 ps of flat hold slack. Its cause, the
derate at SS over the unshared clock of the scan pipeline registers on
column 0's branch, is taken apart in runs/slice_budget_table.rst, section
Release 1.1 (run budget-table-3). It stands in signoff/pending.

Release 1.1: slack and the ECO
------------------------------

The ECO ran again in the top's final stage on the new tree and grid,
three rounds on sign-off's parasitics:

.. code-block:: text

   round  as routed                                          planned
   1      port registers within 32.8 ps of the mean,         29.7 ps, worst input 3.5 ps, 7 changes;
          worst input margin -0.4 ps; taps 5.3 ps apart      8 tap buffers swapped (3.2 ps);
                                                             1,217 cells to LVT, SLVT 25.0%
   2      29.0 ps, worst input 3.0 ps, taps 3.1 ps apart     no change
   3      29.0 ps, worst input 3.0 ps, taps 3.1 ps apart     no change

Sign-off's slack and clocks then pass at every corner in both modes
(release 1.1 run): setup +4.5 ps at SS and hold +4.3 ps at TT, +4.9 ps at
SS and +7.5 ps at FF, all at the sequencer inputs; the port registers
stand within 29.0, 15.6 and 27.2 ps of the mean register at SS, TT and FF
against 35.45. The mean moved to 600.6, 482.8 and 419.2 ps (614.9, 491.1
and 424.5 in release 1.0), and the integration notes give the new
latencies. In flat timing the sequencer ports agree with the top timed
alone within 1.0 ps, and the outputs keep +71.4 ps of setup at SS and
+28.8 ps of hold at FF.

Release 1.2: SRAM power
-----------------------

The specification's drop budget counts every SRAM at 1.5 mW. Sign-off
counted each at 5.5 mW: ``power.macro_mw`` adds its 1.5 mW to the power
that the SRAM's Liberty states, and the kit's abstract model states about
4.0 mW (3.8 mW internal, 0.13 mW leakage). The slice's power check of
release 1.1 read:

.. code-block:: text

   power_mw 160.761   macro_power_mw 143.523   (26 SRAMs, 5.52 mW each)

Every drop figure up to release 1.1 rests on that current, 3.7 times what
the requirements fix for the SRAMs. The slice's configuration now reads,
at every corner, a view of the SRAM that make writes from the kit's
Liberty with every timing arc and table and without its power groups
(scripts/sram_view.py, which checks the view token by token against the
kit's file and refuses six faulty copies in CI). The slack of the slice's
sign-off was the same to the last digit with either view. In the release
1.2 run the slice reads:

.. code-block:: text

   power_mw 58.797   macro_power_mw 41.525   (39.0 mW for the SRAMs, 2.5 mW on their output nets)
   clock 7.700   sequential 6.615   combinational 2.956

The top takes each slice at its own run's 58.8 mW, and sign-off's own
drop check at the top then passes: 1.44% on VDD and 1.53% on VSS, against
3.93% and 4.16% in release 1.1. Its 'tool:' row came off signoff/pending,
since nothing failed under it. The project's grid check reads
1.178% and 1.177% for the top's part (0.755% and 1.011% in all), against
1.569% and 1.973% (1.570% and 2.447%) in release 1.1. At the kit model's
power, on the same layout (run ir-kit-1), it reads 1.459% on VDD and 1.974% on VSS for the top's part, and 1.533% and 2.389% in all.

Release 1.2: the slice port budgets
-----------------------------------

The slice's hold budgets had been derived at FF alone, and release 1.1
missed ``scan_out[0]`` of two slices at SS by 15.6 ps. The budgets are
now derived at each corner from the flat table's worst margin of each port
group (run budget-table-4), and the scan outputs take a hold budget of
their own, first 65 ps and then 80 ps once a new layout of the top needed
67.9 ps (runs/slice_budget_table.rst). The slice was hardened to it and
passes its whole sign-off.

The scan outputs now keep their budgets in every placement. The new
layouts of the top showed a second fault of the same kind: the top's flow
and sign-off time the stations' paths into a slice against the slice's
own view, so nothing holds them to the 400 ps input budget, and how much
of it they take changes from one layout to the next (a margin of 14.3 ps
in release 1.1, -20.9 ps in top-route-26). A budget view of the slice for
the top's flow closed the table (17.9 ps at least) but cost the top its
setup inside the west station, and was reverted. In the release 1.2 run the scan
outputs keep 28.9 ps or more at SS and 46.6 ps at FF, and 33 lookup and
update inputs of u_slice_0 to u_slice_3 miss their setup budget at SS by
up to 26.3 ps (``cmp_dst_prefix[61]`` of u_slice_3, flat slack 23.2 ps).
The table stays open in signoff/pending.

Release 1.2: slack, SLVT and the ECO
------------------------------------

The ECO ran its three rounds on the new slice's layout of the top:

.. code-block:: text

   round  as routed                                          planned
   1      port registers within 14.7 ps of the mean,         27.7 ps, worst input 2.4 ps;
          worst input margin -15.4 ps; taps 9.3 ps apart     2 tap buffers swapped (4.8 ps);
                                                             425 cells to LVT, SLVT 33.0% to 30.7%
   2      27.9 ps, worst input 1.3 ps, taps 4.9 ps apart     29.9 ps, worst input 4.5 ps
   3      30.0 ps, worst input 1.7 ps, taps 4.9 ps apart     30.0 ps, worst input 1.6 ps

Sign-off's slack and clocks then pass at every corner in both modes:
setup +4.8 ps at SS, hold +2.6 ps at TT, +5.8 ps at SS and +5.5 ps at
FF, and the port registers within 24.7, 20.1 and 30.0 ps of the mean at
SS, TT and FF against 35.45 ps. The recovery to LVT stopped at 425 cells:
its batches of cells with 150 ps of setup each moved the worst path,
which stood at 3.5 ps, by more than the half picosecond that it allows.
The top therefore stands at 30.7% SLVT against the specification's 28%.
The clock report finds the SRAM clock pins 27.3 ps ahead of the slices'
mean flop at FF on sign-off's parasitics, against 30.4 ps in release 1.1
and the specification's 30 ps; the slice's own report reads 35.5 ps on
the router's extraction, and the slice's sign-off holds every SRAM input.
Both stand open.

Release 1.3: the top's SLVT share
---------------------------------

The SLVT check failed on release 1.2's routed top:

.. code-block:: text

   vt-share: 18591 cells counted, 5645 SLVT
   check slvt_pct 30.4% <=28% FAIL

Its cells by class, with each SLVT cell's worst setup slack at SS on
sign-off's parasitics (run vt-classes-1, ``scripts/vt_classes.tcl`` and
``scripts/vt_classes.py`` on the release 1.2 database):

.. code-block:: text

   class                               cells   SLVT    <50   <100   <150  >=150
   repair: rebuffering                  6599   2784     47    867   1079    791
   logic from synthesis                 3616   1260    116    471    440    233
   repair: slew and length buffers      2645    936     13    349    307    267
   tree builder's buffers                153    153     23     45     27     58
   H-tree group drivers                  143    117      4     39     34     40
   H-tree branch delay chains            122     86     18     40      0     28
   hold buffers                         1563     69     53     16      0      0
   repair: rebuilt logic                 130     67      3     15     28     21
   port buffers                          304     56     53      3      0      0
   registers                            2945     37      7      2      5     23
   scan pipeline flops                   149     33      0     15     12      6
   clock gates                            35     24      7      7      6      4
   H-tree nodes and taps                  25     23     11      6      2      4
   scan enable tree                      162      0      0      0      0      0

The clock network holds about 400 SLVT cells; the repairs' cells and the
logic hold 5,000, most with 50 to 150 ps of setup at SS. The stage
reports show where they were made: 23.2% SLVT after the clock tree,
31.8% after global routing, with 2,467 cells more. On the global routes
the flow's own buffering of 1,585 nets over the slices came first, and
its estimate then put the stations' paths into the slices 193.8 ps short
at SS; the repair resized 5,164 cells, 1,784 of them to a faster flavor,
for paths that kept 50 to 150 ps on extracted wires.

Fixes:

* No repair on the global routes (``SKIP_INCREMENTAL_REPAIR``); the
  routed repair times extracted wires and repairs what they show. On the
  release 1.2 netlist and views the routed top came out at 22.9% SLVT
  with 16,318 cells (18,593 before) and 906 hold buffers (1,563), and
  23.5% after the ECO's first round, with sign-off's slack and clocks passing (run
  top-route-32).
* The ECO's recovery keeps the whole cone of the core-clock inputs (838
  cells) and takes a batch back only if those paths lose slack or a path
  from a register falls below 20 ps. Before, it stopped after 425 cells
  in release 1.2 on the worst path's half picosecond. On top-route-34's
  final layout it reaches its 25.0% aim without moving the worst path.
* The clock cells were left in their flavors: the H-tree's branch chains
  must move both ways by a swap of flavor after routing (section The ECO
  on sign-off's parasitics), and the whole clock network holds only
  about 400 SLVT cells.

Holding the top to the slice budgets (next section) costs SLVT: on
top-route-34 the top stood at 27.7% after the tree, 27.4% routed and
27.0% after the ECO. The hold buffers took 2.80% of the cell area on the
final routed top of top-route-34, against 4.80% on release 1.2's.

Release 1.3: the slice budgets in the top's own flow
----------------------------------------------------

The table of release 1.2 missed 33 lookup and update inputs of u_slice_0
to u_slice_3 at SS, by up to 26.3 ps:

.. code-block:: text

   miss func ss u_slice_2 in_setup -23.3 cmp_dst_prefix[61] 26.2
   worst func ss u_slice_0 in_setup -18.4 upd_attr[0] 61.5

The top's flow times the stations' paths into a slice against the
slice's own view, whose setup arcs leave the top whatever the slice's
internal path does not use. In release 1.2 the path to
``cmp_dst_prefix[61]`` of u_slice_3 ran through a BUFx2 buffer on 28.7
fF with a 164 ps slew, and kept 19.1 ps against the view.

The earlier budget view (every lookup and update input's setup raised to
25 ps) had left a 34.8 ps setup miss inside u_station_west on
top-route-30, from ``g_arrived[1].priority_held[0]`` on column west 0's
branch to ``rule_priority[9]`` on column west 1's, launched at 672.3 ps
and captured 136 ps earlier. The cause was the ECO's plan: it moves every
delay chain above a port register, and the west station's two branches,
which clock 52 and 533 registers, also clock 35 and 19 scan pipeline
flops. Its three rounds swapped cells of both chains back and forth,
seeing only the ports, and left west 0's ten cells with four RVT and west
1's nine with one SLVT. Two branches of one station should not stand apart by
more than their build leaves; the plan now moves only chains whose
registers are all port registers (271 of the 277 have one), and leaves
the others as built.

The input budget's split was not moved. The slice alone keeps 41 to 70
ps of its 288 ps at the lookup and update inputs at SS (release 1.2 run),
and the top needed up to 426.3 ps of its 400, so both sides together use
all but about 15 ps of the 688 ps: no split leaves the top its 10 ps
allowance and the slice positive slack at once, on release 1.2's layout.

The budget view is now written from the slice alone's own port slacks:
each port's setup arc (inputs) or delay (outputs) is raised by the slack
that the slice keeps at that port against its budget, measured at SS on
the router's extraction after the slice's views. The top's synthesis,
layout and ECO read it; sign-off keeps the slice's own views (the
specification's section Budgets, Slice ports, gives the reason).

.. code-block:: text

   run            view                          least margin, inputs setup SS   outputs setup SS
   release 1.2    slice's own                   -26.3 ps (33 ports missed)       72.9 ps
   top-route-33   inputs' setup floor of 25 ps   23.5 ps                        -12.0 ps (cmp_src_hit of u_slice_4)
   top-route-34   per-port budget view           18.6 ps (rule_key[44], u_slice_6) 53.1 ps

On top-route-34 every port of every slice was within its budgets in all
eight placements, at SS and FF in both modes, and sign-off's slack and
clocks passed (setup +3.0 ps, hold +3.4 ps). On top-route-33 the output
miss lay behind an AO32x1 LVT gate with a 174 ps slew in the east
station, which kept 29.3 ps against the slice's own view, so nothing in
the flow repaired it.

Release 1.3: the SRAM lead
--------------------------

The clock report read 27.3 ps at FF on sign-off's parasitics, against the
30 ps that kept 11 ps for the difference between the router's extraction
and sign-off's, while the slice's own report read 35.5 ps on the router's
extraction. The clock report now gives each slice's worst SRAM input
hold at FF in flat timing, and on the release 1.2 slice (which releases
1.2 and 1.3 share) that is 20.2 ps in every placement, at ``wd_in[73]``
of ``u_dst_sram_3``. The inputs thus need 7.1 ps of lead on sign-off's
parasitics and 15.3 ps on the router's; with the budgets' 10 ps allowance
the limits are 18 ps and 26 ps (the specification's section Clock tree).
The lead itself did not change.

Release 1.3: the sequencer port table
-------------------------------------

The 1.0 ps gap at SS matched the move of the mean: 600.4 ps flat against
599.5 ps with the top timed against the slices' views. That timer counts
each slice's clock pin as a register when it reads the views, since
they carry setup and hold checks on it, and eight pins about 305 ps
early move the mean of 2,699 registers by 0.9 ps; sign-off leaves macros
out and named the same register as flat timing. Flat timing now
disables the taps that drive the slices' clock pins while it reads the
constraints. On release 1.2's layout the top timed alone then counts
from ``u_spine.gen_side[9].held_fields[11]`` at 600.4 ps, like sign-off,
and every row of the table reads a gap of 0.0 ps (also on top-route-33
and top-route-34). The 1.0 ps tolerance is unchanged.

Release 1.3: the release runs
-----------------------------

These runs were made in a checkout whose commits did not land
(runs/runs.rst gives the commits that hold its work). The first run from
a clean checkout (commit 33b81a6) built the same top
as top-route-34, but sign-off's electrical check, which the layout runs
before had not run, failed at SS:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst u_spine.cmp_src_prefix[7]$_DFF_P_/SE 0.3374 ns (at most 0.32)

The pins hang on one branch of the scan enable tree, whose BUFx4f drove
24 flops over 54 fF of wire (79 fF in all). The flow's timer read 179 ps
of slew there on either extraction, sign-off's timer 337 ps, so no
repair saw it; up to release 1.2 the repair on global routes had split
such nets. The branches now drive 16 flops (commit 61ddf21).

The second run (61ddf21) changed the layout from the placement on: the
top came out of routing at 31.1% SLVT (27.4% on top-route-34), with
31.4% already after the clock tree, and only 389 of its SLVT cells kept
150 ps of setup at SS, so the recovery left it at 28.7%. The recovery now
takes cells with 80 ps (commit fc2cff1), which its batch rule allows: in
the release run it took 1,009 cells to LVT, to 25.0%, and the worst path
stayed at 2.6 ps. The second run was stopped.

The release run (fc2cff1) then passed everything. Made again from
commit d5fff38 of this history, which holds the same flow and
configuration, it gave the same figures to the last digit. Its SLVT cells by class
(run vt-classes-2):

.. code-block:: text

   class                               cells   SLVT    <50   <100   <150  >=150
   repair: rebuffering                  6449   2290     24    421   1755     90
   logic from synthesis                 3608   1040    122    292    606     20
   repair: slew and length buffers      1424    354      2     90    253      9
   tree builder's buffers                150    150     23     61     18     48
   H-tree group drivers                  149    122     12     45     23     42
   H-tree branch delay chains            122     87     32     27     14     14
   H-tree nodes and taps                  25     23     13      2      5      3
   repair: rebuilt logic                 131     20     11      3      6      0
   hold buffers                          818     19     18      1      0      0
   clock gates                            35     18      6     12      0      0
   port buffers                          304     16     16      0      0      0
   scan pipeline flops                   148     11      4      7      0      0

The top stands at 25.1% SLVT (4,150 of 16,533 cells; 30.4% in release
1.2), the hold buffers at 2.52% of cell area on the final routed top
(4.80%), and every slice port within its budgets in all eight
placements, the least margin 2.1 ps at ``scan_out[2]`` of u_slice_1
(output hold at SS) and 10.2 ps at an input's setup (``upd_mask[48]`` of
u_slice_2 at SS). The sequencer table has no gap, the SRAM lead reads
27.3 ps at FF against the derived 18 ps, and sign-off's slack keeps +1.0
ps of setup at SS and +1.4 ps of hold at TT, at the sequencer inputs.
