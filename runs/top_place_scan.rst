top-place-3 to top-place-5: crossing bound and scan chains
==========================================================

With the rule merge fixed (top-place-3), two groups of paths were left.

The first was the fabric command register (``u_ahb_regs.command_*``) to
the executor at the spine centre, -96.9 ps against the one-period bound
that the constraints gave every fabric-to-core path. The executor copies
that register two core edges after the first synchronizer flop takes the
request, so the constraints now bound it to 1,063 ps (one and a half core
periods). top-place-4 still showed -60.6 ps: the scan swap destroys and
recreates every flop, and the flow's copy of the constraints lost the
bound that named those cells. The floorplan hook now reads the
constraints again after the swap, and the worst such path became
+336.2 ps.

The second was the slice scan chains in the functional mode, -20 to
-445 ps. A slice's ``scan_out`` pin keeps its own 40% budget, the top's
port another 40%, and the wire to the west edge runs up to 800 um. The
slice timing view also asks for ``scan_in`` 291 ps before the clock.
These paths made the repair give up on other top paths. The top's scan
stitch now puts plain pipeline flops on every slice chain, one beside the
slice pin and one every 350 um or less, 148 in all, on both sides.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - top-place-3
     - -483.2
     - -12,653
     - 14,088
   * - top-place-4
     - -433.2
     - -12,219
     - 14,167
   * - top-place-5
     - +71.9
     - 0
     - 15,621

In shift mode at SS, ``scan_en`` reached ``u_slice_7`` 1,353 ps late
through about 25 buffers. It now has a tree of 7 trunk and 135 branch
buffers, and shift setup meets with +244 ps.

Not checked yet: whether sign-off's logic checks accept the slices'
``scan_in`` pins fed from pipeline flops (the project's own equivalence
cuts them on both sides), and hold with a built clock tree.
