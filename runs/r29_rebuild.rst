Run r29, the committed flow rebuilt on a new machine, and the clock gates over the slew limit
==============================================================================================

Question: the machine that held runs r25 to r28 was replaced, and every database with it. Does
the committed flow (commit a244363) rebuild run r25's route from a clean build folder, how long
does each stage take, and which clock gate carries the clock pins that fail sign-off's
``clocks`` on run r27?

Setup: ``make route THREADS=12`` and then ``make final THREADS=12`` in an empty build folder,
alone on the machine but for the analysis below, which ran at 2 threads during the global-route
repairs.

Stage times and figures, from the stage logs (clock times of the files):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures, against runs r23, r23e and r25
   * - synthesis
     - 3 min
     -
   * - floorplan, scan swap, power grid
     - 1 min
     -
   * - global placement, scan stitch
     - 10 min
     -
   * - placement with repair
     - 10 min
     -
   * - clock tree
     - 29 min
     - 18,000 of 18,974 scan inputs fed from the same leaf, 79,483 um of chain wire, 1,067 hold
       buffers removed and 4,877 inserted: the same as run r23
   * - global route
     - 31 min
     - 1,861,910 um, no overflow: the same as run r23e
   * - global-route repairs
     - 29 min
     - 528 buffers in 284 nets and 56 resized for slew, 1,956 setup endpoints with 1,054 resized
       (986 by Vt) and 14 buffers, 3,225 hold endpoints with 2,958 hold buffers: the same as run
       r25
   * - detailed route
     - 2 h 13 min (the router's last report: 2 h 1 min elapsed, 37.6 GB peak)
     - 53,297, 10,679, 8,735, 275, 11, 8, 8 and 0 violations after passes 0 to 7: the same as
       run r25

So synthesis through detailed route took 4 hours 6 minutes at 12 threads, and the stages
before the route repeat run r23's 4-thread results exactly. The ECO stage (``reports/eco.txt``) and finish
then repeat run r28: Vt swap from -46.8 ps to +5.1 ps of setup in two passes (283 and 26 cells),
2 drivers swapped for slew, the wire edit of ``clknet_leaf_66_clk``, no V1 pair under 23 nm, and
a finish report of +5.1 ps setup and +4.9 ps hold (``reports/final_timing.txt``), with the
final GDS, DEF and SPEF written. No sign-off check has read run r29.

Clock gates over the slew limit
-------------------------------

The full sign-off run on run r27 failed ``clocks`` on 9 of 18,976 clock pins over 60 ps of slew
at TT, worst ``u_topcount/g_row[6].u_row.key[93]$_DFF_P_/CLK`` at 67.3 ps (run r24, on the LVT
tree: 20 pins, 73.2 ps, on the same row's report copy). ``scripts/gate_slew.tcl`` estimates each
gated clock net's worst sink slew at TT on the global route of this run (``5_0_groute.odb``,
global-route parasitics, before the repairs). Of 663 gated nets, the worst are:

.. code-block:: text

   62.6 ps  26 sinks  61.6 um  clk-in 45.5 ps  u_topcount/g_row[6].u_row.u_gate.icg_copy4
   56.0 ps  29 sinks  59.2 um  clk-in 25.1 ps  u_pipeline/g_stage_gate[8].u_gate.icg_copy24
   53.0 ps  27 sinks  72.7 um  clk-in 29.8 ps  u_topcount/g_row[6].u_row.u_gate.icg_copy7
   49.6 ps  27 sinks  63.7 um  clk-in 46.7 ps  u_topcount/g_row[5].u_row.u_gate.icg_copy6
   49.5 ps  27 sinks  66.1 um  clk-in 46.9 ps  u_topcount/u_report.g_row[9].u_gate.icg_copy7

(the length is the half perimeter of the sinks' bounding box, and clk-in the slew at the
gate's own clock pin). The net that fails at sign-off is already over the limit at global route,
and it is the only one: every gate is the largest SLVT clock gate (ICGx8DC), and the tree splits
each gate into copies of at most 30 flops within 40 um, so the failing net owes its slew to
its spread (61.6 um for 26 sinks) and to a slow clock at the gate's own pin (45.5 ps, where the
pipeline's gates see 19 to 30 ps).

An ECO on the routed database cannot mend it without rerouting: the gate has no larger size,
and a second copy moves sinks to a new net, which the router here can only add by routing the
whole design again (about 2 hours, runs r26 to r28). The fix belongs in the tree stage: split a
copy again where its estimated slew at TT, on the tree's own parasitics, leaves too little room
under 60 ps, or give the gate a faster clock at its own pin. Neither is written yet.
