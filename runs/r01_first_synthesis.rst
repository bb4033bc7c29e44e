Run r01: first synthesis and global placement at depth 32
==========================================================

The first full-size synthesis ran on the RTL as it stood just before commit 4806134 (top-count
depth 32, SCAN removal cancelled by the decision in P3 of the same cycle), with ``flow/synth.tcl``
(ABC speed script at SS, LVT and RVT, Kogge-Stone carry map), the floorplan, scan swap and power
grid scripts, and timing-driven global placement at a density of 0.60 on 4 threads.

Synthesis took about 30 minutes, 92% of it in ABC. The cells by unit (``reports/synth_units.txt``):

.. code-block:: text

   unit           module                        cells    flops   macros
   top            flow_cache                       12        2        0
   u_config       fc_config$flow_cache.u_config     5801      895        0
   u_export       fc_export$flow_cache.u_export     3805     1065        1
   u_topcount     fc_topcount$flow_cache.u_topcount    53739    13432        0
   u_pipeline     fc_pipeline$flow_cache.u_pipeline    65629     8471       16

The total is 129,003 cells and 23,865 flops against the plan's 58,000 cells at this depth. The
top-count costs about 1,680 cells per entry against the plan's 710 (a row alone is about 1,150
cells with its 208 flops, and the report buffer adds about 340 per entry), and the pipeline is
65,600 cells against about 30,000. The floorplan sized the core from the synthesized area to
357.70 x 257.04 um, and global placement reached 49.2% utilization with 151,797 instances, of
which 1.23% of the standard cells lie in the Rev B strip.

.. code-block:: text

   [INFO GPL-1002] Placed Cell Area            26408.6409
   [INFO GPL-1013] Total timing-driven delta area: 5460.74 (+23.32%)
   place checks: pass

At SS after global placement (placement parasitics, ideal clocks) the worst setup slack was
-1,480.5 ps and the total -9,899 ns. The worst path ran from the read data of key macro
``g_way[0].g_bank[0]`` through the P3 compare and decision into the export record registers,
because a SCAN removal in P7 was cancelled by the P3 decision of the same cycle, so the key compare
reached ``record_valid`` and the export queue. Timing repair on this netlist had not finished
after 25 minutes and was stopped, so there is no figure after repair.

Decisions
---------

- The top-count depth is set to 16, the smallest accepted, since even at 16 the block is far
  above 48,000 cells. The plan's unit table is corrected in the specification.
- A SCAN removal in P7 is now seen by the P3 decision of the same cycle, which treats the entry as
  empty, instead of being cancelled by it (commit 5ed4119).

``signoff run --early`` on this global placement passed lock, placement (taps), constrained and
sdc, and failed exceptions, because two case-analysis lines of ``constraints/shift.sdc`` had no
written reason. The reasons were added.

What was not run: detailed placement after repair, and any routing.
