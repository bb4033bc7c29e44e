Run r03: compare and decision split, legalized placement
========================================================

Run r03 is commit f300b8c, in which the compare (P3) and the decision (P4) are separate stages and
the decision's effects are applied from registers in P5. It was built in a clean checkout with
``make place-ci`` on 5 threads, then ``flow/place.tcl`` stopped after legalization. Synthesis
counted 114,782 cells, of which the pipeline grew from 69,731 to 78,611 (the compare-stage
registers and the overlay of the two older decisions).

.. code-block:: text

   [INFO GPL-1014] Final placement area: 22474.99 (+9.45%)
   place checks: pass
   worst slack max -608.0
   tns max -4285206.5
   worst slack min -13.3
   Design area 41920 um^2 49% utilization.
   utilization_pct 48.59
   revb_strip_cell_pct 0.04
   FLOORPLAN PASS

Against r02 the worst setup slack after legalization improved from -1,214.8 ps to -608.0 ps and
the total from -7,484 ns to -4,285 ns. The key compare is no longer the worst path. The worst
path now starts at the P5 decision register and runs through the state read's skip test (location
matches against P6 to P8 and the state buffer), the buffer's drain select and its address and data
multiplexers, and three buffers of wire to the write data pins of state macro way 0 bank 0
(1,512 ps against 920 ps required). The drain depends on whether the macro is read in the same
cycle, and that depends on the skip test.

Timing repair on the legalized database (``make place``, 8 threads) reported 29,244 violating
endpoints at its start and had not finished its first pass after 20 minutes, so it was stopped
and there is no repaired figure. Not run: hold repair and the clock tree. The early sign-off run was made on the
global placement of r02, not on this one.
