Run r15, routed: two passes of detailed routing, finish and the own checks
==========================================================================

Question: what does run r15's global route (the builder's tree, 26.2 um between the macro rows)
give through detailed routing, fill, GDS and extraction, and where do the router's violations lie?

Setup: run r15's ``5_1_grt.odb`` (the repairs that follow global routing, no hold repair) through
``flow/detail_route.tcl`` of commit 4cc4af9 with ``DRT_END_ITER=1`` (the router's passes 0 and
1) at 13 threads, then ``flow/eco.tcl`` with ``ECO_ROUNDS=0`` and ``flow/finish.tcl`` of commit
633ae17, at 12 threads. The stage scripts used equal the committed ones; the first stages are
those of commit a415c0d, which ``CLOCK_TREE=builder`` (the default) reproduces: a tree stage of
the committed ``flow/cts.tcl`` on run r15's placement gave the same 4,287 clock cells.

Detailed routing, read from ``5_2_route.out`` and ``/usr/bin/time``:

.. list-table::
   :header-rows: 1

   * - pass
     - violations at its end
     - time at 13 threads
   * - 0
     - 53,784
     - 1 h 15 min
   * - 1
     - 11,410
     - 1 h 30 min

The stage took 2 h 58 min in all (pin access and track assignment included), at a peak of 40.1 GB.
Wire length is 1,584,113 um with 1,662,606 vias; antenna check: no violation (the technology LEF
has no antenna rules).

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    291      0    106      0     27      0      1
   EOL                  0    685      0    213      0    205      0     14      0      3      0
   Metal Spacing      559    250      0   1681      0    308      0     31      0      5      0
   Recheck              2    464      0    396      0     67      0      2      0      0      0
   Short                0    541     21    499      9    274      1     16      0      4      0
   eolKeepOut           0   2994      0    722      0    950      0     57      0     12      0
   [INFO DRT-0199]   Number of violations = 11410.

Where they lie (``scripts/route_violations.py`` on ``reports/route_drc.rpt``): the densest tenth
of the 5.4 um bins holds 66.6% of them. The map shows all layers, M2, M3 and M4 (north up, red for
the densest 1% of bins). The two clusters are the west end of the gap between the macro rows
(x 65 to 81 um, y 92 to 108 um, between the key macros) and the logic east of the state macros,
south of the row gap (x 265 to 302 um, y 65 to 92 um), where the top-count and export logic lie.

.. image:: r15_route_violations.png

.. code-block:: text

     123 at x  264.6 to  270.0 um, y   86.4 to   91.8 um
     107 at x   75.6 to   81.0 um, y  102.6 to  108.0 um
      92 at x   64.8 to   70.2 um, y  102.6 to  108.0 um
      89 at x   64.8 to   70.2 um, y   97.2 to  102.6 um
      84 at x   75.6 to   81.0 um, y   91.8 to   97.2 um

The finish stage (``6_final.out``) placed 1,210,231 fillers, found every supply shape connected,
streamed the GDS with the two SRAM masters left empty (the kit has no GDS for them), and
extracted 135,597 nets. Its own timing report on the extracted parasitics
(``reports/final_timing.txt``, not sign-off's) reads:

.. code-block:: text

   worst slack max -197.8   tns max -197065.1   worst slack min -86.3   tns min -63994.3
   u_pipeline/equal4[3]$_DFF_P_/D                  -197.78 (VIOLATED)
   u_export/u_hold_gate.icg/ENA                    -196.36 (VIOLATED)
   u_topcount/g_row[4].u_row.u_gate.icg/ENA        -168.43 (VIOLATED)
   u_pipeline/raw_state_q[88]$_DFF_P_/SI   (hold)   -86.29 (VIOLATED)
   clk setup skew 304.12: source latency 527.99 at u_pipeline/p7_dec[25], target 241.30 at u_export/u_hold_gate.icg/CLK
   max slew: u_export/_4351_/A2 493.71 against 320.00, and the other inputs of that fan-out

The project's own checks on the routed run, run one by one by the stage chain:

.. code-block:: text

   layout-checks on 5_3_eco.odb:  utilization_pct 51.58  slvt_pct 0.0  cells 133034  pins 583  LAYOUT PASS

   clock_report on 6_final.odb with 6_final.spef:
   corner    insertion ps   skew ps   sinks  SRAMs
   ss               547.9     131.4   18633     17
   ff               367.7     116.6   18633     17
   CLOCK FAIL

   clock_report on 4_cts.odb (placement parasitics):
   ss               495.0      51.5   18633     17
   ff               297.4      40.8   18633     17

   scan_shift.py on handoff/flow_cache.v: 16 chains flushed, no mismatch, build 524 s  PASS

Routing adds 53 ps of insertion and 80 ps of skew at SS to the tree. The latest sink at both
corners is ``u_pipeline/p3_key[81]``; why its branch is late was not read.

Not run: the router's later passes, which at this rate take over an hour each; the ECO stage's
repair round; the full sign-off run, which had not ended when this record was written.

The first full sign-off run on this GDS (``signoff run signoff/flow_cache.toml -j 8 --record``,
configuration of commit d721e45) was stopped with the session. In its first 15 minutes it had reported:
lock, design, size, bench and coverage passed; structure open only on ``htrans[0]`` unread (since
listed under ``[[allow]]``); equiv and antenna failed only because their pending rows no longer
covered a miss (the rows are removed). The rest had not reported.
