Run r04: key compare fenced into the macro channels (not adopted)
==================================================================

Run r04 repeated r03's global placement with one change: before global placement a script
collected, for each way, every cell between the read data pins of the way's two key macros and
the first registers (821 to 910 cells a way, 8 to 9% of the channel's area), and put them in an
inclusive region over the channel between the facing pin edges. The aim was to keep the bank
select and the compare beside the macros.

With the regions kept, legalization failed on 259 buffers that repair_design had inserted in the
channels (``DPL-0036``). With the regions removed after global placement, the result was worse
than r03:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Area (um2)
   * - r03
     - -608.0
     - -4,285
     - 41,920
   * - r04
     - -660.0
     - -4,833
     - 42,433

The worst path in both runs is the state buffer's drain into the state macros, which the regions
do not touch, and the regions moved other logic further from it. The regions were therefore not
adopted, and the script is not part of the flow. The drain path is the next RTL change.
