Run r37: the state drains' select copies, from synthesis to a final database
==========================================================================

Commit 6fdbd1f (two state drains in each bank half, each drain port's entry select in four copies
that each drive 32 data bits) with the flow of commit ab62e73, built by ``make final THREADS=12``
from synthesis. The run was stopped by the session's end during its global-route repairs and
resumed from the saved global route (``5_0_groute.odb``) in the next session, where every later
stage ran. Figures are from the stage reports in ``build/flow_cache/reports`` and the stage logs.

Synthesis to global route
-------------------------

- Synthesis: 121,971 cells, 39,335 um2 with the macros (``reports/synth_stat_flat.txt``).
- Floorplan estimate: 53.0% utilization (``reports/floorplan.txt``); run r36 read 52.8%.
- Tree stage: balance rounds ended at 296.2 to 341.4 ps, and the clock trim swapped 40 clock
  buffers (round 1: 301.2 to 347.2 ps with 276 sinks over 338 ps; round 2: 292.3 to 337.9 ps).
  After its repairs the stage read -58.9 ps setup (4,828 endpoints, the top-count rows' clock
  gate enables first, ``u_topcount/g_row[7].u_row.u_gate.icg_copy2/ENA``) and +6.4 ps hold with
  5,653 hold buffers. The state macros' write data no longer lead the list (run r36: -33.6 ps at
  ``wd_in[22]`` through a 128-bit select).
- Global route: no overflow, 1,948,465 um, 27.30% usage.
- Global-route repairs (47 minutes): setup from -69.4 ps to +4.8 ps, hold +15.1 ps at FF
  (``reports/grt_timing.txt``). Hold repair stopped at its 5% buffer budget (RSZ-0060) after
  7,331 buffers, with every endpoint above 15 ps against the 22 ps margin. Eight delay cells went
  on scan inputs. Run r36's -13.7 ps on a clock gate's test enable from ``scan_en`` did not recur:
  the worst hold endpoints are a P6 register and a state macro's write enable.
- Design area 43,847 um2, 53% (``report_design_area``).

Detailed route, ECO stage and finish
------------------------------------

The detailed route took 1 h 12 min (12:29 h of CPU), peaked at 40.5 GB and went 53,453, 11,223,
9,247, 301, 43, 3 and then 1 violation from pass 7 to its last pass. The one left is a V2 cut
spacing between a via of ``u_pipeline/net29058`` (the key macro ``g_way[0].g_bank[1]``'s
``wd_in[76]``) and the V2 keep-out that the stage puts over the 45 nm beside that macro's pin
edge, at x = 59.130 um, 54 nm from the macro. The keep-outs are taken out before the database
is written, so the deck sees no shape there; sign-off's routing check reads the final database.
Run r34's M2 spacing at the export SRAM's pin did not recur.

The ECO stage (``reports/eco.txt``):

.. code-block:: text

   clock trim  65 buffers  setup -39.4 ps  hold 7.6 ps
   setup swap pass 1  209 cells  setup 3.2 ps  hold 2.9 ps
   setup swap pass 2  9 cells  setup 5.2 ps  hold 2.9 ps
   slew swap pass 3  2 pins over the limit  0 drivers swapped
   detailed route  1 violations on 1 nets: u_pipeline/net29058

The trim's rounds took the routed sinks from 260.8 to 329.2 ps up to 272.0 to 329.2 ps at SS.
Finish report (``reports/final_timing.txt``): +5.2 ps setup, +2.9 ps hold, 0 TNS, and two pins
over the slew limit:

.. code-block:: text

   u_pipeline/_092240_/A2                320.00  334.03  -14.03 (VIOLATED)
   u_pipeline/_090891_/A2                320.00  333.85  -13.85 (VIOLATED)

Both are loads of ``u_pipeline/net27784``, driven by ``place27785`` (BUFx3, already SLVT, so no
swap is left) at y = 169.8 um, with two of its three loads at y = 69.7 and 70.2 um, across the
macro rows. ``make layout-checks`` on this database: 53.06% utilization, outside the project's
band of 50 +/- 3%, 2.49% SLVT of 142,433 cells. 12,518 hold buffers take 730 um2 (0.88% of the
core); the tree stage's hold repair added 5,653 of them and the global-route repair 7,331 against
run r36's 4,552 and 3,756.

ECO round for the slew (stopped)
--------------------------------

The ECO stage's repair round was made to repair only what misses (slew and capacitance with
``ECO_SLEW_MARGIN`` 0, setup or hold only where missed) and to move only new and resized cells,
and run with ``ECO_ROUNDS=1``. On run r37's route it changed 4 cells and took the wires
off 61 nets, but its detailed route grew to 47.5 GB of the machine's 47 with the session's STA
and both corners' parasitics loaded beside the router, and gave no output after 34 minutes,
since the stage catches the router's output in a string. It was stopped before memory ran out,
and run r37's database without the round (the stage's own output with ``ECO_ROUNDS=0``, which
the round code does not touch) went to sign-off. The round's route belongs in a session of its
own at fewer threads.

Sign-off
--------

``make -j 5 signoff-flow_cache signoff-clock-report signoff-layout-checks signoff-scan-shift
signoff-four-state SIGNOFF_STEPS= SIGNOFF_RECORD=--record ECO_ROUNDS=0`` at commit 3f5397e on
the database without the round (7,382 s):

.. code-block:: text

   SIGNOFF FAIL flow_cache (not signed off): 23 passed; failed: gatesim, routing, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 2 pins over; worst u_pipeline/_092240_/A2 0.334 ns (at most 0.32),
         u_pipeline/_090891_/A2 0.3339 ns (at most 0.32)   (the same in capture and shift)

gatesim, routing, slack and clocks failed only on their pending rows ("nothing fails under the
pending row"), which are removed. Every other item of them passes: routing 0 violations, 0 shorts
and 0 opens of 144,996 signal nets; slack +4.6 ps setup at SS and +2.9 ps hold at FF in the
mission mode, +0.5 ps hold at FF in capture and shift; clocks 33.9 ps port-register skew at SS
against 50 ps and 55.5 ps clock-pin slew at TT against 60 ps. ir reads 1.47% on VDD and 1.41% on
VSS; drc (3 of 3 items, 175 of 875 windows), lvs (7 of 7), crossings, power, grid, macros, equiv
and rtl pass. Own checks: ``make clock-report`` CLOCK PASS (329.2 ps and 57.2 ps at SS, 225.6 ps
and 48.8 ps at FF after routing), ``make scan-shift`` PASS on the hand-off netlist (16 chains, no
mismatch), ``make four-state`` PASS, ``make layout-checks`` LAYOUT FAIL on utilization (53.06%).
