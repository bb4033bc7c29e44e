Run r25, the router run to its own end
======================================

Question: every routed run so far stopped the detailed router after two passes
(``DRT_END_ITER=1``) and kept about 10,000 violations, most of them along the gap between the
macro rows. Does the router settle them when it runs to its own end, and what do the ECO stage's
Vt swaps and the extracted timing read on that route?

Setup: run r23's synthesis, placement and tree (the P3 key copies, the chains re-ordered by clock
leaf, the SLVT tree) with run r23e's global route (no region cut, as committed since commit
15a6b8b), then the global-route repairs, the detailed route with ``DRT_END_ITER=0``, the ECO
stage and finish of commit c7e6342 at 12 threads, alone on the machine but for the ECO stage's
swap trials at 2 to 4 threads during the route. The stages upstream of the repairs were held with
``make -o``, since their databases are those of run r23 and r23e.

Global-route repairs (``5_1_grt.log``, 36 minutes):

.. code-block:: text

   repair_design          299 slew violations, 528 buffers in 284 nets, 56 resized
   repair_timing -setup   1,956 endpoints under the 40 ps margin, -17.8 ps -> +29.3 ps,
                          1,054 resized (986 by Vt), 14 buffers, 2 endpoints left under the margin
   repair_timing -hold    3,225 endpoints, 2,958 hold buffers, margin of 17 ps reached
   after the repairs      setup +29.3 ps, hold +9.8 ps (global-route parasitics, ss and ff)

Detailed routing, read from the stage's output:

.. list-table::
   :header-rows: 1

   * - pass
     - r20 (two passes)
     - r25 violations
     - r25 time
   * - 0
     - 50,748
     - 53,297
     - 48 min
   * - 1
     - 10,302
     - 10,679
     - 51 min
   * - 2
     -
     - 8,735
     - 32 min
   * - 3
     -
     - 275
     - 15 min
   * - 4
     -
     - 11
     - 2 min
   * - 5 to 7
     -
     - 8, 8, 0
     - 3 min

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1587941 um.
   Total number of vias = 1725372.
   cpu time = 26:28:10, elapsed time = 02:29:57, memory = 29460.36 (MB), peak = 37860.04 (MB)

The router settles the gap's violations by itself. After pass 2 the violations stood where run
r20's had (2,004 end-of-line keep-outs on M2, 1,249 metal spacings on M3, 553 on M1), and pass 3,
the first with the router's later rip-up costs, took them from 8,735 to 275. The stage ran 2
hours 30 minutes of routing at a peak of 37.9 GB. The two-pass bound of the earlier runs was the
cause of their routing, DRC and LVS misses, not the floorplan, and no floorplan change is needed
for the route.

ECO stage (``reports/eco.txt``, 14 minutes) and finish (17 minutes):

.. code-block:: text

   vt swap  setup -46.8 ps  hold 3.7 ps
   setup swap pass 1  283 cells  setup -12.6 ps  hold 3.7 ps
   setup swap pass 2  26 cells  setup 5.1 ps  hold 3.7 ps

   reports/final_timing.txt, func mode, extracted, read at ss and ff:
   worst slack max 5.1   tns max 0.0   worst slack min 4.9   tns min 0.0
   u_pipeline/raw_state_q[10]$_DFF_P_/D                     5.11 (MET)
   u_pipeline/p1_desc[22]$_DFF_P_/D  (hold)                  4.92 (MET)
   max slew: u_pipeline/_097920_/B 334.89 against 320.00, and 3 more pins

   layout-checks on 5_3_eco.odb:  utilization_pct 51.64  slvt_pct 3.17  cells 128069  pins 583  LAYOUT PASS

   clock-report
   after the tree (4_cts.odb, placement parasitics)
   ss               346.0      65.6   18889     17
   ff               243.0      51.7   18889     17
   after routing (6_final.odb with 6_final.spef)
   ss               324.0      68.8   18889     17
   ff               218.8      47.5   18889     17
   CLOCK PASS

Against run r20 and run r24 (run r20's route after the ECO stage's Vt swap):

.. list-table::
   :header-rows: 1

   * - figure
     - r20 routed
     - r24
     - r25
   * - router violations
     - 10,302 after 2 passes
     - 10,302
     - 0 after 8 passes
   * - setup, routed and extracted, before the ECO stage
     - -106.3 ps
     - -106.3 ps
     - -46.8 ps
   * - setup, finish report
     - -106.3 ps
     - +4.3 ps
     - +5.1 ps
   * - hold, finish report
     - -20.8 ps
     - -20.8 ps
     - +4.9 ps
   * - slew over 320 ps at SS, finish report
     - 409.8 ps worst
     - not read
     - 4 pins, 334.9 ps worst
   * - cells before fill, SLVT share
     - 132,510, 0%
     - 132,510, 1.43%
     - 128,069, 3.17%
   * - insertion delay and skew at SS, routed
     - 365.4 ps, 74.4 ps
     - not read
     - 324.0 ps, 68.8 ps
   * - insertion delay and skew at FF, routed
     - 238.6 ps, 59.2 ps
     - not read
     - 218.8 ps, 47.5 ps

Setup fell 76 ps from the global route (+29.3 ps) to the routed and extracted database
(-46.8 ps), against 40 ps in run r20, so the global-route margin of 40 ps did not cover it, and the
ECO stage's Vt swap (309 cells to SLVT) closed the rest. Hold lost 6 ps (+9.8 ps to +3.7 ps) and
needed no swap. The SLVT tree is 26.2 ps within the insertion limit at SS after routing, 22 ps
earlier than after the tree stage. With the chains re-ordered by clock leaf, the global-route hold repair added
2,958 buffers, and the routed design holds 4,441 fewer cells than run r20's.

Own checks on the final database: ``make scan-shift`` on the hand-off netlist
(``SCAN_NETLIST=build/flow_cache/handoff/flow_cache.v``, the chains as the tree stage re-ordered
them) flushed all 16 chains with no mismatch (PASS), and ``make handoff`` built every hand-off
view. Rev B's outline step on this database moved 2,406 of 128,069 standard cells (1.88%), and
3,160 nets lost their wires (``reports/revb.txt``); Rev B was not routed.

Sign-off of DRC and LVS (``signoff run --only routing,drc,lvs,slack,electrical -j 12``, commit
c7e6342, alone on the machine but for the hand-off views and the scan shift simulation). DRC and
LVS took 27 and 28 minutes. The routing check's tiles ran one strip at a time and the timing
checks had not started after 33 minutes, so the run was stopped there and slack and electrical
were run on their own.

.. code-block:: text

   OPEN  drc   2 of 10 items passed, 1639 s
     fail gds/wires: 18 wires, vias or pins of the database are missing from the GDS: on M2 at
          338.016 11.385 um, on M2 at 46.734 36.297 um, ... and 13 more
     fail rule/M2.S.2: 3       fail rule/M2.S.6: 849     fail rule/M3.S.6: 4848
     fail rule/M4.S.2: 6       fail rule/V1.M2.EN.2: 43662
     fail rule/V1.S.2: 1       fail rule/V1.S.3: 51
     note: the deck ran on 175 of the die's 875 windows
     note: 84159 markers lie in 17 rules that stock blocks break too, and are not judged
   OPEN  lvs   6 of 7 items passed, 1676 s
     fail gds/wires: the same 18 shapes
     note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins

LVS finds no short and no open: the 599 shorts of run r15 went with the router's violations, and
the only miss left is the 18 M2 shapes of the database that the GDS lacks. At the first of them
the DEF ends an M2 wire with a 3 nm segment of zero end extension (``( 338010 * ) ( 338013 * 0 )``
after a VIA23). The GDS was not read there, and the other 17 were not read.

The corner-to-corner spacings on M2 and M3 (M2.S.6, M3.S.6, 5,697 markers) are rules of the deck
that the router's technology LEF does not carry. They lie in most sampled windows, with 643 at
the gap's west end (x 60 to 100 um, y 85 to 110 um) and 359 east of the state macros (x 240 to
290 um, y 75 to 100 um), where the router's violations stood before pass 3. The 43,662
V1.M2.EN.2 markers lie all over the die.
Two of them were read in the GDS: each is a signal V1 cut whose M2 is only the VIA12 pad, which
ends exactly 5.0 nm beyond the cut on both sides along x. The deck opens that end-cap region by
2.5 nm on each side, which leaves nothing of a 5.0 nm end-cap at this GDS's 0.25 nm grid, so it
reports the cut. Whether a stock block avoids these cuts by its routes or its grid was not read.

The routed picture (``make routed-picture``) is committed as ``runs/routed.png``.

Sign-off of slack and electrical (``signoff run --only slack,electrical -j 12``, commit c7e6342,
beside a CI run). The tool timed one mode and corner at a time, each in about 14 minutes on its
own extraction, and the run was stopped when the session ended, before its verdict. The figures
below are read from the reports of the runs that had finished (``timing/MODE/CORNER/*.rpt``).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - slew, capacitance, fanout
   * - func, SS
     - +5.1
     - +24.0
     - 4 pins over 320 ps (334.9 ps worst, u_pipeline/_097920_/B)
   * - capture, SS
     - +1,466.7
     - +24.0
     - the same 4 pins over 320 ps
   * - func, TT
     - +157.2
     - +15.8
     - none over
   * - func, FF
     - +214.6
     - +4.4
     - none over
   * - capture, TT
     - +1,624.1
     - +15.8
     - none over
   * - shift, TT
     - +1,624.1
     - +15.8
     - none over
   * - shift, FF
     - +1,712.5
     - +2.7
     - none over

The worst hold path at FF in func runs from ``scan_in[6]`` through a hold buffer and the port's
buffer to the scan input of u_pipeline/p5_key[3] (+4.4 ps). Sign-off's STA agrees with the finish
report at SS (+5.1 ps of setup) and reads 0.5 ps less hold at FF. Not read: capture at FF, shift at
SS, and the tool's verdicts of slack and electrical.
