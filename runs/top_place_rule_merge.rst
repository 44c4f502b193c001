top-place-1 and top-place-2: the stations' rule merge
=====================================================

top-place-1 placed the top around a timing model of the slice that only
carried the port budgets. Outside the scan chains it met with +5.7 ps,
on the stations' 4-to-1 rule merge. The command executor had been moved
from the west end of the spine to beside the spine centre, because at
the west end its one-cycle paths to the lookup record missed by 814 ps.

top-place-2 used the slice's own placement views. The rule merge then
failed by 103 ps:

.. code-block:: text

   u_slice_7/rule_priority[1] (acl_slice)        227.52  (clock to output, 29.66 fF)
   rebuffer7231, rebuffer718                      373.80
   6-gate 12-bit compare, select                  678.78
   u_station_east.rule_priority[7]/D              759.54
   data required time                             656.50
   slack (VIOLATED)                              -103.04

The slice's clock to output with the wire's load (228 ps), the wire and
the compare do not fit one stage. The stations now register the slice
winners as they arrive (stage 21) and merge in the next stage. That
spends one of the plan's two spare cycles, so the latency is 24 cycles
against the limit of 25.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst station-to-slice path (ps)
   * - top-place-2
     - -103.0 (u_slice_7 rule outputs)
   * - top-place-3
     - +104.3 (worst out of a slice), +89.8 (worst into a slice)
