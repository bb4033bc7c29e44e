Run r38: the ECO stage's repair round, with its route in a session of its own
==========================================================================

Run r37's detailed route (``5_2_route.odb``, RTL of commit 6fdbd1f) through the ECO stage and
finish of commit 587f08d, built by ``make final THREADS=11``. Figures are from
``build/flow_cache/reports/eco.txt``, the stage logs and ``reports/final_timing.txt``.

Cause
-----

Run r37's final database kept two pins over the 320 ps slew limit at SS, both loads of
``u_pipeline/net27784``. On the extracted parasitics the net has 50.0 fF of wire, its driver
``place27785`` (BUFx3, SLVT) reads 200.4 ps at its output and at the near load, and the two far
loads, 100 um south across the macro rows, read 334.0 ps and 333.9 ps. The swaps of the ECO
stage have no faster flavour left, and ``repair_design``, which judges slew on its own wire
estimate, did not touch the net in run r37's round. That round's route then grew to 47.5 GB
beside the session's timing data and was stopped.

Fix
---

- A session of ``flow/eco.tcl`` ends on the round's global route and writes
  ``5_3_eco_round1.odb``. ``flow/eco_route.tcl`` routes it in a session of its own, and the next
  session of ``flow/eco.tcl`` starts from that route (``5_3_eco_routed1.odb``).
- Before it judges, the round reads the extracted parasitics afresh. The first attempt judged
  without doing so and read -926.6 ps of setup after the slew swaps, where a fresh session on
  the same database and parasitics read +5.2 ps.
- Each net's loads over the slew limit on the extracted parasitics are driven by a BUFx4f placed
  halfway from the driver to them. The resizer's ``insert_buffer`` stopped the first attempt
  with a segmentation fault in ``makeNewInstName``, so the cell and its net are made in odb.

Result
------

.. code-block:: text

   session 1  setup 5.2 ps  hold 2.9 ps  2 pins over the slew limit
   far loads  u_pipeline/net27784  2 loads on eco_far_buffer_1_1 at (237.0, 120.0)
   round 1  5 cells new, moved or resized, 26 cells beside them
   round 1  72 nets rerouted
   session 2
   clock trim  3 buffers  setup 5.5 ps  hold 0.4 ps
   slew  0 pins over the limit
   detailed route  0 violations on 0 nets:
   session 2  setup 5.5 ps  hold 0.4 ps  0 pins over the slew limit
   v1 pairs  0 under 23 nm after the wire edits

``repair_design`` added four BUFx2 (``wire53112`` to ``wire53115``) on long nets of its estimate.
The round's route took 31 min 28 s (4 h 56 min of CPU at 11 threads) and peaked at 44.6 GB. It
went from 23 violations to 0 in its third pass, and run r37's V2 keep-out violation on
``u_pipeline/net29058`` was drawn afresh without one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r37
     - Run r38
   * - setup at SS, finish report (ps)
     - +5.2
     - +5.5
   * - hold at FF, finish report (ps)
     - +2.9
     - +3.3
   * - pins over the slew limit, finish report
     - 2 (334.0 ps)
     - 0
   * - router violations after the ECO stage
     - 1 (against the stage's own keep-out)
     - 0
   * - utilization (``make layout-checks``)
     - 53.06%
     - 53.07%

Not checked here: the sign-off run on this database is recorded in ``runs/signoff.csv`` and the
README.
