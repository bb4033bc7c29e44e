Runs
====

Every run of the flow that decided something. Timing is setup at SS and hold at FF with 5% OCV,
placement parasitics and ideal clocks unless a record says otherwise. Area is the standard-cell
area reported by the placer.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - before 4806134, depth 32
     - global placement (repair stopped)
     - -1,480.5
     - -9,899
     - -10.3
     - not routed
     - not routed
     - 26,409 (cells only)
   * - r02
     - 39bb47b, depth 16
     - legalized placement
     - -1,214.8
     - -7,484
     - -13.3
     - not routed
     - not routed
     - 41,012 (with macros)
   * - r03
     - f300b8c, depth 16, compare and decision split
     - legalized placement
     - -608.0
     - -4,285
     - -13.3
     - not routed
     - not routed
     - 41,920 (with macros)
   * - r04
     - f300b8c, compare fenced in the channels
     - legalized placement (not adopted)
     - -660.0
     - -4,833
     - -14.0
     - not routed
     - not routed
     - 42,433 (with macros)
   * - r05
     - f1b7fae, staged write-buffer drains
     - legalized placement
     - -381.7
     - -1,574
     - -16.2
     - not routed
     - not routed
     - 42,313 (with macros)
   * - r06
     - c9ff47a, staged drain chosen from registers
     - legalized placement
     - -368.9
     - -705
     - -16.6
     - not routed
     - not routed
     - 41,290 (with macros)
   * - r07
     - 51eaab3 (RTL of 4280c6a, frozen)
     - placement with repair
     - -158.9
     - -91.1
     - 14.2
     - not routed
     - not routed
     - 41,282 (with macros)
   * - r08
     - ff4eb92, bank compares, drain data at the drain
     - placement with repair
     - -95.1
     - -50.3
     - 14.1
     - not routed
     - not routed
     - 41,075 (with macros)
   * - r09
     - 184b947, export room registered, per-way key copies
     - placement with repair
     - -74.0 (-40.4 with test_mode buffered)
     - -1.5
     - 14.0
     - not routed
     - not routed
     - 41,212 (with macros)
   * - r10
     - d36dd02, test_mode live in the flow, frozen outline, 20.3 um key channels
     - global route, repair stopped (placement: -3.0 ps, ideal clocks)
     - -190.1 after the tree
     - -80.7 after the tree
     - -62.4 after the tree
     - 0 at global route
     - not routed
     - 42,442 (with macros, after the tree)
   * - r11
     - r10's placement, balanced tree
     - global route
     - -171.3 after the tree
     - -43.7 after the tree
     - -31.8 after the tree
     - 0 at global route
     - not routed
     - 42,674 (with macros, after the tree)
   * - r12
     - r11's tree database, routed by commit 119463e
     - detailed routing, stopped in its second pass
     - -495.1 at global route, after repair_design
     - -236.0 at global route
     - -209.1 at global route (no hold repair)
     - 0 at global route
     - 71,451 after the first pass
     - 42,674 before routing (with macros)
   * - r13
     - r10's placement, clock tree by script
     - clock tree with its repairs
     - -152.4 after the tree
     - -0.9 after the tree
     - -26.5 after the tree
     - not routed
     - not routed
     - 42,441 (with macros, after the tree)
   * - r14
     - 3f77acc, r10's synthesis, 15.4 um between the macro rows
     - global route, before repair
     - -147.5 after the tree, -916.2 at global route
     - -20.6 after the tree
     - -28.7 after the tree, -291.0 at global route
     - 19 edges after 20 extra passes
     - not routed
     - 42,618 (with macros, after the tree)
   * - r15
     - r14 with 26.2 um between the macro rows
     - detailed routing
     - -109.7 after the tree, -169.6 at global route after repair
     - -0.8 after the tree, -125.8 at global route
     - -26.9 after the tree, -84.5 at global route
     - 0 after 11 extra passes
     - 53,784 after the first pass
     - 42,579 (with macros, after the tree)
   * - r16
     - b0fc2a7, tree by script on r15's placement
     - global route, before repair
     - -114.4 after the tree, -347.9 at global route
     - -6.7 after the tree
     - -28.0 after the tree, -156.5 at global route
     - 0 after 14 extra passes
     - not routed
     - 42,509 (with macros, after the tree)
   * - r17
     - r15's tree database, layer adjustments 0.60, 0.45, 0.30, 0.15
     - global route, before repair
     - -672.9 at global route
     - not read
     - -405.2 at global route
     - 0 after 17 extra passes
     - not routed
     - as r15
   * - r15 routed
     - r15's global route, two router passes (``DRT_END_ITER=1``), finish
     - final GDS and SPEF
     - -197.8 routed, extracted
     - -197.1 routed
     - -86.3 routed
     - 0 at global route
     - 11,410 after the second pass
     - 51.58% utilization before fill (``layout-checks``)
   * - r15 sign-off
     - the first full ``signoff run`` on r15's final GDS, configuration of 774568a
     - sign-off (``runs/r15_signoff.rst``)
     - -197.8 at SS, func
     - -197.1
     - -86.3 at FF
     - 0 at global route
     - 10,158 rule violations and 1,212 shorts (routing check), 479 DRC markers on 175 of 875 windows
     - 51.58% utilization, 152.2 mW, 2.33% static drop
   * - r18e
     - 394f8f3, clock gates split by location, on r15's placement (``runs/r18_clock_gates.rst``)
     - tree stage
     - -78.7 after the tree
     - -7.8 after the tree
     - -22.5 after the tree
     - not routed
     - not routed
     - 42,759 (with macros, after the tree)
   * - r19
     - f9e9428, the committed flow rebuilt from synthesis (``runs/r19_resistance_route.rst``)
     - global route and its repairs
     - -81.1 after the tree, -229.7 at global route, -200.3 after repair
     - -7.5 after the tree, -103.9 after repair
     - -22.5 after the tree, -133.8 at global route, -94.5 after repair
     - 0 after 13 extra passes
     - not routed
     - 42,822 (with macros, after repair)
   * - r20a
     - r19's tree, resistance-aware global route (aec2189)
     - global route and ``repair_design``
     - -83.6 at global route, -81.9 after repair
     - -5.8 after repair
     - -23.0
     - 0 after 13 extra passes
     - not routed
     - 42,801 (with macros, after repair)
   * - r20b
     - r19's tree, resistance-aware global route, setup and hold repair (a2ddf11)
     - global route and its repairs
     - -66.2 after repair
     - -0.40 after repair
     - -3.4 after repair
     - 0 after 13 extra passes
     - not routed
     - 42,825 (with macros, after repair)
   * - r21
     - f9e9428 with a free site beside every cell and routability-driven placement (not adopted)
     - global route and ``repair_design``
     - -20.0 placed, -107.5 after the tree, -193.8 after repair
     - -57.8 after the tree, -205.1 after repair
     - -28.8 after the tree, -83.0 after repair
     - 0 after 13 extra passes
     - not routed
     - 42,952 (with macros, after repair)
   * - r20 routed
     - r20b's global route, two router passes (``DRT_END_ITER=1``), finish (``runs/r20_route.rst``)
     - final GDS and SPEF
     - -106.3 routed, extracted
     - -3.1 routed
     - -20.8 routed
     - 0 at global route
     - 10,302 after the second pass
     - 51.83% utilization before fill (``layout-checks``)
   * - r22
     - r19's netlist, SLVT in setup repair and the clock tree, margins of 40 ps and 17 ps after
       global routing, 20% slew margin (033a5a8, ``runs/r22_slvt_margins.rst``)
     - global route and its repairs
     - -7.6 placed, +0.1 after the tree, -23.7 at global route, +10.2 after repair
     - -0.01 placed, 0.0 after the tree and after repair
     - -20.2 after the tree, -13.9 at global route, +2.6 after repair
     - 0 after 12 extra passes
     - not routed
     - 42,626 (with macros, after the tree)
   * - r23a
     - r19's tree, M2 and M4 capacity halved over the gap (``runs/r23_row_gap.rst``)
     - global route
     - -87.0
     - not read
     - -23.5
     - 0 after 17 extra passes
     - not routed
     - not read
   * - r24
     - r20's routed database through the ECO stage's Vt swap (93aac65), finish
       (``runs/r24_eco.rst``)
     - final GDS and SPEF
     - +4.3 routed, extracted (finish report), +5.5 by sign-off's STA at SS
     - 0.0
     - -20.8
     - 0 at global route
     - 10,302 (r20's route)
     - 51.83% utilization before fill, 1.43% SLVT (``layout-checks``)
   * - r23
     - 473ee26 with the chain re-order of e6fd257: P3 key copies, chains re-ordered by clock leaf,
       gap and east regions cut at global route (``runs/r23_row_gap.rst``)
     - global route (repair stopped)
     - -10.4 placed, -3.1 after the tree, -506.1 at global route
     - -0.19 placed, 0.0 after the tree
     - +0.1 after the tree, -118.4 at global route
     - 89 after 20 extra passes
     - not routed
     - 42,389 (with macros, after the tree)
   * - r23d
     - r23's tree, the gap region alone cut
     - global route
     - -458.3
     - not read
     - -94.8
     - 126 after 20 extra passes
     - not routed
     - not read
   * - r23e
     - r23's tree, no region cut (the committed global route since the gap cut is off)
     - global route
     - -17.8
     - not read
     - -15.2
     - 0 after 15 extra passes
     - not routed
     - not read
   * - r25
     - r23's netlist and tree with r23e's global route, then the repairs, the router run to its own
       end, the ECO stage and finish of c7e6342 (``runs/r25_route.rst``)
     - final GDS and SPEF
     - +29.3 after the global-route repairs, -46.8 routed and extracted, +5.1 after the ECO
       stage's Vt swap (finish report)
     - 0.0
     - +4.9 (finish report)
     - 0 at global route
     - 0 router violations after 8 passes
     - 42,667 with macros, 51.64% utilization before fill, 3.17% SLVT (``layout-checks``)
   * - r26
     - r25's detailed route through the ECO stage and finish of d4a8690, extraction in a session of
       its own (``runs/r26_patches.rst``)
     - final GDS and SPEF
     - +5.1 (finish report)
     - 0.0
     - +4.9 (finish report)
     - 0 at global route
     - sign-off's drc: 1 marker (V1.S.2) on 175 of 875 windows, from 49,420 on run r25; lvs with
       no miss
     - 42,667 with macros
   * - r27
     - r26 with the slew swap of 7ea0b9c
     - final GDS, SPEF and hand-off views; full sign-off run
     - +5.1 (sign-off's slack, func at SS)
     - 0.0
     - +2.7 (sign-off's slack, capture and shift at FF)
     - 0 at global route
     - full sign-off run: FAIL on drc (the same V1.S.2 marker) and clocks (clock-pin slew 67.3 ps
       at TT on 9 of 18,976 pins); routing passes 5 of 5 items
     - 42,667 with macros, 51.64% utilization before fill, 3.17% SLVT (``layout-checks``)
   * - r28
     - r27 with the wire edit of 2676d33
     - final GDS and SPEF; Rev B outline
     - +5.1 (finish report)
     - 0.0
     - +4.9 (finish report)
     - 0 at global route
     - sign-off's drc and lvs pass (175 of 875 windows)
     - 42,667 with macros
   * - r29
     - the committed flow of a244363 rebuilt from synthesis at 12 threads on a new machine
       (``runs/r29_rebuild.rst``)
     - final GDS and SPEF (no sign-off check)
     - +5.1 (finish report), as r28
     - 0.0
     - +4.9 (finish report)
     - 0 at global route, 1,861,910 um
     - 0 router violations after 8 passes (53,297, 10,679, 8,735, 275, 11, 8, 8, 0), as r25
     - 42,667 with macros
   * - r30
     - clock gate copies halved by slew in the tree stage (GATE_SLEW_SS=55, 21 of 663), from
       synthesis at 12 threads (``runs/r30_gate_halve.rst``)
     - routed database; the ECO stage fails on 2 V1 pairs, so no final database
     - +5.3 (ECO stage's Vt swap, from -27.9 routed)
     - 0.0
     - -0.9 (3 scan inputs at FF)
     - 0 at global route, 1,872,263 um
     - 0 router violations after 12 passes (53,505, 11,037, 8,516, 341, 9, ...)
     - 42,687 with macros
   * - r31
     - r30 with the copies halved by width too (94 of 663), the gates' test enables buffered, a
       hold margin on the scan inputs and V1 keep-outs, from synthesis at 12 threads
       (``runs/r31_gate_width.rst``)
     - final GDS; sign-off's drc, lvs and electrical pass (``--only``)
     - +5.1 (finish report; ECO stage's Vt swap from -45.8 routed)
     - 0.0
     - +2.3 (finish report); -3.7 on the ECO stage's extraction
     - 0 at global route, 1,860,152 um
     - 1 router violation after 64 passes (52,260, 10,649, 8,554, 387, 18, 10, 10, then 1)
     - 42,765 with macros
   * - r32
     - r31's route with the ECO stage's wire edit at the export SRAM pin (commit b956f04)
       (``runs/r32_signoff.rst``)
     - final GDS; full sign-off run: 27 checks pass, ir fails (3.21% on VDD)
     - +5.1 (sign-off's slack)
     - 0.0
     - +2.3 (sign-off's slack, scan_in[3] at FF)
     - 0 at global route, 1,860,152 um
     - 0 (sign-off's routing: 0 violations, 0 shorts)
     - 42,765 with macros
   * - r32 Rev B
     - Rev B's stages of commits 34e17c4 and 7627d5b on run r32's database
       (``runs/r32_signoff.rst``)
     - final GDS; no sign-off run; 219 pins over the slew limit after the ECO stage
     - +5.2 (finish report; ECO stage's Vt swap from -92.5 routed)
     - 0.0
     - +3.8 (finish report); -0.5 on the ECO stage's extraction
     - 0 at global route, 1,906,986 um
     - 1 router violation after its passes (54,046, 12,265, 10,109, 474, 58, 5, ...)
     - not read
   * - r33
     - the grid of commit a4a9ee0 (five channel-edge strap pairs), from global placement
       (``runs/r33_grid.rst``)
     - global-route repairs; no detailed route
     - +33.4 (global-route parasitics, after repair)
     - 0.0
     - +9.0 (global-route parasitics, after repair)
     - 0 at global route, 1,874,166 um
     - not routed
     - not read
   * - r34
     - commit 280c3bf from synthesis: export room, state drain staging, scan_en timed, the grid of
       commit a4a9ee0 (``runs/r34_rebuild.rst``)
     - final GDS; no sign-off run; clock-report fails (362.0 ps, 97.2 ps at SS)
     - +5.5 (finish report; ECO stage's Vt swap from -29.9 routed)
     - 0.0
     - -2.6 (finish report, a key copy's SI at FF)
     - 0 at global route, 1,895,529 um
     - 1 router violation (M2 spacing at the export SRAM's pin rd_out[207])
     - not read
   * - r34t
     - r34's detailed route through the ECO stage and finish of commit ab62e73 (the clock trim)
       (``runs/r35_drains_and_trim.rst``)
     - final GDS; no sign-off run; ``make clock-report``'s script passes (337.5 ps, 65.5 ps at SS)
     - +5.6 (finish report)
     - 0.0
     - +0.1 (finish report)
     - r34's
     - r34's (1 router violation)
     - not read
   * - r35
     - commit 1a42103 from synthesis: a drain port for every state macro
       (``runs/r35_drains_and_trim.rst``)
     - global route; stopped in the global-route repairs for its area (54.7% estimated
       utilization)
     - -16.4 (after the tree)
     - -541.1 (after the tree)
     - -12.3 (after the tree)
     - 0 at global route, 2,135,881 um
     - not routed
     - 41,008 synthesized, with macros
   * - r36
     - commit b5b8e14 from synthesis: two state drains in each bank half, the flow of commit
       ab62e73 (``runs/r35_drains_and_trim.rst``)
     - global-route repairs; stopped 35 minutes into the detailed route for the select copies of
       commit 6fdbd1f
     - +1.5 (global-route parasitics, after repair; -33.6 after the tree)
     - 0.0
     - -13.7 (a clock gate's test enable, after repair)
     - 0 at global route, 1,931,137 um
     - not routed
     - 39,706 synthesized, with macros

   * - r37
     - commit 6fdbd1f from synthesis: the state drains' select in four copies, the flow of commit
       ab62e73 (``runs/r37_select_copies.rst``)
     - final database; the ECO stage's repair round for two slew pins stopped in its route
     - +5.2 (finish report; -58.9 after the tree, +4.8 after the global-route repairs)
     - 0.0
     - +2.9 (finish report)
     - 0 at global route, 1,948,465 um
     - 1 router violation against the stage's own V2 keep-out, 54 nm from an SRAM
     - 43,847 design area with macros, 53.06% of the core
   * - r38
     - commit 6fdbd1f, run r37's detailed route through the ECO stage and finish of commit 587f08d
       (``runs/r38_eco_round.rst``)
     - final database; one ECO repair round (5 new cells, 72 nets routed again)
     - +5.5 (finish report)
     - 0.0
     - +3.3 (finish report)
     - run r37's
     - 0 after the round's route
     - 53.07% of the core (``make layout-checks``)
   * - r38 Rev B
     - commit 6fdbd1f, run r38's ECO database through Rev B's outline step (commit 7c0701b), its
       global-route stage (commit ed89250), detailed route, and the ECO stage of commits 16cb32a
       and 8b3a5a4 (``runs/r38_eco_round.rst``, ``runs/r38_revb.rst``)
     - final database; one ECO repair round (a clock leaf split, 11 cells new, 141 nets routed
       again)
     - +5.4 (finish report; +12.5 on global-route parasitics after its repairs)
     - 0.0
     - +6.2 (finish report)
     - 0 at global route, 1,980,686 um
     - 0 after the detailed route and after the round's route
     - 58.88% of Rev B's core (``scripts/layout_report.tcl`` by hand)
