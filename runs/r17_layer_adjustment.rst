Run r17: stronger layer adjustments at global route
===================================================

Question: do larger global-route layer adjustments on M2 and M3, which the closing notes of
``signoff help closing`` give as the cure for slow detailed routing, keep the global route free of
overflow and its timing near run r15's? Run r15's first pass of detailed routing left 53,784
violations, 15,258 of them end-of-line keep-outs on M2.

Setup: run r15's tree database (``4_cts.odb``, the builder's tree, 26.2 um between the macro rows)
through ``flow/global_route.tcl`` of commit 4cc4af9, with adjustments of 0.60 on M2, 0.45 on M3,
0.30 on M4 and 0.15 above, against run r15's 0.30, 0.25, 0.25 and 0.15. Two threads, beside run
r15's detailed routing.

Results, read from ``5_0_groute.log`` and ``reports/groute_timing.txt``:

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (0.30, 0.25, 0.25, 0.15)
     - r17 (0.60, 0.45, 0.30, 0.15)
   * - extra passes, overflow at the end
     - 11, none
     - 17, none
   * - wire length
     - 1,853,102 um
     - 2,064,220 um (+11.4%)
   * - global route time
     - 20 min 52 s at 8 threads
     - 54 min 1 s at 2 threads
   * - setup WNS before repair
     - -247.2 ps
     - -672.9 ps
   * - hold WNS before repair
     - -84.5 ps
     - -405.2 ps (TNS -227.6 ns)

The route demand (``make route-demand`` on the database, drawn as in run r15) moves from M2 and M3
to M4 to M7, and the key channels fill on M5:

.. image:: r17_route_demand.png

.. code-block:: text

   layer  mean  p95   max   (routed length over track length in each bin)
   M2     0.08  0.22  0.28
   M3     0.15  0.40  0.47
   M4     0.17  0.54  0.65
   M5     0.22  0.64  0.77
   M6     0.24  0.53  0.67
   M7     0.11  0.47  0.76

Decision: the committed adjustments stay. The stronger ones route without overflow, but the
detours cost 425 ps of setup and 321 ps of hold before repair, more than any repair stage has
recovered on this design. Whether they shorten detailed routing was not measured: no detailed
route was run on this database.
