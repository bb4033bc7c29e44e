Throughput probe: hits that crowd one state macro or one bank half
==================================================================

RTL of commit 6fdbd1f (the state buffer with two drains in each bank half and the select copies),
top-count depth 16, the bench built by Verilator 5.046 with the two tests of
tests/cases/throughput_probe.diff added to a scratch copy of tb/flow_cache_tb.sv. The tests are
not part of the bench, whose scoreboard checked every result and record of these runs
(BENCH PASS on every one-macro run).

``+test=one_macro``: one descriptor of a new flow, then 48 flows written by indirect writes at
distinct way-0 entries with index below 256 (one state macro), valid, last seen at the current
time, then 10,400 hits at full rate with no new flow, no AHB access and ``SCAN_RATE`` 0, measured
over 10,000 cycles.

.. list-table::
   :header-rows: 1

   * - Hits
     - Seeds
     - Stall cycles in 10,000
     - Descriptors per cycle
   * - in turn (flow i mod 48)
     - 1, 2, 3
     - 4,712 on each
     - 0.5288
   * - at random among the 48
     - 1, 2, 3
     - 3,850, 3,827, 3,807
     - 0.6150, 0.6173, 0.6193

``+test=crowded`` runs the bench's crowded-hits phase from a core reset: 600 flows whose four
candidate indexes are all below 256 (bank 0 of every way), then 1,200 random flows, each followed
by 20,000 measured cycles of random hits with no new flow. The phase fails on any stall cycle.
Seeds 1 to 300:

.. list-table::
   :header-rows: 1

   * - Flows
     - Runs with no stall
     - Runs that stalled: seed (stall cycles in 20,000)
   * - 589 to 600 tracked of 600 in bank 0 (the phase allows 2% untracked)
     - 294
     - 6: seed 12 (10), 97 (1), 106 (5), 190 (4), 212 (2), 277 (11)
   * - 1,184 to 1,200 tracked of 1,200 random
     - 299
     - 1: seed 30 (3)

Each state macro takes one access per cycle, and a state drain writes a macro only in a cycle in
which it is not read, so hits that read one macro in most cycles of a stretch leave its writes
waiting and ``in_ready`` falls at the state hold of eleven. With every hit in one macro each hit
costs a read and a write of it. The specification's Throughput section, the README and
signoff/pending list these figures as shortfalls against one descriptor per cycle.
