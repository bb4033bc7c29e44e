Design review
=============

The plan was reviewed against the requirements alone, before any design work, in three
independent readings by reviewers who took no part in writing it. Each reading hunted one kind of
fault across the whole design: ordinary operation, limits and mode changes, and budgets. Only
faults that could be shown with a concrete failing case were kept. The plan was then fixed, and
the specification describes the fixed design. Bench runs are named by their plusargs, and
placement and routing runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - New flow X picks victim V in P3 while a packet of V is in P2. V misses everywhere and is
       inserted twice with its counts split. The second packet of a new flow is duplicated the
       same way.
     - serious
     - Every decision is made against all older operations, the two whose decisions are not
       yet applied included, with their victim and stash-bound keys.
     - ``test=new_flow``, ``model/pipeline.m``
   * - R2
     - The top-count was updated after P7, so a non-member entered against a stale smallest
       member and either kept a heavy flag it never lost or displaced a heavier flow.
     - serious
     - The top-count decision and sorted update form one single-cycle loop in P8. The heavy flag
       is the membership after the offer. The loop has its own critical-path budget.
     - ``test=topcount``, timing of the P8 loop in the placement runs in ``runs/``
   * - R3
     - A flow displaced from the top-count returned before its demotion reached P7, and the late
       demotion cleared the flag of a member.
     - serious
     - Demotion removed. Every update writes the heavy bit as the membership, and a displaced
       flow is corrected by its own next update.
     - ``test=topcount`` (a displaced flow re-enters within eight cycles)
   * - R4
     - With 2% new flows and the table full, every insert ran an eight-kick chain, and 100
       descriptors took 116 slots (0.86 per cycle).
     - serious
     - Kick bound of 4 (up to 15 by ``KICK_LIMIT``). KICK and RETRY take at most one slot in 12
       while descriptors wait, which gives at least 0.92.
     - ``test=full_table`` (throughput asserted with the table full), ``test=workload``
       (``desc_per_cycle_new2``)
   * - R5
     - An internal operation won P0 in the cycle after a transfer, the descriptor waited in a
       skid buffer, and its result left one cycle late.
     - serious
     - ``in_ready`` is a register and internal operations book their slot one cycle ahead, so an
       accepted descriptor never waits.
     - latency assertion on every result in every run, ``test=workload``
       (``result_latency_cycles``)
   * - R6
     - ``hresetn`` released through a synchronizer held the slave for two cycles after the
       master's first address phase, which completed OKAY and was lost.
     - serious
     - ``hresetn`` is used directly as the fabric domain's synchronous reset.
     - ``test=fabric_reset`` (a write in the first cycle after release, then read back)
   * - R7
     - A fabric reset during access A, then access B. The core finished A and acknowledged, and
       the fabric took the acknowledge as B's. A short core reset did the same the other way.
     - serious
     - The core acknowledges only if it saw no drop of the request. The fabric raises a new
       request only when the acknowledge is low and the request has been low for four ``hclk``
       cycles. Request registers have no reset.
     - ``model/handshake.m``, ``test=fabric_reset``, ``test=core_reset``
   * - R8
     - One flow at full rate read and wrote the same state bank every cycle, the write buffer
       never drained, and throughput fell to 0.5.
     - serious
     - The P5 read skips the macro when a newer copy is in flight, and a write to a buffered
       location replaces that entry.
     - ``test=single_flow``, ``test=bank_pair`` (throughput asserted at one per cycle)
   * - R9
     - ``rst_n`` fell between edges while ``in_ready``, a synchronously reset flop, stayed high to
       the next edge. The parser counted a transfer there, and the reset dropped it.
     - serious
     - ``in_ready``, ``res_valid`` and ``exp_valid`` are gated at the ports by the reset
       synchronizer's output, which falls at once.
     - ``test=core_reset``
   * - R10
     - Counted by unit, the design was about 58,000 placed cells at a top-count depth of 32, and
       the outline was sized for 8,500 um\ :sup:`2` of cells.
     - serious
     - Unit table in the plan, shared write buffers, outline from 10,000 um\ :sup:`2`. The depth
       is set from the first synthesis to come nearest 48,000 placed cells.
     - first synthesis and placement, cells and flops by unit in ``runs/``
   * - R11
     - At full load a flow parked in the stash that stopped sending was never aged, and four such
       flows filled the stash for good.
     - moderate
     - SCAN walks the four stash slots too.
     - ``test=aging`` (an idle flow in the stash)
   * - R12
     - Clocking macro-input registers 40 ps late at FF became 64 to 74 ps at SS, which left almost
       none of the 80 ps skew limit.
     - moderate
     - Macro hold is met by delay cells on the inputs, and any useful skew is counted at SS.
     - ``scripts/clock_report.py`` (insertion and skew at SS and FF, after the clock tree and
       after routing)
   * - R13
     - SCAN removed an entry that a younger insert had chosen as its victim, so the flow was
       exported as timed out and also moved to transit, and its counts were exported twice.
     - moderate
     - SCAN cancels its removal when a younger operation that decided before the SCAN's last
       stage hit the location or chose it as a victim. The operation deciding in that same cycle
       sees the entry as removed.
     - ``model/pipeline.m``, ``test=aging`` (SCAN against inserts)

Found during implementation
---------------------------

These faults were found by the reference model, the Murphi models, the testbench and static timing
after the review. Each changed the plan and is covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The planned hash columns were consecutive states of one 9-bit LFSR, so every way's index
       was a fixed function of the way 0 index. The table acted as 512 sets of four, and the
       reference model evicted 170 of 1,536 random keys.
     - serious
     - Columns from a 36-bit multiplicative sequence, rank 36, with no kernel vector of fewer
       than five bits.
     - ``tests/cases/kick_chain.trace`` (keys from the kernel share all four candidates),
       ``test=new_flow``
   * - I2
     - New flows took the first empty candidate from way 0, so a few flows all lived in two
       state macros, whose reads and posted writes then collided. Hits with 64 flows ran at 0.75
       descriptors per cycle.
     - serious
     - Empty candidates are taken from a rotating insert way, which spreads flows over all
       eight state macros.
     - ``test=bank_pair``, ``test=single_flow``, ``test=workload`` (throughput asserted)
   * - I3
     - Four-entry write buffers overflowed, because operations already accepted still post their
       writes after ``in_ready`` falls, up to eight state writes with no drain when all of them
       wait for one macro.
     - serious
     - Key and state buffers of 10 and 18 entries, with ``in_ready`` held at 4 and 11.
     - overflow assertions in every run, ``test=bank_pair`` (one macro until the hold stops descriptors)
   * - I4
     - The Murphi model found that an operation in P2 sampled the valid bits in the cycle an
       older operation committed in P7, and that a hold on a full buffer came too late.
     - serious
     - The decision-time views are updated when the decision is made, and the buffers are deep
       enough for every write in flight (I3).
     - ``model/pipeline.m``, ``test=new_flow`` (second packet at every distance)
   * - I5
     - A member of the top-count whose flow was removed and created again came back with a
       smaller byte count, and the rule "moves up" left open where it goes.
     - moderate
     - Entries never move down, and the list is out of order until that entry moves up or
       leaves. The interface states it.
     - ``test=new_flow`` and ``test=topcount`` (exact list model in the bench)
   * - I6
     - A SCAN removal was cancelled by the decision made in the same cycle, which put the key
       compare on the path into the export queue (-568 ps at SS in synthesis).
     - moderate
     - That decision sees the entry as removed instead.
     - ``test=aging``, run r01
   * - I7
     - Static timing of the first synthesis put the compare and decision stage 477 ps over the
       1,000 ps period at SS, because the decision also drove 2,048 valid-bit enables, the key
       write buffer and ``in_ready`` in the same cycle.
     - serious
     - Compare in P3, decide in P4 with the two older decisions laid over, apply the effects
       from registers in P5. Latency 9 cycles.
     - every bench run (latency asserted at 9), run r03

Second reading of the plan
--------------------------

A second reading of the plan against the requirements found the cases below, each worked through
by hand, and each became a directed bench phase. S3 and S6 failed and were fixed in the
specification, the reference model and the RTL. S1, S2, S4 and S5 pass with no change to the logic
they exercise. Their phases were first run together with the S3 and S6 fix, which changed only the
state word and the list, because the older scoreboard could not check the new record format.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the planned four-entry buffers, hits to 16 flows in one state bank, one per cycle,
       kept the bank read every cycle. The buffer filled by cycle 10, and the hits already
       accepted posted five writes with no free entry, so their updates were lost.
     - serious
     - Buffers of 10 key and 17 state entries, holding ``in_ready`` at 4 and 8, so that every
       operation already accepted finds an entry. Internal operations wait for the same hold.
       The overflow assertion is live in every bench run.
     - ``test=bank_pair`` (16 and 24 flows in one bank, a burst of new flows in one key bank)
   * - S2
     - A lookup five slots behind a stash, transit or valid-bit change compared against the old
       flops in P2 and was too young for the check of older operations, so a new flow could be
       stored twice.
     - serious
     - Already handled in the design: the compare reads the flops after every effect that
       landed, and the decision in P4 overlays the two decisions not yet applied and the SCAN
       removal in P8, so no gap exists.
     - ``test=new_flow`` (stash and transit, gaps 1 to 10), ``test=aging`` (24 lookups around a
       SCAN removal), ``model/pipeline.m``
   * - S3
     - The list ranked flows by lifetime bytes, so 32 old flows with one small packet each kept
       a new flow with 100 MB in the interval off the list.
     - serious
     - Interval byte count and interval parity in the state word, restarted at the flow's first
       descriptor in each interval, and the list ranks on it.
     - ``test=topcount``, ``tests/cases/interval_bytes.trace``
   * - S4
     - A flow parked in the stash with four full candidates was retried in one slot in twelve
       for good, so a link of hits ran at 0.917 descriptors per cycle.
     - serious
     - Already handled in the design: a stash slot is retried once after each table removal,
       and otherwise takes no slot.
     - ``test=new_flow`` (throughput asserted at 1.0 with a flow parked in the stash)
   * - S5
     - The interval report read the live list over at least 64 cycles while offers reordered
       it, so one record could be sent twice and another never.
     - serious
     - Already handled in the design: the list is copied to a report buffer at the boundary
       and cleared, and no interval ends while the report buffer holds records.
     - ``test=topcount`` (``exp_ready`` low through the report of a full list with offers going on)
   * - S6
     - A listed flow that SCAN or an eviction removed came back with a small count and took
       over its entry, which can't move down, so the list fell out of order and refused a
       larger flow.
     - serious
     - The removal closes the flow's entry, which keeps its count and is reported, and the
       returning flow competes as a new one.
     - ``test=aging`` (removal by SCAN and by eviction), ``tests/cases/interval_bytes.trace``
