Run r07: frozen RTL through the clock tree
==========================================

Run r07 is commit 51eaab3, whose RTL is that of the freeze (4280c6a), built with ``make final`` on
8 threads: synthesis, floorplan, scan swap, power grid, global placement, scan stitching,
legalization and placement repair, then the clock tree stage (``flow/cts.tcl``) with setup repair
(5 passes) and hold repair at FF on propagated clocks.

.. code-block:: text

   scan_stitch: 16 chains, 18721 flops, lengths 1241 to 1242 on clk and 104 on hclk, 54896 um of chain wire
   legalized        worst slack max -293.1   tns max -586314.2   worst slack min -14.6
   after repair     worst slack max -158.9   tns max -91107.6    worst slack min 14.2
   after the tree   worst slack max -168.7   tns max -252998.0   worst slack min -47.7
   [INFO RSZ-0032] Inserted 13155 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

``make clock-report``'s script on the tree database (``scripts/clock_report.tcl`` at each corner,
then ``scripts/clock_report.py``):

.. code-block:: text

   corner    insertion ps   skew ps   sinks  SRAMs
   ss               457.8     119.6   18636     17
   ff               294.0      88.1   18636     17
   ss earliest u_pipeline/key_effective4[347]$_DFF_P_/CLK, latest u_pipeline/p4_desc[1]$_DFF_P_/CLK
   CLOCK FAIL

The tree misses both limits. The earliest and the latest sink at SS are both P4 registers behind
the same stage clock gate, whose roughly 1,000 sinks lie in the compare channels of all four ways
and in the centre, so the gate's sub-tree spans the die. Two trials of the tree builder on the
placed database changed little. With ``-balance_levels`` added to the committed options the
setup skew between a flop and a gate's clock pin stayed at 255.9 ps, as in the committed tree, and
with the builder's own clustering it was 278.0 ps. The builder's options are therefore not the
cause. A third trial copied every clock gate once for each 60 um region of its sinks (213 copies,
each placed at the centre of its sinks) before the tree. It made the tree worse, 197 to 557 ps of
latency at SS with the latest sink behind a report-buffer row gate, so it was not adopted. The
gated branches, not the spread of one gate's sinks, are what the builder fails to balance, and a
tree built from the gates' own placed positions with the free branches padded to them is the next
step. The setup misses after the
tree follow the skew, and the hold misses at FF remain after 13,155 hold buffers.

The committed global route stage, which fails on any overflow left, was still in its extra
iterations after 40 minutes (iteration 17 of 50) and was stopped. A scratch global route of the
same database with the same layer adjustments (0.30, 0.25, 0.25 and 0.15) and congestion allowed,
on 10 threads, took 21 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1569310        477363           30.42%             1 /  0 /  5
   M4             1710700        471325           27.55%             2 /  0 / 25
   M5             2125344        560656           26.38%             1 /  0 /  2
   M6             1644696        555114           33.75%             1 /  0 / 55
   Total         11045059       3039763           27.52%             5 /  0 / 87
   [INFO GRT-0018] Total wirelength: 2059133 um

The 87 overflowed cells are all horizontal, and 67 of the 73 congestion regions lie between x = 40
and 120 um, in the channels of the west key macros, at a total usage of only 27.5%. The channels
of 16.4 um are narrower than the 20 um that the specification plans, and the P3 compares of each way sit in them, so
the channels are the next floorplan change. Not run: detailed routing, the final database and the
sign-off run.
