Run r30, clock gate copies halved by slew in the tree stage
============================================================

Question: sign-off's ``clocks`` failed on run r27 on 9 clock pins over 60 ps at TT, all below one
clock gate copy (``u_topcount/g_row[6].u_row.u_gate.icg_copy4``, 26 flops over 61.6 um), which
run r29's global route already put at 62.6 ps (``runs/r29_rebuild.rst``). Does halving the copies
with the slowest flop slew in the tree stage bring every gated clock net well under 60 ps, and
what does it cost the rest of the flow?

Setup: the machine was again new and empty, so the flow ran from synthesis in an empty build
folder at 12 threads: ``make place`` (commit 9179573's stages, unchanged), then a tree-only run of
``flow/cts.tcl`` (``CTS_STOP=tree``) with ``GATE_SLEW_SS`` set out of reach, to read the new
estimate without halving anything, then ``make final THREADS=12`` with ``GATE_SLEW_SS=55``.

The change (``flow/cts.tcl``, ``flow/clock_balance.tcl``): once the builder's tree, the SRAM
leaves and the root at the clock pin are in place, the clocks are propagated and the placement
parasitics estimated; every clock gate copy whose worst flop slew at SS is over ``GATE_SLEW_SS``
is halved along its longer side. The gate keeps one half and moves to its centre; a new copy,
named after it with ``_half``, takes the same clock leaf, enable and test enable, and drives the
other half from that half's centre. Branch balancing, detailed placement, the scan reorder and
the repairs follow as before.

Calibration on the tree
-----------------------

The tree-only run (``4_1_tree.log``) prints the 40 slowest copies by that estimate. It ranks them
differently from run r29's global route at TT:

.. list-table::
   :header-rows: 1

   * - copy
     - SS, placement, tree (ps)
     - TT, global route, run r29 (ps)
   * - ``u_topcount/u_report.g_row[6].u_gate.icg_copy6``
     - 62.8 (first)
     - under 49.5
   * - ``u_topcount/u_report.g_row[9].u_gate.icg_copy7``
     - 62.1
     - 49.5
   * - ``u_topcount/g_row[6].u_row.u_gate.icg_copy7``
     - 61.8
     - 53.0
   * - ``u_topcount/g_row[6].u_row.u_gate.icg_copy4``
     - 59.9 (fifth)
     - 62.6 (first)
   * - ``u_topcount/g_row[5].u_row.u_gate.icg_copy6``
     - 58.7
     - 49.6
   * - ``u_pipeline/g_stage_gate[8].u_gate.icg_copy24``
     - 57.3
     - 56.0

So the placement estimate at SS reads the failing copy below the TT figure of the global route,
and cannot single it out; but every copy over 49 ps on run r29's global route reads 57.3 ps or
more here. ``GATE_SLEW_SS`` is therefore 55, which takes all of them and the copies close behind.

Clock tree
----------

``4_cts.log``: 21 of 663 copies halved over 55 ps at SS, the worst copy then at 55.4 ps. The tree
report before repair (``reports/cts_tree.txt``) reads a latency of 166.7 to 338.9 ps on rising
edges and 177.5 to 353.5 ps on falling edges at SS on placement parasitics; the repairs inserted
224 buffers for 62 slew violations, removed 28 buffers, inserted 16 for setup and 3,464 hold buffers
on 4,157 hold endpoints (run r29: 4,877), and ended at -6.1 ps setup and -6.0 ps hold
(``reports/cts_timing.txt``), 42,386 um2 of cells at 51%. The scan reorder fed 17,980 of 18,974
scan inputs from the same leaf (run r29: 18,000).

Global route
------------

``5_0_groute.log``: 1,872,263 um (run r29: 1,861,910), no overflow on any layer.
``scripts/gate_slew.tcl`` on ``5_0_groute.odb`` (``PAR=grt``, TT, 2 threads), the same estimate
that read 62.6 ps on run r29, now finds 684 gated nets, the worst at 47.8 ps:

.. code-block:: text

   47.8 ps  27 sinks  55.6 um  clk-in 30.7  u_topcount/u_report.g_row[13].u_gate.icg_copy7
   47.0 ps  14 sinks  67.5 um  clk-in 50.2  u_topcount/u_report.g_row[10].u_gate.icg
   44.6 ps  27 sinks  57.2 um  clk-in 30.1  u_topcount/g_row[15].u_row.u_gate.icg_copy7
   43.0 ps  27 sinks  54.3 um  clk-in 30.4  u_topcount/g_row[14].u_row.u_gate.icg_copy7
   42.3 ps  14 sinks  66.0 um  clk-in 47.3  u_topcount/g_row[10].u_row.u_gate.icg

Run r27's sign-off read the failing pins 4.7 ps above run r29's global-route estimate of their
net (67.3 against 62.6 ps); the same step on 47.8 ps leaves about 7 ps under the limit. Sign-off
judges the routed, extracted slew; that is read below once the route exists.
