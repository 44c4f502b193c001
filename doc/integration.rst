Goldfield-ACL integration notes
===============================

Goldfield-ACL is delivered as one hard block, ``goldfield_acl``, with its
eight ``acl_slice`` partitions inside. Its outline is 1,143.29 x 553.77 um
as derived in the specification, and it is fixed at RTL freeze. The ports
themselves are given in Goldfield-ACL interfaces.

.. list-table::
   :header-rows: 1

   * - Item
     - What the block uses
     - What you must provide or keep clear
   * - Pins
     - Sequencer ports, ``clk`` and ``rst_n`` centred on the south edge on
       M5; AHB-Lite ports, ``ahb_hclk``, ``ahb_hresetn``, ``scan_en`` and
       the scan ports on the west edge on M4 and M6, within the spine
     - Reach each pin from outside the outline on its own layer
   * - Signal layers
     - M1 to M7 over the whole outline
     - No chip wiring over the block on M1 to M7
   * - Supply layers
     - M8 and M9 straps over the whole outline; the M9 straps are the
       supply pins
     - Bumps on the M9 straps (section Power); no chip wiring on M8 or M9
       over the block
   * - Keep-outs
     - The outline itself, with cells in the spine, the south strip, the
       channels and the edge margins
     - Nothing placed inside the outline

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Notes
   * - ``clk``
     - 709 ps (1.41 GHz)
     - 21 ps, 8 ps
     - Core. H-tree from the spine centre, insertion delay at most 650 ps
       at SS.
   * - ``ahb_hclk``
     - 2 ns (500 MHz)
     - 60 ps, 8 ps
     - Fabric, asynchronous to ``clk``.

Both clock ports run at 250 MHz in scan shift mode. The two functional
clocks meet only at the command handshake. There, ``req``, ``ack`` and
``busy`` pass through two-flop synchronizers, and the command and result
registers cross as data qualified by them. Your crossing checks should
treat them so.

Sequencer clock latency
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer keeps 461 ps of each cycle at every ``seq_`` port and leaves
248 ps inside the block. Those 248 ps are counted from the mean clock
arrival of every ``clk`` register of the block's top level (the slices'
registers are not counted), not from the ``clk`` pin. The block's
sequencer port registers are balanced to that mean. You must therefore
clock the sequencer's registers that drive and capture these ports with
the same latency from ``clk`` at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Latency from ``clk`` to the mean register (ps)
     - Port registers' worst distance from it (ps)
   * - SS
     - 601.0
     - 17.3
   * - TT
     - 483.1
     - 16.4
   * - FF
     - 419.3
     - 23.9

The figures come from sign-off's timing of the routed block on its own
parasitics (the release 1.4 run; release 1.3 gave 607.9, 488.6 and 424.4
ps, release 1.2 600.4, 480.7 and 416.2 ps, and release 1.1 600.6, 482.8
and 419.2 ps), against a
limit of 35.45 ps (5% of the period). The block reaches them by an ECO on
sign-off's parasitics after routing, which moves the port registers'
clock chains; a later change to the block's top level moves them again.
Any difference in the sequencer's latency comes out of the 248 ps when
the sequencer's clock is earlier, and out of the hold margin when it is
later. At the sequencer inputs the block keeps only 4.8 ps of setup at SS
and 4.5 ps of hold at FF (release 1.4), because the 5% derate on both clock paths, with no
common path credited, leaves 5 to 12 ps between setup and hold there: the
sequencer's latency must match these figures to a few picoseconds, or the
derate must be met by a common clock point that the analysis credits.

Port budgets
------------

Every delay counts from the mean clock arrival at the block's registers
on that clock. Every port is timed with a BUFx4_ASAP7_75t_R driver and a
5 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``seq_*``
     - functional
     - ``clk``
     - 0, 461 ps
     - 0, 461 ps
   * - ``ahb_*``
     - functional
     - ``ahb_hclk``
     - 0, 900 ps
     - 0, 900 ps
   * - ``scan_*``
     - functional
     - the chain's clock
     - 0, 40% of the period
     - 0, 40% of the period
   * - every port
     - shift
     - both, 4 ns
     - 0, 1.6 ns
     - 0, 1.6 ns

Reset order
-----------

``rst_n`` and ``ahb_hresetn`` are asserted asynchronously and released
through two synchronizing flops, so each clock must run for its reset to
be released. The two resets are independent. You may assert or release
either at any time and in either order, and what each does alone is
given in Goldfield-ACL interfaces, section Reset behaviour.

At power-up, do this:

1. Hold both resets low while both clocks start.
2. Release them in either order. The first header is accepted at the
   third ``clk`` edge at which ``rst_n`` is sampled high (E3), and the
   first AHB transfer at E3 of ``ahb_hclk``.
3. Wait until STATUS.BUSY reads 0 before the first GO. After a core reset
   the core holds its side of the handshake for at least 16 ``clk``
   cycles.
4. Give every slot a WRITE_PATTERN before you make it valid, because the
   SRAM contents are undefined after power-up. A later core reset keeps
   the patterns but clears every valid bit, class ID and priority.

During scan test, hold ``rst_n`` and ``ahb_hresetn`` high. The reset
synchronizers are not scanned, and their outputs then stay inactive
through shift and capture.

Scan chains
-----------

The block has 36 scan chains, all on the west edge, with one
``scan_en``. In shift mode ``scan_en`` also enables every clock gate.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 4k to 4k+3 (k = 0 to 7)
     - ``clk``
     - slice ``u_slice_k``: 2,718 slice flops and 2, 4 or 6 pipeline
       flops, 2,720 to 2,724 in all, not inverted
   * - 32 to 34
     - ``clk``
     - the top's core flops: 849 (inverted), 851 (inverted) and 852
   * - 35
     - ``ahb_hclk``
     - the top's fabric flops: 393 (inverted)

The lengths and parities are those of the routed netlists, traced by
``make scan-shift-goldfield_acl``, which also shifts patterns through all
36 chains (longest 2,724 flops). The kit's scan flop has only an inverted
output, so you must compare each chain against its own parity.

To shift, hold both resets high, set ``scan_en`` high and clock both
clock ports at 250 MHz. To capture, set ``scan_en`` low for the capture
edge. ``scan_en`` must settle within 1.6 ns after each shift edge, counted
from the block's mean register arrival. Inside, the top's tree and the
slices' trees take at most 900 ps each by the specification's budget
(Goldfield-ACL specification, section Budgets), and the routed block
meets shift setup with 934.6 ps to spare at SS (run top-check-12).

Power
-----

The block has one supply pair (VDD, VSS) at a nominal 0.7 V and no power
switching. Its M8 and M9 mesh is meant to be fed from bumps above it.

For the static IR-drop analysis the block assumes M9 bumps in a
staggered array at a 43.2 um pitch for each rail, centred on the M9
straps. VDD bumps sit at (10.8 + 43.2i, 21.6 + 43.2j) um and VSS bumps at
(43.2 + 43.2i, 43.2 + 43.2j) um, over the whole die. Each bump is taken
as an ideal source at the nominal voltage, fed into its strap at three
points under a 16 um pad. This grid is an assumption for the drop
analysis only. If your bump map differs, the top's 2% share of the 3%
limit must be checked again with it. The feed points are listed in the
top's sign-off configuration, written by ``make bump-sources`` from the
die size.

.. list-table:: Power at TT, each SRAM at the specification's 1.5 mW (release 1.4 run)
   :header-rows: 1

   * - Load
     - SRAMs (estimate)
     - Logic
     - Power
     - Current at 0.7 V
   * - One slice
     - 39.0 mW
     - 19.8 mW (2.5 mW of it on the SRAMs' output nets)
     - 58.8 mW
     - 84.0 mA
   * - The top's own cells
     - none
     - 12.9 mW
     - 12.9 mW
     - 18.5 mA
   * - The whole block
     - 312 mW
     - 171.3 mW
     - 483.3 mW
     - 0.69 A

The SRAM figures are estimates: the specification assumes 1.5 mW for each
SRAM, and the kit's SRAM view is a typical-only abstract model. That
model states about 4.0 mW for each SRAM. Counted at that power as well
(5.5 mW for each SRAM, runs ir-kit-1 to ir-kit-3), a slice draws 160.8 mW and the whole block
about 1,299 mW, which is the figure that every drop result up to
release 1.1 rests on.

The 3% static drop is split as 1% inside a slice and 2% in the top's
grid. A slice drops 0.41% on its own (release 1.4 run). On the delivered
layout (release 1.4) the sign-off command's drop check reads 1.44% on VDD
and 1.53% on VSS for the top, and the project's own grid check (``make
ir-grid``), which loads each slice over its own pin feeds, reads 1.293%
on VDD and 1.291% on VSS for the top's part and 0.755% and 1.011% in all,
so the 2% share and the 3% total are met. The top's part is the worst
point anywhere on the top's grid and lies at two of the top's own cells
in the middle of the die (VDD at the repair buffer ``rebuffer6898``,
299.2 x 261.4 um; VSS at the repair buffer ``rebuffer7042``, 292.2 x
261.1 um, both in the spine), most of it on the M1 and M2 rails up to the
first via. The total is the worst slice pin's drop plus that slice's own
(VDD at ``u_slice_5``, 765.4 x 416.0 um, 2.69 mV and 2.59 mV; VSS at
``u_slice_0``'s south-west corner, 14.3 x 14.9 um, 4.17 mV and 2.90 mV),
so it can be below the top's part. At the kit model's SRAM power the
grid check reads 1.580% on VDD and 1.974% on VSS for the top's part, and
1.533% and 2.389% in all, on the release 1.4 layout (run ir-kit-3; 1.509%
on VDD on the release 1.3 layout, run ir-kit-2).

Hand-off views
--------------

``make handoff`` writes every view of both levels into ``build/handoff``,
with a manifest (``manifest.csv``) that gives each file's size, checksum,
stage digest and the commit that made it.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - ``goldfield_acl.gds``, one layout with the eight slices merged in
   * - LEF
     - ``goldfield_acl.lef`` (the whole block) and ``acl_slice.lef``
   * - Liberty
     - both levels at SS, TT and FF, each written in a session of its own
       from constraints without a driving cell
   * - Netlists
     - ``goldfield_acl.v`` and ``acl_slice.v``, Verilog
   * - SPEF
     - both levels at SS, TT and FF (the kit has one set of RC rules, so
       the three files agree)
   * - SDC
     - functional and shift modes of both levels, as committed, and
       resolved at SS, TT and FF (12 files)

The committed SDC files source the sign-off command's helper for port
delays (``at_mean_arrival``). The hand-off also holds each of them
resolved, one file a level, mode and corner
(``LEVEL_MODE_ROLE.sdc``), with every port delay's reference register
named, written by sta from the routed netlist and the hand-off's
parasitics; those need no helper. The Liberty views cover the functional mode. The SRAM macro
has a typical view only, so every timing figure in these views that runs
through an SRAM is an estimate.

Open items
----------

The block's pending list is empty in release 1.4: both levels pass their
whole sign-off, and every one of the project's own checks passes (the
README names the run). Setup, hold, clock slew and port skew are met at
every corner in both modes on sign-off's parasitics, and the block's DRC
finds no rule broken beyond those that the kit's own blocks break too.
You should still know of these thin margins before you integrate it:

* The sequencer inputs keep only 4.8 ps of setup at SS and 4.5 ps of
  hold at FF (release 1.4), in a window that the derate on both clock
  paths leaves 5 to 12 ps wide. The sequencer's clock latency must match
  the section Sequencer clock latency to a few picoseconds.
* Every slice port is within its budgets in all eight placements, the
  least margin 8.3 ps at ``rule_priority[10]`` of slice 2 (output hold at
  SS).
* The slices' SRAM clock pins lead their flops by 27.3 ps at FF on
  sign-off's parasitics, and the worst SRAM input holds by 20.2 ps there.
