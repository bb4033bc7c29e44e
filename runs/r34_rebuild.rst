Run r34: export room, state write staging, scan checks, rebuilt from synthesis
=============================================================================

Run r34 is the flow of commit 280c3bf from synthesis on a new machine, at 12 threads. It carries
four changes: the export queue refuses a record only when it is full (commit 683ac21), the state
write buffer stages its drain against the expected read (commit 42a5849), ``scan_en`` is timed in
the mission mode (commits 97fb1cc and f75fbd4), and the scan shift reads the hand-off netlist
(commit 97fb1cc). The grid is that of commit a4a9ee0, which no earlier run routed.

Export queue
------------

The queue lowered its room whenever the hold register held a record and the macro's next cycle
was a read, which is every other cycle while records stream in. The pipeline takes a low room as a
full queue, so an eviction during an interval report was dropped and a SCAN left aged entries for
another pass. A record that arrives behind a full hold register now sends that register to the
macro, and the room depends on the fill alone. ``phase_eviction_during_report`` (``test=topcount``)
and ``phase_aged_runs`` (``test=aging``) fail on the RTL before the change:

.. code-block:: text

   BENCH FAIL cycle 31480: eviction 2 cycles after the boundary: EXPORT_DROPS 1 and 0 evicted records taken behind a report of 16
   BENCH FAIL cycle 60224: 3 of a run of 4 aged entries removed in one SCAN pass

and pass after it.

State write buffer
------------------

``busy_next`` marked every candidate bank of the operation in P4, so with every candidate in one
bank half no buffered write was preferred and a staged drain was lost whenever P5 read its macro.
The expected read is now the way that the registered P3 compare matched, and a lone write is
staged in the cycle of its push. ``phase_crowded_hits`` (``test=bank_pair``), 20,000 cycles of
random hits with no new flow, seeds 1 to 40:

.. list-table::
   :header-rows: 1

   * - Hits over
     - Before (stall cycles)
     - After (stall cycles)
   * - 600 flows, every candidate in bank half 0
     - 4,831 to 5,103 (about 0.75 descriptors per cycle)
     - 11 to 105 (0.995 to 0.999); 93 on the bench's seed
   * - 1,200 random flows
     - 4 on seed 14, none on the others
     - none

The first case stays short of one descriptor per cycle and is a listed miss (signoff/pending,
``flow_cache:bench``). Every hit posts a state write into the one half, which drains one write per
cycle, so a run of reads of one macro leaves a backlog that only the hold removes. A 21-entry
buffer with a hold of twelve passed the phase on 11 of 12 seeds (seed 7: 11 stalls) and every
other run, but its synthesized netlist lost 60 to 70 ps against the 17-entry one on the paths
that set the routed slack (ideal clocks, no wires):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - 17 entries, hold 8 (ps)
     - 21 entries, hold 12 (ps)
   * - ``in_ready_q``
     - 153.7
     - 92.0
   * - ``slot_open_q``
     - 163.8
     - 100.6
   * - ``p5_dec``
     - 140.9
     - 105.6
   * - state buffer ``staged_address``
     - 137.5
     - 70.7

so the depth stays at 17. bench, mutants, coverage and gatesim need every run to pass and are
open with the miss.

scan_en timing
--------------

The mission constraints held ``scan_en`` at zero at sign-off and false-pathed its setup in the
flow, and no mode timed it. It is now live in func, with the 400 ps input delay of the integration
notes against ``clk``. Into the fabric domain it first fell under the clk-to-hclk bound of one core
period, which its input delay (counted from the mean clock arrival, 376 ps at SS) nearly filled:
the tree stage of a trial on the previous RTL read -74.9 ps at chain 0's flops. It is bounded there
by one ``hclk`` period, since it changes only in the test modes with both clocks at 100 MHz.

The first try of this run reached the tree stage at -83.8 ps, on two structures:

.. code-block:: text

   u_pipeline/g_stage_gate[6].u_gate.icg_copy17/SE (ICGx8DC_ASAP7_75t_SL) 1162.45 1246.29  -83.84 (VIOLATED)
   u_export/u_hold_gate.icg_copy1/ENA (ICGx8DC_ASAP7_75t_SL) 1139.02 1221.68  -82.66 (VIOLATED)

The clock gate copies take their clock 60 to 100 ps ahead of the flops, and ``scan_en`` reached
their test enables through the flops' fan-out. The place stage now gives the gates' SE pins a
branch of their own from the port buffer. The export hold register's enable took the arriving
record's valid through the queue's write and read decisions. It is now written as
``incoming_valid & (hold_valid | (read_wanted & last_write))``, the same function, so the arrival
passes one gate (commit 280c3bf). The run was restarted from synthesis with both.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r34
     - Run r31 (r33 from global placement)
   * - synthesized cells
     - 114,807
     - 113,892
   * - placement (ideal clocks)
     - -35.9 ps setup
     - not in its record
   * - tree stage, after its repairs
     - -19.3 ps setup, +13.9 ps hold (worst at a top-count row's gate enable)
     - -7.0 ps setup, -10.4 ps hold
   * - global route
     - no overflow, 1,895,529 um, 26.50%
     - no overflow, 1,874,166 um (run r33)
   * - global-route repairs
     - 547 buffers in 287 nets for slew, 1,069 cells resized (934 by Vt), 2,977 hold buffers;
       +2.9 ps setup (a top-count row's gate enable), +9.9 ps hold
     - +33.4 ps setup, +9.0 ps hold (run r33)
   * - detailed route
     - 1 h 19 min at 12 threads, 38.8 GB peak; 55,561, 11,836, 9,288, 462, 85, 31, 27, 27, then 1
       violation through its last passes
     - 1 h 6 min, 37.4 GB; 1 violation (run r31)

Detailed route
--------------

The route ends with one violation, of the same class as run r31's and run r32's Rev B, at the
export SRAM's west pin edge (``reports/route_drc.rpt``):

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_export/u_queue.u_macro net:u_export/u_queue.macro_read_data\[207\]
   	bbox = (288.9950, 16.8120) - (289.0080, 16.8300) on Layer M2

The net leaves pin ``rd_out[207]`` (M4, y 12.156) on the M3 track at x 288.981, next to the
macro, and turns west on M2 at y 16.821, where the VIA23's M2 pad at x 288.981 stands 13 nm from
the macro's M2 obstruction. The edit of commit b956f04 moved such a net onto that track to avoid a
jog; here the M3 tracks west of it (x 288.909 to 288.945) carry ``macro_read_data[215]`` and
``[172]`` over y 13.0 to 17.7, so no one-track move frees the via. Not done in this run: a wire
edit through M4, or a keep-out on M2 along the macro's pin edges before routing, which would stop
the class.

The ECO stage's extraction of the first try dropped 61 nodes of the net ``scan_enable_gates``
(``STA-1652``), because the place stage gave its buffer the same name and a SPEF reader takes
``scan_enable_gates:N`` for a pin of that instance. The ECO stage of commit 91e6d20 renames such an
instance before it extracts, and the ECO stage and finish were run again from the route.

ECO stage and finish
--------------------

The ECO stage of commit 91e6d20 (``reports/eco.txt``):

.. code-block:: text

   vt swap  setup -29.9 ps  hold -9.0 ps
   setup swap pass 1  261 cells  setup 2.6 ps  hold -9.0 ps
   setup swap pass 2  14 cells  setup 5.4 ps  hold -9.0 ps
   hold swap pass 3  3 cells  setup 5.4 ps  hold -3.0 ps
   hold swap pass 4  0 cells  setup 5.4 ps  hold -3.0 ps
   slew  0 pins over the limit
   detailed route  1 violations on 1 nets: {u_export/u_queue.macro_read_data\[207\]}

The finish report (``reports/final_timing.txt``) reads +5.5 ps setup at SS and -2.6 ps hold at FF,
on two endpoints:

.. code-block:: text

   u_pipeline/g_compare[0].u_key_copy/q[20]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  225.20  222.56   -2.64 (VIOLATED)
   u_pipeline/buffer_word_q[91]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  246.29  245.93   -0.36 (VIOLATED)

The hold swaps have no slower flavour left on those paths, and the stage's buffer round is off.

Own checks
----------

- ``make layout-checks``: LAYOUT PASS, 51.88% utilization, 3.04% SLVT (3,946 of 129,730 cells),
  583 pins on their sides.
- ``make scan-shift`` on the hand-off netlist with the tree stage's chain list: PASS, all 16
  chains flushed with no mismatch (chain 0 of 104 flops on ``hclk``, chains 1 to 15 of 1,258).
- ``make four-state``: FOUR-STATE PASS.
- ``make clock-report``: CLOCK FAIL at SS:

  .. code-block:: text

     after the tree
     ss               360.0      57.3   18889     17
     ff               242.5      42.1   18889     17
     MISS ss: insertion delay 360.0 ps is over 350 ps (u_topcount/g_row[6].u_row.key[82]$_DFF_P_/CLK)
     after routing
     ss               362.0      97.2   18889     17
     ff               235.9      62.4   18889     17
     MISS ss: insertion delay 362.0 ps is over 350 ps (u_pipeline/u_buffer_key_copy/q[115]$_DFF_P_/CLK)
     MISS ss: skew 97.2 ps is over 80 ps (u_pipeline/u_state_buffer.entry_index[43]$_DFFE_PP_/CLK to u_pipeline/u_buffer_key_copy/q[115]$_DFF_P_/CLK)

  Run r32 read 331.8 ps and 78.0 ps at SS after routing. The tree stage's balance ended with its
  sinks at 297.7 to 350.3 ps (``4_cts.log``). The cause was not read further in this run.

Not run on run r34: any sign-off check, ``make handoff`` beyond the netlist, the IR estimate (it
needs a sign-off run's instance powers), and Rev B.
