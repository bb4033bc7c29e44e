Run r05: staged write-buffer drains, legalized placement
========================================================

Run r05 is commit f1b7fae, built with ``make build/flow_cache/3_1_gplace.odb`` on 4 threads and
then ``flow/place.tcl`` stopped after legalization. It changes only the timing of r03's RTL:

- Each write buffer chooses the entry to drain one cycle ahead and copies it to a register, so the
  macro's write data, address and enable come from flops. The write is done only if the macro is
  not read in that cycle, and the entry stays valid until then.
- The P5 state read's skip test is settled in P4 for each candidate, against P5 to P8 and the state
  buffer as it will stand in the next cycle, and registered.
- The P3 key buffer hits are registered from P2, and the transit load key is selected by the
  victim or swap way instead of the decision.
- The flow constraints leave the setup of ``scan_en`` to the shift mode.

.. code-block:: text

   worst slack max -381.7
   tns max -1573786.9
   worst slack min -16.2
   Design area 42313 um^2 48% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r05
   * - WNS (ps)
     - -608.0
     - -381.7
   * - TNS (ns)
     - -4,285
     - -1,574
   * - violating endpoints
     - 29,245
     - 10,456
   * - worst state macro input (ps)
     - -608.0
     - met

The state macro paths are gone from the violations. The worst endpoints are now the staged
registers themselves (key buffer -381.7 ps, state buffer -344.5 ps), because the choice of the
next entry still waited for the key read prediction, which comes out of the hash late, and for the
drain and merge tests of the current cycle. Next come the top-count rows (-279 ps, the P8 key
compare behind ``p8_key``), the key buffer's data enables (-316 ps, a location compare of the P5
push in front of 1,280 enables) and the P4 decision (-296 ps). A scan flop of drive 1
(``SDFHx1``) on ``p5_dec`` takes 162 ps to drive its loads and starts most of these paths. The
next commits choose the staged entry from registers alone, compare the push's buffer match a
stage earlier and move the top-count key compare into P7. Not run: timing repair, hold repair and
the clock tree.
