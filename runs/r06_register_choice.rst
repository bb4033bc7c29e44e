Run r06: staged drain chosen from registers, legalized placement
================================================================

Run r06 is commit c9ff47a, built like r05 (global placement on 6 threads, then ``flow/place.tcl``
stopped after legalization). It changes three things against r05:

- The staged drain of each write buffer is chosen from registers alone. An entry that is staged
  is left out of the next choice, and a staged entry that a newer write replaced in the meantime
  is not written (``staged_stale``).
- The write buffer's match for the push is compared one stage ahead (in P4 for the key buffer, in
  P7 for the state buffer) and registered, so no location compare sits in front of the 128-bit
  data enables. The assertion ``early_match`` checks it against the direct compare in every
  bench run.
- The key buffer no longer steers its staged choice by the next key read, whose banks come out of
  the hash late in the cycle.

.. code-block:: text

   worst slack max -368.9
   tns max -705474.2
   worst slack min -16.6
   Design area 41290 um^2 48% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - WNS (ps)
     - -381.7
     - -368.9
   * - TNS (ns)
     - -1,574
     - -705
   * - violating endpoints
     - 10,456
     - 6,770
   * - staged key and state registers (ps)
     - -381.7, -344.5
     - met, -234.6
   * - key buffer data enables (ps)
     - -316.2
     - -126.5
   * - P4 decision, ``p5_dec`` (ps)
     - -296.4
     - -80.5

The worst endpoints are now four P3 compare registers (``equal4``, -368.9 ps). Their path runs
from the bank-select register ``index3[8]`` through a buffer tree of 37 loads to the 2:1 bank
multiplexer, and an ``OR4x1`` there drives a long wire for 426 ps, which repair has not yet
buffered at this stage. The state buffer's staged data (-234.6 ps) and the top-count rows
(-218.8 ps, key compare still in P8 in this commit) follow. Not run: timing repair, hold repair
and the clock tree. The top-count change of commit e0e79f6 (key compare in P7) is not in this run.
