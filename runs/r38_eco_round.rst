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

Rev B outline step and global route
-----------------------------------

Rev B had not been built on the RTL of commit 6fdbd1f. A trial of the outline step and the global
route of Rev B's global-route stage, at 4 threads in a scratch folder on run r37's ECO database
before the round, moved the strip's 6,960 cells (4.89%) to the nearest free sites and overflowed:

.. code-block:: text

   M2             1275645        512281           40.16%            11 /  1 / 2160
   M4             1417612        499762           35.25%            14 /  1 / 2651
   M6             1442079        549307           38.09%            11 /  1 / 1940
   Total          9310845       3233985           34.73%            39 / 41 / 8931
   [INFO GRT-0018] Total wirelength: 2210161 um

Of the 8,931 overflowed edges, 8,929 lay between x = 100 and 180 um above the upper macro row
(y = 196.3 um), where the cell area filled 87% to 97% of each 20 by 10 um bin from x = 40 to
180 um, while the band's east end, beyond x = 280 um, held no cells. Commit 7c0701b places the
27,140 cells of that band again by global placement at a target density of 0.65, with every
other cell held in place. On the same database the band then read at most about 60% in each bin
and the global route had no overflow (1,997,623 um, 31.50% usage, 25 min 47 s).

On run r38's ECO database the outline step moved 27,137 of 142,438 standard cells (19.05%), and
the global route had no overflow (1,980,686 um, 18 min 14 s). Its repair found 217 slew and one
capacitance violation and inserted 357 buffers. The first attempt of that stage was stopped in
its hold repair, since its legalization after the repairs could move any cell, and the outline
step leaves room for about 1,350 more moved cells within the fifth; commit ed89250 locks every
cell but the new and resized ones around it. The stage run again with it (4 threads, about 1 h 35 min)
repaired setup from -50.6 ps (2,761 endpoints; 856 cells resized, 799 of them Vt swaps) and hold
with 220 buffers, and read on global-route parasitics:

.. code-block:: text

   worst slack max 12.5
   tns max 0.0
   worst slack min 18.7
   tns min 0.0
   Design area 44163 um^2 59% utilization.

Hold repair stopped under its 22 ps margin (RSZ-0064) with no endpoint below +18.7 ps, and no pin
is over a slew or capacitance limit.

Rev B's detailed route (``make revb THREADS=12``) took 1 h 13 min (12 h 41 min of CPU) and peaked
at 45.7 GB of the machine's 47. It went from 53,442 violations after its first pass to 0, with
1,691,195 um of wire. Rev B's ECO stage, finish, checks and sign-off are recorded in
``runs/r38_revb.rst``. A count of the standard cells' places
on the global-route database against Rev A's ECO database found 27,166 of 142,438 moved
(19.07%).
