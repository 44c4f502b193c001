Goldfield-ACL interfaces
========================

Goldfield-ACL takes one parsed IPv6 header per ``clk`` cycle from the
sequencer and returns the winning ACL rule 24 cycles later. Software
loads the tables through AHB-Lite registers on ``ahb_hclk``. Table
writes run in the core and use only the bubbles that the sequencer
grants. This document gives what you see at the ports and registers,
which is enough to build a testbench or a driver.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 709 ps (1.41 GHz). Every ``seq_`` port is sampled or
       driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low. Assertion is asynchronous. Release is
       synchronized inside the block by two flops.
   * - ``ahb_hclk``
     - in
     - Fabric clock, 2 ns (500 MHz), asynchronous to ``clk``. Every
       ``ahb_`` port is sampled or driven on its rising edge.
   * - ``ahb_hresetn``
     - in
     - Fabric reset, active low, asynchronous assertion, release
       synchronized by two flops.

The handshake, its STATUS cycle counts and the reset behaviour below
hold at these two periods. Other clock periods are not supported. Either
clock may be stopped while STATUS.BUSY reads 0, and the other domain
works on.

Both clocks run at 250 MHz in scan shift mode.

In the rest of this document, edge E1 is the first rising edge of a
clock at which its reset input is sampled high (the reset must rise at
least a setup time before E1), and E2, E3 follow.

Sequencer interface
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``seq_hdr_valid``
     - in
     - 1
     - A header is presented in this cycle.
   * - ``seq_hdr_src_prefix``
     - in
     - 64
     - Upper 64 bits of the source address, bit 63 is the address MSB.
   * - ``seq_hdr_dst_prefix``
     - in
     - 64
     - Upper 64 bits of the destination address.
   * - ``seq_hdr_next_header``
     - in
     - 8
     - IPv6 next header.
   * - ``seq_hdr_src_port``
     - in
     - 16
     - L4 source port.
   * - ``seq_hdr_dst_port``
     - in
     - 16
     - L4 destination port.
   * - ``seq_hdr_tcp_flags``
     - in
     - 8
     - TCP flags.
   * - ``seq_hdr_traffic_class``
     - in
     - 8
     - IPv6 traffic class.
   * - ``seq_hdr_ingress_port``
     - in
     - 8
     - Ingress port number.
   * - ``seq_bubble_grant``
     - in
     - 1
     - The sequencer leaves this cycle empty for table writes.
   * - ``seq_bubble_req``
     - out
     - 1
     - The block asks for bubbles. High from the start of a
       WRITE_PATTERN in the core until it ends. For a WRITE_PATTERN that
       a slice refuses it may be high for up to 16 cycles, and no bubble
       is used.
   * - ``seq_res_valid``
     - out
     - 1
     - A result is on the port, 24 cycles after its header.
   * - ``seq_res_hit``
     - out
     - 1
     - Some valid rule matched.
   * - ``seq_res_rule``
     - out
     - 3 + log2(SLOTS)
     - Winning rule as {slice, slot}, the slice in the top three bits
       (9:7 at 128). Zero on a miss.

Every result port is driven by a register with no logic after it.
``seq_res_hit`` and ``seq_res_rule`` are zero in every cycle in which
``seq_res_valid`` is low.

Lookups
~~~~~~~

A header that is on the port in cycle 0, and so is sampled at the edge
that ends cycle 0, has its result on the port in cycle 24, with
``seq_res_valid`` high. The sequencer samples it at the edge that ends
cycle 24. Results leave in the order of their headers, one per header, with no
stall and no back-pressure. The latency is 24 cycles for every lookup,
whatever the tables hold or the update engine does.

A lookup runs in two passes:

1. The source and destination prefixes are looked up in the source and
   destination compression tables. Each table returns the 8-bit class ID
   of the lowest matching valid slot over all slices, taking slot order
   as {slice, slot}. A miss gives class 0.
2. The 80-bit rule key is built from both classes and the header fields,
   and looked up in the rule table. The winner is the matching valid rule
   slot with the smallest {priority, slice, slot}, so priority 0 is the
   highest and ties go to the lowest global slot.

The rule key, bit 79 first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 79:72
     - source class
   * - 71:64
     - destination class
   * - 63:56
     - next header
   * - 55:40
     - source port
   * - 39:24
     - destination port
   * - 23:16
     - TCP flags
   * - 15:8
     - traffic class
   * - 7:0
     - ingress port

Each table is ternary. A slot holds a value and a mask of the table's
width (64 bits for compression, 80 for rules), and matches a key when
``((key ^ value) & mask) == 0`` and the slot's valid bit for the
lookup's epoch is set. A mask bit of 1 compares that bit and 0 ignores
it. For longest-prefix compression, load longer prefixes into lower
slots.

Each lookup takes the current epoch when it enters (stage 2) and uses it
for both passes, so a class remap and the rules that depend on it take
effect for the same lookups.

Bubbles
~~~~~~~

A cycle with ``seq_bubble_grant`` high and ``seq_hdr_valid`` low is a
granted bubble. It gives no result. A cycle with both high is an
ordinary lookup, and the grant is ignored. A cycle with both low is an
idle cycle, which also gives no result and is never used for table
writes. The sequencer may grant bubbles when ``seq_bubble_req`` is low.
They are then ignored.

A WRITE_PATTERN reads and writes back each of the 256 SRAM words in
order of word address, one read and one write per granted bubble. A
grant in the cycle right after a read bubble is not used, because the
word is still being updated, so a pattern write takes between 512 and
768 granted bubbles. Lookups are never delayed or changed by a pattern write, because
the slot that it writes is invalid in both epochs.

AHB-Lite interface
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write.
   * - ``ahb_hsize``
     - in
     - 3
     - Ignored. Every access is a 32-bit word.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - Previous transfer complete.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data in the data phase of a read, zero otherwise.
   * - ``ahb_hreadyout``
     - out
     - 1
     - Always high. Every transfer has zero wait states.
   * - ``ahb_hresp``
     - out
     - 1
     - Always low (OKAY).

A transfer starts at an edge at which ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. A write takes effect at the end of its data
phase. A read returns the register as it is in its data phase, so a read
right after a write to the same register returns the new value. Reads of
unmapped offsets return zero and writes to them are ignored.

Registers
~~~~~~~~~

Every register resets to zero on ``ahb_hresetn`` unless stated.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - W
     - bit 0 GO. Reads as zero.
   * - 0x004
     - STATUS
     - R
     - bit 0 BUSY, bits 5:4 RESULT.
   * - 0x008
     - CMD
     - RW
     - bits 2:0 OP, 5:4 TABLE, 10:8 SLICE, SLOT in bits 16 up to
       15 + log2(SLOTS) (22:16 at 128). Higher bits read 0 and are not
       stored.
   * - 0x00C
     - ATTR
     - RW
     - bits 11:0: class ID in 7:0 for a compression table, priority in
       11:0 for the rule table.
   * - 0x010, 0x014, 0x018
     - VALUE0 to VALUE2
     - RW
     - Pattern value bits 31:0, 63:32 and 79:64 (VALUE2 bits 15:0).
   * - 0x020, 0x024, 0x028
     - MASK0 to MASK2
     - RW
     - Pattern mask, laid out as the value.
   * - 0x030
     - INFO
     - R
     - bits 7:0 slots per slice per table (SLOTS), 15:8 slices (8), 23:16
       latency in cycles (24). Constant.

Unused bits read as zero. A compression table uses bits 63:0 of the
value and mask, and the rule table bits 79:0 in the key's layout.

Commands
~~~~~~~~

You write CMD, ATTR, VALUE and MASK, read STATUS until BUSY is 0, and
then write 1 to CTRL.GO. A GO is taken exactly when STATUS.BUSY is 0 in
the data phase of the CTRL write. The block then copies CMD, ATTR,
VALUE and MASK into a command register that nothing else changes, so
you may prepare the next command as soon as GO is written.

A GO written while BUSY is 1 is ignored. It gets an OKAY response,
changes no register and is not kept for later, so that command needs a
new GO once BUSY reads 0. BUSY rises only at a taken GO or a core
reset, which means that a GO written after a read of BUSY 0 is taken
unless a core reset comes between the two.

.. list-table::
   :header-rows: 1

   * - OP
     - Command
     - Effect
     - Refused when
   * - 1
     - WRITE_PATTERN
     - Loads VALUE and MASK into slot SLOT of slice SLICE in table TABLE.
     - the slot is valid in either epoch
   * - 2
     - WRITE_ATTR
     - Loads ATTR as the slot's class ID or priority.
     - the slot is valid in either epoch
   * - 3
     - SET_VALID
     - Sets the slot's valid bit in the shadow epoch.
     - never
   * - 4
     - CLEAR_VALID
     - Clears the slot's valid bit in the shadow epoch.
     - never
   * - 5
     - COPY_VALID
     - Copies every valid bit of the current epoch into the shadow epoch,
       in every table and slice. TABLE, SLICE and SLOT are ignored.
     - never
   * - 6
     - COMMIT
     - Makes the shadow epoch current for every lookup that enters after
       the command is accepted in the core. TABLE, SLICE and SLOT are
       ignored.
     - never
   * - 0, 7
     - none
     - Nothing.
     - always

TABLE is 0 for source compression, 1 for destination compression and 2
for rules. A command that needs a table is refused with TABLE 3. A
refused command changes nothing.

SET_VALID, CLEAR_VALID and COPY_VALID first wait until no lookup of the
shadow epoch is left in stages 2 to 20 of the pipeline, which takes at
most 19 cycles after the last COMMIT. COMMIT itself never waits, so a
COMMIT issued while the previous epoch is still draining completes at
once, and the next valid-bit command waits for the lookups of the new
shadow epoch to leave.

STATUS.BUSY is 1 from the GO until the core has released the
handshake, and also while the core is still busy with a command that
an earlier fabric reset cut off. The code reaches STATUS.RESULT before
BUSY falls. The fabric takes the code when it sees the acknowledge,
and BUSY stays 1 until the core has seen the request fall through its
synchronizer and the fabric has seen the core's ``busy`` level fall
through its own. A command has therefore ended only when BUSY reads 0,
and a GO written as soon as RESULT changes is ignored. In
``ahb_hclk`` cycles, counted from the first cycle in which STATUS shows
the new code:

.. list-table::
   :header-rows: 1

   * - Cycles
     - STATUS.BUSY
     - STATUS.RESULT
     - A GO in these cycles
   * - before 0
     - 1
     - code of the previous command
     - is ignored
   * - 0 to 2
     - 1
     - new code
     - is ignored
   * - from 3
     - 0
     - new code
     - is taken

The bench's go_busy run shows BUSY falling at cycle 3. A synchronizer
that resolves one cycle late moves the fall to cycle 4, which is the
latest, so you must go by BUSY and not by a count of cycles.
STATUS.RESULT keeps the code of the last command:

.. list-table::
   :header-rows: 1

   * - RESULT
     - Meaning
   * - 0
     - No command has completed since the fabric reset.
   * - 1
     - Done.
   * - 2
     - Refused. Nothing changed.
   * - 3
     - Aborted by a core reset. Whether it took effect is not defined,
       but a core reset clears every valid bit, class ID and priority.

Typical times, for a testbench watchdog: COMMIT and WRITE_ATTR complete
in under 30 ``ahb_hclk`` cycles. WRITE_PATTERN completes about 16
``ahb_hclk`` cycles after the last granted bubble that it uses.

Reset behaviour
---------------

A core reset (``rst_n`` low):

* empties the lookup pipeline. A result on the port in the cycle in
  which ``rst_n`` falls is sampled at the first ``clk`` edge of the reset
  as usual. After that edge ``seq_res_valid`` is low until the first new
  result, and no result leaves for a header sampled before or during the
  reset.
* clears every valid bit, class ID and priority, and makes epoch 0
  current. The SRAM contents are kept, and they are undefined after
  power-up, so every slot must get a WRITE_PATTERN before it is made
  valid.
* drops ``seq_bubble_req`` and ends a running command. Its STATUS.RESULT
  reads ABORTED. The core then holds its side of the handshake for at
  least 16 ``clk`` cycles after the release, so a GO accepted around the
  reset is also reported ABORTED and never runs.
* After release, the first header that is accepted is the one sampled
  at edge E3. Headers sampled at E1 and E2 are dropped. The bench counts
  this as 3 cycles from ``rst_n`` rising to the first accepted header.

A fabric reset (``ahb_hresetn`` low):

* clears CMD, ATTR, VALUE, MASK and STATUS.RESULT. It does not clear the
  command register that the last GO loaded.
* does not stop a command whose GO was taken before the reset. It completes in
  the core, and its result is lost. STATUS.BUSY reads 1 until the core
  is idle again, and GO is ignored until then.
* After release, the first transfer that is accepted is the one whose
  address phase is at edge E3. Transfers at E1 and E2 are ignored, with
  OKAY and zero read data. From E3, STATUS.BUSY reads 1 until the
  synchronized acknowledge and busy levels have both been seen low. A read
  at E3 returns BUSY 1, and with the core idle a read at E4 returns 0. A GO
  in that time is ignored, so you poll BUSY before the first GO.

Neither reset affects the other domain's registers. During a reset
``ahb_hreadyout`` stays high and ``ahb_hresp`` low.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Also enables every clock gate.
   * - ``scan_in``
     - in
     - 36
     - Chain inputs.
   * - ``scan_out``
     - out
     - 36
     - Chain outputs.

Chains 4k to 4k+3 run through slice k (k from 0 to 7), chains 32 to 34
through the top's core flops and chain 35 through its fabric flops.
Every chain stays in one clock domain. The reset synchronizers are not
scanned. Chains invert where a scan flop has only an inverted output,
so a shift test must compare each chain against its own parity.

Slice ports
-----------

``acl_slice`` is hardened once and placed eight times, so every copy is
identical and learns nothing of its index. All ports are on ``clk``.
Each input goes straight into a flop at the port and each output comes
straight from one. The stage numbers are those of the pipeline in the
specification: an input marked stage 4 is loaded into the slice's stage
4 register, and an output marked stage 9 is driven by its stage 9
register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Stage
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock from the slice's H-tree tap.
   * - ``rst``
     - in
     - 1
     -
     - Synchronous reset, active high, from a top register. Released at
       least one cycle before the first header after a reset reaches
       stage 4.
   * - ``cmp_valid``
     - in
     - 1
     - 4
     - A lookup is in this slot.
   * - ``cmp_bubble``
     - in
     - 1
     - 4
     - A granted bubble is in this slot. Never high with ``cmp_valid``.
   * - ``cmp_epoch``
     - in
     - 1
     - 4
     - The lookup's epoch.
   * - ``cmp_src_prefix``, ``cmp_dst_prefix``
     - in
     - 64 each
     - 4
     - Keys of the compression tables.
   * - ``cmp_src_hit``, ``cmp_dst_hit``
     - out
     - 1 each
     - 9
     - Some valid slot of the table matched.
   * - ``cmp_src_class``, ``cmp_dst_class``
     - out
     - 8 each
     - 9
     - Class ID of the lowest matching slot, zero on a miss.
   * - ``rule_valid``, ``rule_bubble``, ``rule_epoch``
     - in
     - 1 each
     - 13
     - As the ``cmp_`` inputs, for the rule pass.
   * - ``rule_key``
     - in
     - 80
     - 13
     - Rule key.
   * - ``rule_hit``
     - out
     - 1
     - 20
     - Some valid rule slot matched.
   * - ``rule_priority``
     - out
     - 12
     - 20
     - Priority of the slice's winner, zero on a miss.
   * - ``rule_slot``
     - out
     - log2(SLOTS)
     - 20
     - Slot of the slice's winner, zero on a miss.
   * - ``upd_valid``
     - in
     - 1
     -
     - One-cycle strobe of a command on the update bus.
   * - ``upd_select``
     - in
     - 1
     -
     - The command is for this slice. Driven separately for each slice.
   * - ``upd_op``
     - in
     - 3
     -
     - OP, as in CMD.
   * - ``upd_table``
     - in
     - 2
     -
     - TABLE, 0 to 2.
   * - ``upd_slot``
     - in
     - log2(SLOTS)
     -
     - SLOT.
   * - ``upd_epoch``
     - in
     - 1
     -
     - The shadow epoch, for valid-bit commands.
   * - ``upd_attr``
     - in
     - 12
     -
     - ATTR.
   * - ``upd_value``, ``upd_mask``
     - in
     - 80 each
     -
     - Pattern value and mask, bits 63:0 for compression.
   * - ``upd_done``
     - out
     - 1
     -
     - One-cycle strobe: the slice has finished the command.
   * - ``upd_refused``
     - out
     - 1
     -
     - With ``upd_done``: the slice refused the command and changed
       nothing.
   * - ``scan_en``
     - in
     - 1
     -
     - Shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     -
     - Chain ends.

Every slice answers every command on the update bus with exactly one
``upd_done``. A slice with ``upd_select`` low, or one given COPY_VALID,
answers within a few cycles and refuses nothing. The top sends only
WRITE_PATTERN, WRITE_ATTR, SET_VALID, CLEAR_VALID and COPY_VALID, with
a valid table, and starts a command only after all eight slices have
answered the previous one. It sends COPY_VALID with ``upd_select`` high
to every slice. The fields stay stable from ``upd_valid`` until the
last ``upd_done``.

A selected WRITE_PATTERN reads word A of every SRAM of the table at the
SRAM stage of a granted bubble (stage 5 for compression, 14 for rules),
sets bit SLOT of each chunk's word to whether A matches the chunk's
value under its mask, and writes the word back at the SRAM stage of a
later granted bubble, for A from 0 to 255. A slice sees the bubbles on
``cmp_bubble`` and ``rule_bubble``.

``cmp_`` and ``rule_`` outputs are zero when the slot of the pipeline
holds no lookup.
