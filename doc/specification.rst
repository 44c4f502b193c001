Goldfield-ACL specification
===========================

Goldfield-ACL is the ACL front end of one ingress pipeline. It takes one
parsed IPv6 header per core cycle (709 ps, 1.41 GHz), compresses the
source and destination prefixes to class IDs, builds a rule key from the
classes and the header fields, and returns the winning ACL rule 24 cycles
later. The lookup pipeline never stalls. Table writes use only the
bubbles that the sequencer grants. The block is built in ASAP7 as eight
identical match slices (``acl_slice``, placed as ``u_slice_0`` to
``u_slice_7``) around a top (``goldfield_acl``) that holds the header
input, both broadcasts, the cross-slice merges, the key builder, epoch
control and the AHB-Lite registers.

What you see at the ports and registers, including the slice ports, is
given in Goldfield-ACL interfaces. This document says how the block is
built and derives its sizes and budgets. Every constant named here lives
in the package ``acl_pkg`` (``rtl/acl_pkg.sv``).

Function
--------

A lookup crosses the top twice. The upper 64 bits of each address go to
every slice, and each compression table returns the class ID of its
lowest matching slot. The top keeps the class of the lowest global slot,
taking slot order as {slice, slot}, for each address. It then builds the
80-bit rule key (Goldfield-ACL interfaces, section Lookups) and sends it
to every slice. Each slice returns its best rule, and the top keeps the
matching rule with the smallest {priority, slice, slot}.

Every table is ternary and built from SRAM words rather than CAM cells.
The key is cut into 8-bit chunks, with one 256-word SRAM per chunk. Word
``a`` of chunk ``c`` holds one bit per slot, set when value ``a`` matches
that slot's value and mask on chunk ``c``. A slot matches when its bit is
set in every chunk and its valid bit for the lookup's epoch is set. This
is the segmented match of A Survey on Design of Content Addressable
Memories (section IV), in which a word matches only when all of its
segments match. Compression keeps the lowest matching slot, as a CAM
priority encoder gives the lower address the higher priority (same
survey, section II). You therefore load longer prefixes into lower slots
to get a longest-prefix match, the use of ternary tables in address
lookup that Energy-Efficient TCAM Design for IP Lookup Tables in 40nm LP
CMOS describes (section 2.1.2.4 and chapter 4) and that Design of
Low-Power Fully-Parallel Content-Addressable Memories builds a search
engine for (abstract). Only these ideas are taken from the three
documents. Their match-line and search-line circuits do not apply.

.. list-table:: Tables of one slice at SLOTS = 128
   :header-rows: 1

   * - Table
     - Key
     - SRAMs
     - Per-slot state in flops
   * - Source compression
     - upper 64 bits of the source address
     - 8
     - two valid bits, 8-bit class ID
   * - Destination compression
     - upper 64 bits of the destination address
     - 8
     - two valid bits, 8-bit class ID
   * - Rules
     - 80-bit rule key
     - 10
     - two valid bits, 12-bit priority

Pipeline
~~~~~~~~

Each row is one register stage. A header that is on the port in cycle 0
is loaded into stage 1 at the end of that cycle and its result is on the
port in cycle 24. The latency is therefore 24 cycles against the
specification's 25. The plan had 23 stages and kept two spare cycles for
timing fixes found at placement. One of them went to stage 21, after the
first top placement with the slice's own timing view missed the period by
103 ps on the path from the farthest slice pin through the stations'
4-to-1 rule merge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Place
     - Work
   * - 1
     - top, south port strip
     - header input register
   * - 2
     - top, spine centre
     - epoch attached, prefixes launched, side fields enter a delay line
   * - 3
     - top, quarter stations
     - prefix broadcast
   * - 4
     - slice port
     - ``cmp_`` input register
   * - 5
     - SRAM
     - 16 compression SRAMs read, address held in the macro
   * - 6
     - slice
     - read registers, 2,048 bits
   * - 7
     - slice
     - AND of 8 chunks, masked by the epoch's valid bit
   * - 8
     - slice
     - lowest matching slot, one-hot
   * - 9
     - slice port
     - class select, ``cmp_`` output register
   * - 10
     - top, quarter stations
     - 4-to-1 merge, lowest slice index wins
   * - 11
     - top, spine centre
     - 2-to-1 merge, key build
   * - 12
     - top, quarter stations
     - key broadcast
   * - 13
     - slice port
     - ``rule_`` input register
   * - 14
     - SRAM
     - 10 rule SRAMs read
   * - 15
     - slice
     - read registers, 1,280 bits
   * - 16
     - slice
     - AND of 10 chunks, masked
   * - 17 to 19
     - slice
     - rule-priority tree, one radix-4 level a stage (128 to 32 to 8 to 2)
   * - 20
     - slice port
     - last 2-to-1 node, ``rule_`` output register
   * - 21
     - top, quarter stations
     - slice winners registered, no logic
   * - 22
     - top, quarter stations
     - 4-to-1 merge
   * - 23
     - top, spine centre
     - 2-to-1 merge
   * - 24
     - top, south port strip
     - result output register, no logic

The 2-to-1 merges at the spine centre favour the west half on a tie,
which keeps the lowest global slot. Side fields (next header, ports, TCP
flags, traffic class, ingress port) wait in a delay line in the spine
from stage 2 until the key is built at stage 11.

Slice units
-----------

The slice holds its share of the three tables, each of ``SLOTS`` slots
(128, see Budgets) in one SRAM per chunk. Its units, in pipeline order,
are these.

* Chunk reads. A lookup reads one word of every SRAM of a table, at the
  address given by its chunk of the key. The read registers load only
  after a lookup read, because the macro model drives X on its outputs
  when ``ce_in`` is low. ``ce_in`` is high only for a lookup or an engine
  access, and never with an unknown address.
* AND reduction. The chunk words of each table are ANDed bit by bit and
  masked by the valid bit that the lookup's epoch selects.
* Slot-order priority encoders. Each compression table keeps its lowest
  matching slot as a one-hot vector, which then selects that slot's class
  ID at stage 9.
* Rule-priority tree. Each node keeps the candidate with the smallest
  {priority, slot}. A radix-4 node compares its four candidates in all
  six pairs at once and then selects, because two 2-to-1 nodes in series
  (about 325 ps each at SS) do not fit one stage. At SLOTS = 64 the tree
  reduces as 4, 4, 2 and 2.
* Update engine. It executes one command at a time from the update bus
  (Goldfield-ACL interfaces, section Slice ports).

A WRITE_PATTERN reads and rewrites all 256 words of every chunk of one
table in parallel. Word ``A`` is read at the SRAM stage of one granted
bubble (stage 5 for compression, 14 for rules), bit SLOT of each chunk's
word is set to whether ``A`` matches the chunk's value under its mask,
and the word is written back at the SRAM stage of a later granted bubble.
The words between read and write are held in an update buffer of 10 x 128
flops.

Valid bits, class IDs and priorities are flops with a synchronous reset
(768, 2,048 and 1,536 at 128 slots). The kit's macro model ORs a write
into the word, which would keep bits that a rewrite must clear. Every
simulation therefore uses the project's replace-write models
(``rtl/sim/fakeram_256x128.sv`` and ``rtl/sim/fakeram_256x64.sv``), which
carry the macro's name and ports. The SRAMs sit behind ``acl_sram``,
which picks ``fakeram_256x128``, or ``fakeram_256x64`` when ``SLOTS`` is
64.

Table updates and epochs
------------------------

You write a command into the AHB registers and set GO (Goldfield-ACL
interfaces, section Commands). The command crosses to the core through
the handshake described under Clocks, resets and crossings. The core's
command executor sits beside the spine centre, next to the epoch control
and lookup record that it reads every cycle. It copies the command into
its own register on the cycle it accepts the request, sends it on the
in-order update bus and waits until all eight slices have answered with
``upd_done`` before it takes the next one. The update bus and the done
responses are registered in the spine and at the quarter stations, so
that the bus reaches every slice within the slice input budget. The AHB
block stays at the west end, so only the handshake levels and the
command register cross the west half of the spine, and those are
asynchronous to the core anyway.

The plan put the executor at the west end with the AHB block. A trial
placement there missed timing by 814 ps on its one-cycle paths to the
record at the spine centre, which is why it moved. ``seq_bubble_req`` is high while a WRITE_PATTERN runs.

Every slot has two valid bits, one for each epoch. A lookup takes the
current epoch at stage 2 and uses it in both passes, so a class remap and
the rules that depend on it take effect for the same lookups. COMMIT flips
the current epoch at stage 2 for every lookup that enters after the core
accepts it. The other epoch is the shadow epoch, and only its valid bits
are changed by SET_VALID, CLEAR_VALID and COPY_VALID. WRITE_PATTERN and
WRITE_ATTR are refused for a slot that is valid in either epoch, and a
refused command changes nothing.

The top keeps the valid bit of every lookup from stage 2 to stage 24,
and its epoch up to stage 20. ``seq_res_valid`` comes from this record and not from the
slices, and the record tells the executor when the shadow epoch has
drained. SET_VALID, CLEAR_VALID and COPY_VALID wait until no lookup of the
shadow epoch is left in stages 2 to 20, which takes at most 19 cycles
after the last COMMIT. The drain must reach stage 20 and not only
stage 16, where valid bits are last read. A lookup's rule winner is
decided in stages 17 to 20 from the priority flops, so a WRITE_ATTR that
follows a CLEAR_VALID could otherwise change a priority that an older
lookup is still comparing. COMMIT itself never waits.

A header and a bubble grant in the same cycle give a lookup, and the grant
is ignored. A WRITE_PATTERN needs 512 to 768 granted bubbles
(Goldfield-ACL interfaces, section Bubbles). The spine gates each grant
with the ``seq_bubble_req`` level of the cycle in which it was given. The
request rises four cycles after the executor starts a WRITE_PATTERN, so
that a grant given in its first cycle reaches the compression tables'
engines at stage 4 in the cycle in which they enter their pattern state,
and it falls one cycle after every slice has answered.

Clocks, resets and crossings
----------------------------

The core clock ``clk`` and the fabric clock ``ahb_hclk`` (2 ns) are
asynchronous, and the two domains meet only at the command handshake.
In scan shift both clock ports run at 250 MHz.

Resets
~~~~~~

``rst_n`` and ``ahb_hresetn`` each pass through a two-flop reset
synchronizer (``acl_reset_sync``) with asynchronous assertion. These are
the only flops with an asynchronous reset, and they are not scanned.
Every other flop has a synchronous reset or none, because the kit's scan
flop (SDFH) has no asynchronous reset. Data pipeline flops need no reset.
Control flops, valid bits, class IDs and priorities have one. The slices
get ``rst`` (active high) from a top register, released before the first
header after a reset reaches stage 4. The first header is accepted at E3
after ``rst_n`` rises, and the first AHB transfer at E3 after
``ahb_hresetn`` rises (Goldfield-ACL interfaces, section Reset behaviour,
which also says what a reset of either domain alone does).

Command handshake
~~~~~~~~~~~~~~~~~

Only ``req``, ``ack`` and a core ``busy`` level cross between the
domains, each through ``acl_sync`` (two flops, synchronous reset to a
parameter value). The command and the result code cross as qualified data.

1. GO is accepted only when ``req``, the synchronized ``ack`` and the
   synchronized ``busy`` are all 0. At an accepted GO the fabric copies
   CMD, ATTR, VALUE and MASK into a fabric command register and raises
   ``req``. That register has no reset and changes only at an accepted
   GO.
2. The core sees ``req`` through ``acl_sync``, copies the fabric command
   register into its own command register on the cycle it accepts, and
   raises ``busy``.
3. The core runs the command, puts the result code into a core register
   one core cycle before it raises ``ack``, and holds code and ``ack``
   until it sees ``req`` low. It then drops ``ack``, and ``busy`` once
   ``ack`` is low.
4. The fabric samples the result code when it sees the synchronized
   ``ack`` high while ``req`` is high, and then drops ``req``.

The synchronizers that carry ``ack`` and ``busy`` into the fabric reset
to 1, so a command that is still running in the core after a fabric
reset blocks the next GO and is never taken for it.

After a core reset the core raises ``ack`` and ``busy`` with the code
ABORTED, holds them for at least 16 core cycles after its reset
synchronizer releases, and then waits for ``req`` low before it drops
them. A GO that the fabric accepts before it has seen ``ack`` high (up to
three fabric cycles, 6 ns) reaches the core through the request
synchronizer within three more core cycles (2.1 ns). The 16 cycles
(11.3 ns) cover that, so such a GO is reported ABORTED and never runs.

Floorplan
---------

The sizes below are derived from the macro and from the planned cell
count. The cell area is an estimate until the first synthesis, and the
slice outline is fixed from the measured figure at RTL freeze.

SRAM macro
~~~~~~~~~~

``fakeram_256x128`` is 16.72 x 84.0 um (1,404.5 um2). Its 267 signal pins
lie on one long edge, on M4, with the read data in the 37 um nearest one
end and the clock, address and enables at the other. It blocks M1 to M4
and carries its supplies as M4 stripes. ``fakeram_256x64`` is
16.72 x 42.0 um. The macro has a typical view only, so every SRAM timing
figure here (218 ps clock to output, 50 ps setup and hold) is an
estimate.

Slice outline
~~~~~~~~~~~~~

The slice utilization of 63% counts standard cells, taps and macros over
the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumption
     - Area (um2)
   * - Macros
     - 26 x 16.72 x 84.0
     - 36,516
   * - Flops
     - about 11,000 scan flops at 0.36 (SDFHx1 is 1.35 x 0.27 um)
     - 3,960
   * - Other cells
     - about 29,000 at 0.08 on average
     - 2,320
   * - Taps
     - 326 rows x 13 tap and end cells x 0.029
     - 124
   * - Total
     -
     - 42,920

The flops are the 3,328 read registers, 4,352 per-slot flops, the
1,280-flop update buffer, about 1,300 in the match and tree stages and
about 500 at the ports and in control. The core must then be
42,920 / 0.63 = 68,127 um2. Its width is set by the macro rows and its
height by the area. The 40,000 cells and the 0.16 um2
mean cell area (6,280 / 40,000) are estimates until the first synthesis.

Macro rows
~~~~~~~~~~

The 13 macros of each row stand upright in pairs whose pin edges face one
shared pin channel, so that a slot's bits lie at one height across the
row. Each pin channel is 8.1 um, and the backs of two pairs stand 0.08 um
apart, because the SRAM obstructions count as wide metal. A trial with
13 um channels gave a 308 x 220 um slice, too wide for two rows of four
in a die of about 1,150 um (run slice-place-1).

The update engine shares one write word, and one merge of read words,
between chunk c of all three tables, so a rule chunk stands in one pair
with the source chunk (upper row) or destination chunk (lower row) of the
same index. With rule chunk c eight columns from source chunk c, these
nets ran across the row on M6, the only horizontal layer over the SRAMs,
and global routing overflowed (run slice-trial-0). Read from the west:

.. list-table::
   :header-rows: 1

   * - Row
     - Chunks
   * - Upper
     - src 0, rule 0, src 1, rule 1, src 2, rule 2, src 3, rule 3, src 5,
       src 6, src 4, rule 4, src 7
   * - Lower (mirrored about x)
     - dst 0, rule 8, dst 1, rule 9, dst 2, dst 3, dst 5, rule 5, rule 6,
       dst 6, rule 7, dst 7, dst 4

The pin channels carry no rows, only pin escapes, because rows under
14 um beside a macro get no tap cells, and the placer is kept out of the
40 um at the read-data end of each channel so that its mouth stays free
for routing. The lower row is mirrored about x, so the read-data end of
every macro faces the band between the rows.

The outline follows from 63% utilization with the synthesized cell area
(5,879 um2 of cells, 36,517 um2 of SRAMs and 315 um2 of taps):

| 274.32 x 248.16 um, band between the rows 80.16 um, 62.74% at the floorplan

The band holds the read registers along both of its edges, the AND trees,
the encoders, the rule tree, the update engine and the per-slot flops.
Slice pins stand on the port edge over the column of the chunk that they
feed, and the ``rule_`` outputs near its centre.

Die
~~~

The slices stand in two rows of four about a 40 um spine. The north row is
mirrored about x, so every port edge faces the spine. Slices are numbered
column by column from the west, south first, so slices 0 to 3 lie west of
the centre and 4 to 7 east. Plain channels between columns are 12 um, and
a 12 um port strip runs along the south edge.

| width = 5 + 4 x 274.32 + 3 x 11.952 + 5 = 1,143.29 um
| height = 12.15 + 248.16 + 40.23 + 248.16 + 5.07 = 553.77 um

The margins are 5 um on the west, east and north edges, and the strip,
spine and channels are rounded to the placement grid. The die is
1,143.29 x 553.77 um, 2.06 to 1 (run top-place-5).

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Holds
   * - Spine
     - 1,143.29 x 40
     - stations, key builder, epoch control and record, delay line,
       H-tree and command executor, and at the west end the AHB block
   * - South port strip
     - 1,143.29 x 12, used near the centre
     - sequencer port registers (stages 1 and 24), the ``clk`` pin
   * - Middle channel
     - 11.95 x 248.16
     - header and result trunk between the strip and the spine
   * - Slice
     - 274.32 x 248.16
     - see above

The sequencer ports are centred on the south edge. AHB-Lite and scan pins
are on the west edge within the spine. The quarter stations sit in the
spine over the channels between columns 0 and 1 and between columns 2 and
3. The west one serves slices 0 to 3 and the east one slices 4 to 7.

.. list-table:: Main distances
   :header-rows: 1

   * - From
     - To
     - Distance (um)
   * - Spine centre (571.64, 280.31)
     - quarter station (285.30 or 857.99)
     - 286.34
   * - Quarter station
     - farthest slice pin, a quarter of the way in from the slice's far
       side
     - 205.77 + 20 = 225.8
   * - Quarter station
     - ``rule_`` output pins at the centre of a port edge
     - 139.18 + 20 = 159.2
   * - South strip
     - spine centre, up the middle channel
     - 12 + 248.16 + 20 = 280

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only.

Clock tree
----------

A scripted H-tree on M6 and M7 runs from the clock pin up the middle
channel to the spine centre, and branches west and east along the spine
to one tap per slice at the centre of its port edge. Each fork of the
tree is a pair of buffers side by side, one for each way, so that no
node drives more than one segment. Every node is fixed on the row and
site grid at its point before the rest is legalized, so each segment is
a straight run of about 143 um. A branch of the same shape runs from
the spine centre down to the south strip for the sequencer port
registers, 3.5 um east of the trunk inside the middle channel's rows.
Each slice builds its own tree from its tap. The top's other registers
hang off the nearest node past the roots on branches that the tree
builder fills, delayed towards the slices' mean register arrival.

Insertion delay must stay within 650 ps at SS. It is split as at most 320
ps from the clock pin to a tap and 320 ps from a tap to a flop, which
leaves 10 ps of the 650 for the difference between the router's
extraction, on which each level's tree is balanced, and sign-off's. Up
to release 1.0 the split was 300 and 320 ps. The grid that holds the
top's 2% share of the drop puts M5 straps of both rails every 1.8 to 4.5
um beside the trunk and in the channels, and M7 straps every 5.4 um over
the slices, beside the tree's segments. On sign-off's extraction the
taps then arrive 10 to 15 ps later than on the earlier grid: 300.3 to
305.5 ps as routed, against 290.4 to 295.1 ps after the ECO of run
top-route-19, and up to 309.6 ps after the ECO's tap balance (first
release 1.1 run). The slice's own tree takes 299.0 to 299.5 ps from its
tap on the same extraction, so the whole insertion of that run, 629.5
ps, keeps 20.5 ps of the 650. Every tap is 725 um of wire from the pin (288 um
up the middle channel, 278 um along the spine and 159 um to the tap).
Inside a slice the farthest flop is about 305 um from the tap.

The router draws a wide rule on M2 to M7 at the least width, because the
kit's cuts would have to be as wide as the metal, and it then drops the
rule's spacing as well. The tree's rule is therefore the least width at
three times the spacing, which the router keeps. On release 1.0, where
the rule asked for three times the width, sign-off's extraction found 40
to 55% of each segment's capacitance in coupling to its neighbours, more
on the busy west half, and the taps arrived at 333.3 to 350.7 ps. A
BUFx16f stage over 143 um of least-width M6 now costs 45 to 55 ps at SS,
about 0.35 ps/um.

A branch of delay cells slows by 1.65 to 1.73 times from FF to SS, and a
slice by about 1.4 times, so the top's registers cannot stand at the
slices' mean at both corners. They are aimed 15 ps ahead of it at SS and
5 ps after it at FF on the tree step's estimate, which puts them near the
mean at SS and ahead of it at FF on sign-off's extraction, where a late
station would cost insertion and an early one only hold margin that the
slice port budgets hold.

After routing, the tap buffers' flavors are picked on sign-off's own
parasitics to bring the taps together at SS and FF (the ECO of the routed
top, runs/closure.rst). A tap buffer drives only its slice's clock pin,
so its swap moves no other register and no wire.

Tap arrivals must agree within 10 ps. Skew across both levels, over the
flip-flop clock pins of the core domain in the flat design, must stay
within 120 ps, so a slice's own flops must spread by about 100 ps at
most.

The taps and their spread, the insertion, the skew and the SRAM lead are
all judged on the mean of the early and late clock arrival that the timer
gives under the 5% derates, so the clock pin of ``u_slice_0``, at 307.7 ps
at SS, is reached at 286.3 ps early and 329.1 ps late (release 1.1 run).

The SRAM clock pins are clocked ahead of the slice's flops, so that the
macro's 50 ps hold at every corner is met by clock lead rather than by
hold buffers on 3,588 inputs. The plan asked for 50 ps at FF. The routed
slice reaches 36.3 ps (mean flop against the latest SRAM clock pin, run
slice-route-25): two more delay cells at the flop tree's root would add
about 30 ps of lead and 50 ps of tap-to-flop insertion, which the 320 ps
budget does not hold. The lead that the inputs need is therefore taken
from sign-off's hold check at FF with OCV. There the worst SRAM input is
a write-data pin driven through one inverter by a scan flop of the
update engine, and it holds by 17.5 ps:

.. code-block:: text

   182.6  clock at the launching flop, FF
    62.9  clock to output and inverter
   170.8  clock at the SRAM (8 ps uncertainty and 50 ps hold follow)
    17.5  slack (run slice-signoff-3)

So the mean lead may fall by about 17 ps, to about 19 ps, before any SRAM
input misses hold. Up to release 1.2 the lead had to stay at 30 ps or
more at FF on every extraction, which kept 11 ps for the difference
between the flow's and sign-off's extraction. The clock report, however,
measures the lead on sign-off's own parasitics, where that difference
does not arise, and there it read 27.3 ps in release 1.2 while the
slice's own report read 35.5 ps on the router's extraction of the same
layout.

The limit is therefore derived for each extraction on which it is
judged, from the worst SRAM input's hold slack at FF in flat timing over
all eight placements, which the clock report now gives. On the release
1.2 slice (the layout of releases 1.2 to 1.4):

.. list-table::
   :header-rows: 1

   * - Item, FF
     - Sign-off's parasitics (clock report)
     - Router's extraction (slice report)
   * - Lead measured
     - 27.3 ps
     - 35.5 ps
   * - Worst SRAM input hold slack, flat, every placement
     - 20.2 ps (``wd_in[73]`` of ``u_dst_sram_3``)
     - 20.2 ps
   * - Lead the inputs need (measured less slack)
     - 7.1 ps
     - 15.3 ps
   * - Allowance
     - 10 ps
     - 10 ps
   * - Limit
     - 18 ps (17.1 rounded up)
     - 26 ps (25.3 rounded up)

The allowance is the 10 ps that the port budgets keep for a drift
between layouts and extractions (section Budgets, Slice ports). A new
slice layout needs the derivation again from its own hold slack.
The lead is taken from the address and write-data paths, which have setup
margin, and gives the read paths 80 ps at SS. Note that the lower row's clock pins are
the slice's farthest sinks, about 390 um from the tap, yet must be its
earliest, so those 13 pins need a branch of their own. The SRAM offset is
reported apart from the skew figure.

Power
-----

Each slice has M1 and M2 rails, M5 straps every 2.7 um that cross the
macros' M4 stripes, and M6 straps every 21.6 um, with two more pairs over
the upper channels, that are its supply pins. The top has its own lower
grid in the spine, the strip and the channels, ground straps on M3 that
tie the south edge's rail to the rails above it, M7 straps that reach the
slices' M6, and an M8 and M9 mesh with two straps of each rail in every
21.6 um, fed from the bump grid assumed in the integration notes.

The static IR drop limit of 3% per rail is shared as 1% inside a slice and
2% at the top, because a slice's drop adds to that of the top grid that
feeds it. Of the nominal 0.7 V that is 7 mV and 14 mV. Every SRAM is
counted at 1.5 mW in all, as the drop budget assumes, so the macros draw
39 mW (56 mA) in each slice and 312 mW (446 mA) in all. The kit's SRAM
view is a typical-only abstract model whose own power (about 4.0 mW an
SRAM) is no measured SRAM's, so sign-off reads a copy of it with its
timing and without its power, and adds the 1.5 mW. Both SRAM figures are
estimates.

.. list-table:: Power of one slice at TT (release 1.2 run)
   :header-rows: 1

   * - Part
     - Power
   * - 26 SRAMs at 1.5 mW (estimate)
     - 39.0 mW
   * - switching of the nets that the SRAMs drive
     - 2.5 mW
   * - logic (clock 7.7, sequential 6.6, combinational 3.0 mW)
     - 17.3 mW
   * - slice
     - 58.8 mW (84.0 mA)

The integration notes give the whole block at this power and at the kit
model's. A slice drops 0.41% inside its share. The top's part is judged
by sign-off's drop check and by the project's grid check, which loads each
slice over its own pin feeds.

The grid check gives two figures a rail, and they stand at different
places. The top's part is the worst drop anywhere on the top's grid: a
slice's pin or one of the top's own cells. The total is the worst drop
at a slice's supply pins plus the slice's own worst drop, since a slice
draws its current only through its pins. In release 1.4 the top's part
lies at two of the top's own cells in the spine, in the middle of the
die, where most of the drop is on the M1 and M2 rails between the cell
and the first via up to M3: 9.05 mV (1.293%) on VDD at the repair buffer
``rebuffer6898`` (299.2, 261.4 um), 3.1 mV of it along 5.9 um of M2, and
9.04 mV (1.291%) on VSS at the repair buffer ``rebuffer7042`` (292.2,
261.1 um), 4.5 mV of it along 3.3 um of M2. The
slices' pins drop far less, 2.69 mV on VDD at ``u_slice_5`` (765.4, 416.0
um) and 4.17 mV on VSS at ``u_slice_0``'s south-west corner (14.3, 14.9
um), and with the slices' own 2.59 and 2.90 mV they make the totals of
0.755% and 1.011%. A total below the top's part therefore means that the
top's worst point is one of its own cells, off the slices' supply path.

Test and power structures
-------------------------

Every flop except the reset synchronizers is a scan flop. There are 36
chains, each within one clock domain and on its own top-level port
(Goldfield-ACL interfaces, section Scan). Chains 4k to 4k+3 pass through
slice k, 32 to 34 are the top's core chains and 35 its fabric chain. The
scan ports stand in the RTL, with ``scan_out`` tied to 0. The scan flops
are swapped in and the chains stitched in layout. With about 11,000 flops
a slice, a slice chain is about 2,750 flops long (an estimate). The kit's
scan flop has only an inverted output, so chains invert.

Every clock gate comes through ``acl_clock_gate``, which instantiates
ICGx1_ASAP7_75t_R with its test enable tied to ``scan_en``. The layout
swaps each gate to the SLVT flavor of the same cell before the clock tree
is built, because the gate stands on the longest clock paths. Large banks
(read registers, the update buffer, class IDs, priorities, valid bits,
delay lines, stations) are gated by their load enables. The block has one
supply and no power switching.

Budgets
-------

Stages
~~~~~~

Setup is closed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.
A register-to-register stage has 709 - 21 (uncertainty) - 25 (setup) - 65
(clock to output, SDFHx1 at SS) = 598 ps before derates. With the 5% late
derate on the data path and about 10 ps of pessimism on the clock paths
that launch and capture do not share, about (598 - 10) / 1.05 = 560 ps
remain for logic and wire. The estimates below take 0.45 ps/um for
buffered wire at SS.

.. list-table::
   :header-rows: 1

   * - Path
     - Wire
     - Logic
     - Total of 560 ps
   * - 1 to 2, strip to spine centre
     - 288 um, 130 ps
     - epoch, about 30 ps
     - 160 ps
   * - 2 to 3 and 11 to 12, spine to station
     - 278 um, 125 ps
     - none
     - 125 ps
   * - 9 to 10, slice to station
     - 226 um, 102 ps
     - 4-to-1 by slice index, about 130 ps
     - 232 ps
   * - 10 to 11, station to spine
     - 278 um, 125 ps
     - 2-to-1 and key build, about 150 ps
     - 275 ps
   * - 16 to 19, tree levels in the band
     - under 100 um, 45 ps
     - radix-4 node, about 410 ps
     - 455 ps
   * - 19 to 20, band to port strip
     - up to 220 um, 100 ps
     - 2-to-1 node, about 325 ps
     - 425 ps
   * - 20 to 21, slice to station
     - 159 um, 72 ps, plus 10 ps in the slice
     - none
     - 82 ps
   * - 21 to 22, inside a station
     - under 50 um, 25 ps
     - radix-4 node, about 410 ps
     - 435 ps
   * - 22 to 23, station to spine
     - 278 um, 125 ps
     - 2-to-1 node, about 325 ps
     - 450 ps
   * - 23 to 24, spine to strip
     - 288 um, 130 ps
     - none
     - 130 ps

The path from the stage 4 register to the lower row's address pins is the
longest slice wire, about 390 um (175 ps), and it also pays the 90 ps SRAM
clock offset at SS.

Sequencer interface
~~~~~~~~~~~~~~~~~~~

The specification's interface budget gives the sequencer 461 ps (65%) of
every 709 ps at each ``seq_`` port, which leaves 248 ps inside the block.
An input then has 248 - 21 - 25 = 202 ps from the pin to its register, and
an output 248 - 21 = 227 ps for clock to output (65 ps) and the pin's
buffer. Both fit only with the registers in the south port strip next to
their pins.

The 248 ps are counted from the mean clock arrival of every core-clock
register of the top (the ``seq_`` delays are set against that arrival),
not from the ``clk`` pin. The port registers hang on one branch of the
H-tree, which is delayed to that mean on placement wires when the tree is
built and again on global routes. Sign-off's extraction prices the tree's
long wires differently from both, and with the 5% derate on the
reference register's and the port registers' clock paths (no common
path credited) an input keeps only 5 to 12 ps between setup and hold at
SS. The routed top therefore gets an ECO on sign-off's own parasitics,
which moves the port registers' delay chains (cells swapped between LVT,
SLVT and RVT, or taken out) and picks the flavors of each input path's
cells (runs/closure.rst, The ECO on sign-off's parasitics). The sequencer
must be clocked with a matching
latency at every corner, because an insertion delay of several hundred
picoseconds would otherwise come out of the 248 ps. The integration notes
state this requirement.

Slice ports
~~~~~~~~~~~

The slice's port budgets in functional mode count from the slice's mean
register clock arrival. Scan ports get 40% of the period for setup, and
in shift mode every port gets 40% of 4 ns for setup. The hold budgets
are the same in both modes, because the clock skew that they cover does
not change with the period. Every port has a BUFx4_ASAP7_75t_R driver
and a 5 fF load, as at the top.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup (max)
     - Hold (min)
   * - inputs
     - 400 ps (scan inputs 283.6 ps)
     - -20 ps
   * - ``scan_out``
     - 283.6 ps
     - -80 ps
   * - other outputs
     - 400 ps
     - -35 ps

Setup is judged at SS, and hold at SS and FF. Each budget is derived at
every corner where it is judged, and the slice takes the worst corner's
value, because one set of constraints serves every corner. At each
corner the top's need is what the worst of the eight placements takes
of the budget in flat timing, with the derates, the unshared clock and
the stations' measured offset from the slices' mean counted as the timer
counts them. The budget must exceed that need by at least 10 ps, which
covers the difference between the router's extraction and sign-off's
and a drift of the stations' clock between layouts.

.. list-table:: Top's need by corner (run budget-table-4, on release 1.1)
   :header-rows: 1

   * - Ports and check
     - SS
     - FF
     - Worst placement
     - Budget
     - Left
   * - inputs, setup (latest arrival)
     - 385.7 ps
     - 220.4 ps
     - ``u_slice_3``, ``cmp_src_prefix[60]``
     - 400 ps
     - 14.3 ps
   * - scan inputs, setup
     - 173.9 ps
     - 79.2 ps
     - ``u_slice_5``, ``scan_in[2]``
     - 283.6 ps
     - 109.7 ps
   * - inputs, hold (earliest arrival)
     - 77.0 ps
     - 19.1 ps
     - ``u_slice_2``, ``cmp_dst_prefix[1]`` (FF)
     - -20 ps
     - 39.1 ps
   * - outputs, setup (latest departure)
     - 354.7 ps
     - 210.6 ps
     - ``u_slice_4``, ``cmp_dst_hit``
     - 400 ps
     - 45.3 ps
   * - ``scan_out``, setup
     - 119.1 ps
     - 56.9 ps
     - ``u_slice_3``, ``scan_out[2]``
     - 283.6 ps
     - 164.5 ps
   * - ``scan_out``, hold (shortest hold)
     - 50.6 ps
     - 23.7 ps
     - ``u_slice_0``, ``scan_out[0]`` (SS)
     - -80 ps
     - 29.4 ps
   * - other outputs, hold
     - 6.2 ps
     - -10.7 ps
     - ``u_slice_3``, ``rule_priority[5]`` (SS)
     - -35 ps
     - 28.8 ps

An input budget of -20 ps means that data may reach the pin 20 ps before
the mean arrival, and an output budget of -35 ps that the slice holds its
outputs for 35 ps after it. Up to release 1.1 every hold budget was
derived at FF alone, which the ``scan_out`` ports miss at SS by 15.6 ps.

* Inputs, setup. The station's clock, its clock to output (65 ps) and
  the wire to the farthest pin (102 ps), derated, come to about 215 ps,
  well inside 400 ps. The flat table measures up to 385.7 ps because
  the placement's wire into the slice counts on the top's side. The
  slice keeps 709 - 21 - 400 = 288 ps from the pin to a port register
  that stands next to it.
* Inputs, hold. The station's clock may be 35 ps early at FF and its
  flop's clock to output is at least 15 ps after the early derate
  (SDFHx1 gives about 27 ps). At SS the clock to output is about 60 ps,
  which outweighs the larger derate.
* Outputs, setup. A slice output must leave by 288 ps and in fact leaves
  by about 80 ps, straight from its port register. For ``cmp_`` outputs
  the top needs about 102 + 130 + 25 + 35 = 292 ps, and the flat table
  measures 354.7 ps at SS.
* Outputs, hold. The stations' registers sit on short branches, and the
  slice need hold its outputs only for 6.2 ps at SS. The top captures
  ``scan_out`` on its scan pipeline registers, behind a chain of twelve
  delay cells from the column's node of the H-tree. For ``u_slice_0`` at
  SS the capturing clock runs 352 ps and the launching clock 284 ps past
  that node, and their 5% derates take 31.8 ps. The capturing registers
  stand 4.3 ps after the slices' mean, and their hold time less the wire
  takes the other 14.5 ps of the 50.6 ps. At FF the same path needs
  23.7 ps, so the budget is set by SS. The capturing registers' clock
  also moves between layouts of the top: on the first layout around the
  slice hardened to 65 ps (run top-route-26) the need was 67.9 ps, at
  ``scan_out[2]`` of ``u_slice_0``. The budget of 80 ps keeps 12.1 ps
  over that.

The constraints name the register nearest the mean, and the timer then
takes that register's late arrival for setup and its early arrival for
hold. This moves every port's slack by half of that register's early to
late spread, 24.0 ps at SS and 14.8 ps at FF on the release slice, in
favour of the outputs and against the inputs. The flat budget table
therefore moves the slack of the slice alone back to the mean before it
compares it with the flat slack.

Every slice must close inside these budgets in all eight placements.

The slices' own views leave the top whatever a slice's internal path
does not use of each budget, so a top timed against them is not held to
the budgets: the stations' paths into the slices took 14.3 ps less than
their 400 ps in release 1.1 and 26.3 ps more in release 1.2. The top's
synthesis, layout and ECO are therefore timed against a budget view of
the slice: a copy of its slow view in which each port's setup arc (an
input) or delay (an output) is raised by the setup slack that the slice
alone keeps at that port against its budget, counted from the mean
register arrival, at SS on the router's extraction. A top timed against
it is timed against the budgets themselves, and no arc is lowered, so
the copy is never looser than the slice. On the first layout with it
(run top-route-34) every port of every slice was within its budgets in
all eight placements, at SS and FF and in both modes, with 18.6 ps left
at the least (``rule_key[44]`` of ``u_slice_6``, input setup at SS), and
on the release 1.4 run's layout 8.3 ps (``rule_priority[10]`` of
``u_slice_2``, output hold at SS) and 11.2 ps at an input's setup. A
floor of 25 ps on the inputs' setup alone (top-route-30 and
top-route-33) held the inputs but let ``cmp_src_hit`` of ``u_slice_4``
take 12.0 ps more than its output budget.

Sign-off keeps the slice's own views. Liberty gives an arc one delay
table for the late and the early analysis alike, so the raised output
delays would also make every path from a slice output look later for
hold, and sign-off must time hold, at SS as at FF, against the slice as
built. The budgets are judged exactly, port by port and placement by
placement, by the flat budget table, which is one of the project's own
checks of every release.

The unshared clock is longest for slices 2, 3, 6 and 7, whose tree meets
the stations' only at the spine's repeater: 565 to 605 ps at FF and 680
to 870 ps at SS, whose derate takes 28 to 30 ps and 34 to 44 ps. Their
stations stand up to 16 ps ahead of the slices' mean at SS, which the
outputs gain and the inputs lose. The ``cmp_`` outputs keep room for
this in the 108 ps that their 292 ps estimate leaves, but only while the
stations' class registers stay within 12 ps of the slices' mean and the
top's logic near 130 ps.

Scan enable
~~~~~~~~~~~

In shift mode ``scan_en`` gets 40% of the 4 ns period outside the block,
so 4000 - 1600 - 60 = 2340 ps are left for the top's tree, the slice's
tree and the clock gate's setup. The input delay counts from the mean
register arrival of the top (about 620 ps at SS), while a slice's gates
are clocked from its tap (about 300 ps), which takes another 320 ps. The
rest is split between the two levels.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget at SS
     - Measured by
   * - Top, from the pin to each slice's ``scan_en`` pin and to the top's
       scan flops and clock gates
     - 900 ps
     - the top's shift-mode setup
   * - Slice, setup of ``scan_en`` in the slice's slow view, which holds the
       slice's tree and the gates' setup
     - 900 ps
     - the slice budget check
   * - Margin
     - 220 ps
     -

Both trees are built by script after global placement. The top's has a
repeater every 75 um along the spine, each driving only the next repeater
and a tap buffer, and the taps drive one branch buffer per slice pin and
one per group of 16 nearby loads (24 up to release 1.3's first run,
whose longest branch net broke the 320 ps slew limit in sign-off). The slice's tree halves its loads
across their longer side down to leaves of 16 scan flops or clock gates,
with a repeater every 60 um of wire.

Other limits
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Derivation
   * - Hold buffers
     - under 7% of cell area
     - 7% of 6,280 um2 is 440 um2 a slice. The SRAM clock offset keeps
       the macros' 3,588 inputs a slice out of it, so it mainly pays for
       scan paths and the port hold budgets.
   * - Threshold voltage
     - SLVT at most 28% of cells
     - 11,200 cells a slice at 40,000. SLVT goes to clock buffers and the
       critical stages (tree, merges), LVT to flops, RVT where slack
       allows. Each level is held to it on its own: the top's cells with
       at least 150 ps of setup at SS go to LVT after routing (8.6% in a
       slice, 24.9% at the top, run top-eco-1).

Cell count and SLOTS
~~~~~~~~~~~~~~~~~~~~

The planned count is about 40,000 cells a slice and 9,000 at the top,
329,000 in all against the specification's 305,000, which would need about
37,000 a slice. ``SLOTS`` (slots per table per slice) is set within 64 to
128 to come nearest 305,000 after the first synthesis. Capacity follows it
and throughput does not. Note that the present RTL builds 64 and 128 only,
because ``acl_sram`` picks one of two macros and the rule tree reduces by
powers of two.

Measured at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis at SS gave 29,563 cells for ``acl_slice`` (10,872
flops, 434 clock gates) and about 6,500 for the top logic (2,800 flops).
After placement, with scan flops, repair buffers and the top's scan
pipeline flops, the slice has 36,802 cells (run slice-place-1) and the top
15,957 (run top-place-6), so the block holds
8 x 36,802 + 15,957 = 310,373 cells, 1.8% above the specification's
305,000. ``SLOTS`` stays at 128, the top of its range: at 64 the
read registers, per-slot flops and update buffer, which are most of a
slice, would halve and the total would fall to about 170,000. The planned
40,000 cells a slice and 9,000 at the top are replaced by these figures.
The clock tree and hold repair will add to them.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 8c3d831, the last change to ``rtl/``. The
slice outline derived from it at 63% utilization (standard cells, taps
and SRAMs over the core, 62.98% at the floorplan by the floorplan check)
and the die that follows from it are:

.. list-table::
   :header-rows: 1

   * - Outline
     - Size (um)
     - Area (um2)
   * - Slice
     - 274.32 x 248.16
     - 68,075.3
   * - Die
     - 1,143.29 x 553.77
     - 633,119.7

A later change to ``rtl/`` needs a reason from a report, a review finding
or a failing test, named in its commit message, and the outline is then
derived again.
