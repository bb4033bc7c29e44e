Run r02: depth 16, global placement and legalization
====================================================

Run r02 is commit 39bb47b (top-count depth 16, compare and decision in one stage P3) with the
placement scripts of commit f9df3b8, built in a clean checkout with ``make place-ci`` and
``make place`` on 6 threads. Synthesis with the project's lighter ABC script took about 10 minutes
(ABC 458 s, against 1,414 s for the platform's five-round speed script on the same RTL, which gave
1.7% more cells and 72 ps better slack before placement). The units:

.. code-block:: text

   unit           module                        cells    flops   macros
   top            flow_cache                       12        2        0
   u_config       fc_config$flow_cache.u_config     5859      900        0
   u_export       fc_export$flow_cache.u_export     3804     1065        1
   u_topcount     fc_topcount$flow_cache.u_topcount    26548     6744        0
   u_pipeline     fc_pipeline$flow_cache.u_pipeline    69731     9453       16

The floorplan gave a core of 341.28 x 244.08 um. Global placement took about 13 minutes, and the
floorplan check passed on it:

.. code-block:: text

   [INFO GPL-1014] Final placement area: 21197.84 (+12.14%)
   place checks: pass
   utilization_pct 49.23
   revb_strip_cell_pct 1.94
   scan_flops 18162
   plain_flops 0
   FLOORPLAN PASS

``signoff run --early`` on the same global placement (built from the same commit in another
folder, with identical figures) passed lock, placement (taps), exceptions, constrained and sdc.

After repair_design and legalization, before timing repair:

.. code-block:: text

   worst slack max -1214.8
   tns max -7484225.5
   worst slack min -13.3
   Design area 41012 um^2 49% utilization.

The worst path starts at ``index3[8]``, the bank select of the key macros, which drives 128 bank
multiplexers in each way. Placement spread that net over the key block, and its buffer chain alone
takes 400 ps before the compare starts. The compare, the decision and the decision's effects on
the key write buffer follow, to 2,161 ps. Synthesis without wires had put the same stage 477 ps
over the period, so wires added about 740 ps. The layout picture shows most of the pipeline's
cells north of the key macros, away from the channels where the macro pins are.

Decisions
---------

- Split the compare and the decision into P3 and P4 and apply the decision's effects from
  registers in P5 (commit f300b8c), which left 245 ps of slack in P3 and 156 ps in P4 before
  placement.
- The bank select and compare must sit in the channels between each pair of key macros. This needs
  placement guidance (regions for the per-way compare logic, or a wider channel) and is open.

Timing repair on this database was started and was not waited for, so there is no repaired figure.
