Run r08: bank compares and drain data at the drain, placement with repair
=========================================================================

Run r08 is commit ff4eb92, the frozen RTL of run r07 with the two changes that r07's placement
report called for. It was built with ``make build/flow_cache/3_place.odb`` on 6 threads, through
synthesis, floorplan, scan swap, power grid, global placement, scan stitching, legalization and
placement repair (``repair_timing`` with at most 5 passes, then hold repair at FF).

- P3 compares the key with both banks' words of each way and picks one result bit by the bank
  select, instead of selecting one 128-bit word first. The select register had 37 loads in front
  of the compare.
- A write buffer's drain data is read from the staged entry through the staged one-hot select in
  the drain cycle, instead of being copied into 128-bit staging registers one cycle ahead. This
  takes the 17-entry multiplexer off the choice and removes 512 flops.

.. code-block:: text

   legalized        worst slack max -339.1   tns max -547026.5   worst slack min -13.7
   after repair     worst slack max -95.1    tns max -50268.3    worst slack min 14.1
   Design area 41075 um^2 48% utilization.

.. list-table::
   :header-rows: 1

   * - Figure, after placement repair
     - r07 (frozen RTL)
     - r08
   * - WNS (ps)
     - -158.9
     - -95.1
   * - TNS (ns)
     - -91.1
     - -50.3
   * - hold WNS at FF (ps)
     - 14.2
     - 14.1
   * - cells synthesized
     - 112,932
     - 111,693

The worst path is still the P3 compare (``equal4``, -95.1 ps), now from ``p3_key``, whose bits
load about 30 compares each, through the 128-bit compare and its reduction. Next come the export
queue's read pointer (-87.5 ps), whose path runs from the queue's full state through the P8 SCAN
removal and record valid back into the queue, and the export write data (-74.9 ps). The P4
decision is at -16.0 ps. Legalized timing before repair was worse than r07's (-339.1 against
-293.1 ps), on the valid-bit enables, which repair then met. Placed timing within 50 ps of the
period is not reached. Not run on this commit: the clock tree and
routing.
