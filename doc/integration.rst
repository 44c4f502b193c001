Goldfield-ACL integration notes
===============================

Goldfield-ACL is delivered as one hard block, ``goldfield_acl``, with its
eight ``acl_slice`` partitions inside. Its outline is 1,143.29 x 553.77 um
as derived in the specification, and it is fixed at RTL freeze. Signals
use M1 to M7, and M8 and M9 carry power only. The sequencer ports, ``clk``
and ``rst_n`` are centred on the south edge. The AHB-Lite ports,
``ahb_hclk``, ``ahb_hresetn`` and the scan ports are on the west edge,
within the spine. The ports themselves are given in Goldfield-ACL
interfaces.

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
arrival at the block's ``seq_`` port registers, not from the ``clk`` pin.
You must therefore clock the sequencer's registers that drive and capture
these ports with the same latency from ``clk`` as the block's mean
arrival at its ``seq_`` port registers, at every corner. The block's
timing views give that latency for SS and FF once the clock tree is
built. Any difference comes out of the 248 ps when the sequencer's clock
is earlier, and out of the hold margin when it is later.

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
36 chains. The kit's scan flop has only an inverted output, so you must
compare each chain against its own parity.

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
limit must be checked again with it. The SRAMs alone draw 446 mA (208
at 1.5 mW), about 1.3 mA for each of the 351 VDD bumps. The feed points
are listed in the top's sign-off configuration, written by ``make
bump-sources`` from the die size.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Make target
   * - GDS
     - one merged layout, slices included
     - ``make goldfield_acl-final``, ``results/.../6_final.gds``
   * - Netlist
     - top and ``acl_slice``, Verilog
     - ``make goldfield_acl-final``, each level's ``6_final.v``
   * - SPEF
     - top and ``acl_slice``, one RC corner (the kit has one)
     - ``make goldfield_acl-final``, each level's ``6_final.spef``
   * - SDC
     - functional and shift modes
     - ``constraints/goldfield_acl_func.sdc``, ``constraints/goldfield_acl_shift.sdc``
   * - LEF and Liberty of the whole block
     - not written yet; the slice's are (``make acl_slice-views``)
     -

The files under ``results`` lie in ``build/goldfield_acl/results/asap7/goldfield_acl/base``
and ``build/acl_slice/results/asap7/acl_slice/base``.

The SRAM macro has a typical view only, so every timing figure in these
views that runs through an SRAM is an estimate.
