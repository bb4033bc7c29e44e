Specification
=============

The flow cache slice tracks the flows of one 400G ingress port of the packet-broker chip. It holds
up to 2,052 flows in a 4-way cuckoo table of 4 x 512 entries and a 4-entry stash. Every accepted
descriptor is looked up by its 128-bit key, the flow's packet count, byte count and last-seen time
are updated, and a result with the flow's location and its new and heavy flags leaves in the
cycle that begins 9 edges after the transfer edge. Flows that time out, flows that are evicted and each interval's heaviest
flows leave as 256-bit export records. Configuration, counters and indirect table access sit
behind a 32-bit AHB-Lite slave on the fabric clock.

The block is one hardened level, ``flow_cache``, in the ASAP7 PDK at 1.0 GHz. Rev B
(``flow_cache_revb``) is the same logic on a shorter outline, built by a script from Rev A's
routed database. Ports, result and record formats, registers and the outcome of each reset are
given in Interface, and are not repeated here.

Flow table
----------

Each way has 512 entries split over two banks of 256 (bank ``index[8]``, address ``index[7:0]``).
A table entry is a key word and a state word at the same address of one key macro and one state
macro. The valid bit of every entry is a flop, so a lookup learns which candidates are empty
without reading a macro. The stash holds four entries and the transit register one, both in flops
with their keys, state words and valid bits.

.. list-table::
   :header-rows: 1

   * - Storage
     - Macro
     - Count
     - Contents
   * - keys
     - ``fakeram_256x128``
     - 8
     - way ``w``, bank ``b`` holds entries ``b*256`` to ``b*256+255`` of way ``w``
   * - state
     - ``fakeram_256x128``
     - 8
     - same arrangement as the keys
   * - export queue
     - ``fakeram7_64x256``
     - 1
     - 64 export records
   * - valid bits
     - flops
     - 2,048
     - one per table entry

Four hash units, one per way, compute the candidate indexes from the key with fixed XOR matrices
and the ``HASH_SEED`` registers, by the formula in Interface (Hashing and placement).

The 36-bit columns of the four matrices come from one multiplicative sequence, so the four
indexes of a key are independent and no two keys that differ in fewer than five bits share all four
candidates. An earlier formula took each way's columns from consecutive states of one 9-bit LFSR,
which made every way's index a fixed function of the way 0 index. The table then behaved as 512
sets of four entries and kicks could never free a slot (the reference model evicted 170 of 1,536
random keys), so the formula was replaced before any RTL used it.

Because the hash is linear, keys that differ only within a few bits (a counter in one field) fill
the table unevenly. The seeds move every index
alike and do not help. A chip that expects such keys must scramble them before the slice.

Pipeline
--------

Every table operation passes through one in-order pipeline of nine stages, P0 to P8. An operation
code travels with each operation and is decoded in each stage beside the logic that it drives,
so no central sequencer is used.

.. list-table::
   :header-rows: 1

   * - Operation
     - Source
     - Work
   * - LOOKUP
     - descriptor on ``in_``
     - find or insert the flow, update its state, offer it to the top-count list, give a result
   * - KICK
     - insert engine
     - place the transit entry, or swap it with a candidate
   * - RETRY
     - insert engine
     - move a stash entry to an empty candidate
   * - SCAN
     - aging scanner
     - examine one table entry or stash slot and remove it when it has timed out
   * - ACCESS
     - configuration registers
     - indirect read or write of one table entry

.. list-table::
   :header-rows: 1

   * - Stage
     - Decides
     - Registers at its end
   * - P0
     - which operation takes the slot: the descriptor accepted at this edge, or the internal
       operation that booked it
     - operation code, key, length, timestamp, target location of an internal operation
   * - P1
     - four 9-bit candidate indexes from the hash units
     - indexes, key
   * - P2
     - addresses the key macro of each way at its candidate (one bank per way)
     - indexes, key
   * - P3
     - 128-bit compare beside each way's macros against the macro word or the buffered key, stash
       and transit compares, and compares of the key with the keys of the two operations ahead
       and with the candidate keys that the operation ahead may move to the transit register
     - per-way match and valid bits, each candidate's key as older operations left it, stash and
       transit match bits, the cross-operation match bits
   * - P4
     - hit, empty candidate or victim, with the decisions of the two operations ahead (in P5 and
       P6) and a SCAN removal in P8 laid over the P3 bits
     - chosen location, hit and new flags, victim key
   * - P5
     - applies the decision to the valid bits, the key write buffer, the stash and the transit
       register, and reads the state macro at the chosen location unless a newer copy is in
       flight
     - forward select
   * - P6
     - none
     - state word from the macro
   * - P7
     - forward select, byte, interval byte and packet adds, last-seen update, key compare
       against every top-count entry
     - updated state word, top-count key matches
   * - P8
     - top-count offer and sorted update, heavy bit of the written word, state write, stash and
       transit state update, SCAN removal and export record
     - result

The result register is loaded at the edge that ends P8, which is the ninth edge after the
transfer edge, so ``res_valid`` is high in the cycle that begins exactly 9 edges after the
transfer. The compare and the decision were first one stage (P3). Static timing of the first
synthesis at SS put that stage 477 ps over the 1,000 ps period, because the decision also drove
the 2,048 valid-bit enables, the key write buffer and ``in_ready`` in the same cycle. Splitting it,
and applying the decision's effects from registers one stage later, left 245 ps of slack in P3
and 156 ps in P4 before placement, at the cost of one cycle of latency (9 of 11).

Slot booking
~~~~~~~~~~~~

``in_ready`` is a register. An internal operation books its P0 slot one cycle ahead and clears
``in_ready`` for that cycle, so the descriptor that would collide with it is never transferred.
An accepted descriptor therefore never waits, and no skid buffer is used. KICK and RETRY together
book at most one slot in ``INTERNAL_SHARE`` cycles while ``in_valid`` is high, and also take any
idle slot, each only when no operation of its kind is in P0 to P5 (Interface, Internal
operations). A SCAN takes idle slots, and books one only when ``SCAN_RATE`` is not zero and no SCAN
has run for ``SCAN_RATE`` cycles. An ACCESS books the next slot.

Hazards and forwarding
~~~~~~~~~~~~~~~~~~~~~~

The pipeline resolves every hazard inside its fixed depth, or by holding ``in_ready`` low before a
transfer. The rules are as follows.

1. Every P4 decision is made against the table as every older operation has decided to leave it,
   including the operations in P5 and P6, whose decisions are not yet applied when the younger
   operation compares in P3.
2. A location is a table way and index, a stash slot or the transit register. Each P4 decision
   compares its candidates, and the key being looked up, against the writes and the victim and
   stash-bound keys of every older operation in P5 to P8 and in the write buffers. This applies to
   keys, valid bits and state alike, and the newest match wins.
3. The P5 state read follows the same rule. When a newer copy of the state is in flight, the read
   of the macro is skipped and the copy is forwarded, so one flow at full rate never reads and
   writes one bank in the same cycle.
4. Key writes are posted in P5 to a shared buffer of ten entries, and state writes in P8 to a shared
   buffer of eighteen. A write to a location already buffered replaces that entry. Each cycle, one
   buffered key write of each bank half (index bit 8) drains to its macro, and each bank half takes
   up to two buffered state writes, to two different ways, if their macros are not read in the
   cycle. Each drain is chosen a cycle ahead. A key drain takes the lowest waiting entry of its
   half. The first state port of a half drains even entries and the second odd ones. For each port,
   every way offers its lowest waiting entry. The first port takes the first offered way in way
   order, preferring those whose macro the next state read leaves idle, and the second port takes
   the first of its other offered ways in the same order. That read is expected in the way that the
   registered P3 compare matched. A write posted in the choosing cycle is taken for its way only
   when no entry of that way waits. A state drain that meets a read of its macro is tried again in
   the next cycle, and the other port of the half then chooses among the other ways, unless the next
   state read is expected in that macro as well, in which case the port chooses again. A key drain
   moves on to another entry. ``in_ready`` is held low while the key buffer holds four entries or
   the state buffer eleven, counted from registers with the current cycle's write taken as certain.
   Operations already accepted still post their writes after the hold, up to seven keys and ten
   states. The key buffer takes its seven even when no entry can drain. The state reads of those
   operations end after the seventh cycle, so from then on each bank half with a waiting write
   drains at least one per cycle and the last three state writes are met by drains. The state buffer
   therefore needs its hold plus seven entries.
5. The P7 update is a one-cycle loop. Its forward select takes the newest state of the location,
   including the word that P7 itself produced in the previous cycle, so consecutive descriptors of
   one flow each update it exactly once.

Rules 1 and 2 cover the second packet of a new flow, which must hit the entry that the first
packet is still inserting, and a packet of a flow that an older insert has just chosen as its
victim, which must find the flow in the transit register.

Insert engine
-------------

A new flow takes the first empty candidate in way order from the rotating ``insert_way`` (Interface, Hashing and placement), which spreads flows over all eight state macros. When all four candidates are full
and the transit register is free, the flow takes the candidate in way ``victim_way`` and the
victim's key and state move to the transit register. ``victim_way`` is a 2-bit counter that is
cleared by the core reset and advances by one each time a new flow takes a victim's entry. A KICK
does not advance it. When all four candidates are full and the transit register is busy, the new
flow goes to the lowest free stash slot, and with the stash full it is not tracked.

At most one kick chain runs at a time. A KICK places the transit entry in the first empty
candidate of its key if there is one, which ends the chain. Otherwise it swaps the transit entry
with the candidate in way ``victim_way``, or in the next way when that is the way the transit
entry came from. After ``KICK_LIMIT`` swaps, one more KICK, not counted in ``KICKS``, moves the
transit entry to the lowest free stash slot, or, with the stash full, removes it and exports it as
an evicted record, without looking for an empty candidate. With ``KICK_LIMIT`` at zero the first
KICK does this. RETRY operations move stash entries to the first empty candidate of their key, in
the order of their retry marks (Interface, Hashing and placement).

A new flow costs at most ``KICK_LIMIT`` + 1 internal slots, whatever the state of the table. Results
report the flow's location after its own descriptor, so a flow that a later KICK moves is found
by its next lookup at the new location.

Aging
-----

SCAN operations walk the table from way 0 index 0 to way 3 index 511, then stash slots 0 to 3, and
start again. The current time is the stored time of the latest accepted descriptor, and the state
word keeps 16 bits of the timestamp shifted right by ``TIME_SHIFT``. A SCAN removes a valid entry
whose age is greater than ``TIMEOUT`` and exports it as timed out. An entry whose age equals
``TIMEOUT`` stays.

The removal is cancelled when a younger operation in P5 to P7 has hit the same location or chosen
it as a victim, or when the export queue is full. The entry is then examined again on the next
pass. Scanning the stash slots keeps an idle flow from holding a stash slot for good at full load.
Aging runs only while ``CONTROL.aging`` is set.

Top-count list
--------------

The list ranks flows by the bytes they send in the current interval. It holds
``TOP_COUNT_DEPTH`` entries of key, interval byte count and a closed bit in flops, sorted by count
with the largest first. Every LOOKUP of a tracked flow offers the flow at P8 with its updated
interval byte count. The decision and the sorted update are done in that one cycle, so each offer
sees the list that the previous offer left. The key compare against every entry is made in P7 and
registered, and in P8 each entry's match is taken from the row that it now holds: its own, the row
above when it moved down, or a compare with the key that the previous offer wrote. The 128-bit
compares are then off the loop, which keeps only the 32-bit count compares, the position select
and the row enables. The member, entry, closing and tie rules are given in Interface (Top-count
list).

Ranking by the lifetime byte count, as first planned, let flows that had been heavy in earlier
intervals fill the list with one small packet each, so that a flow that started in the current
interval with far more bytes could not enter. The state word therefore carries an interval byte
count and the parity of the interval of its last update, and the lifetime counts were narrowed to
make room (Interface, Flow state). Two registers hold the stored start time of the current and the
previous interval, indexed by parity, and P7 compares the flow's last-seen time against the start
of its own interval. Two are enough because a new interval starts only after the descriptor that
started the previous one has left P8.

The heavy flag of the result, and the heavy bit written back in the same P8, are the flow's
membership after its offer. A flow that drops off the list keeps its heavy bit set in the table
until its own next update writes it low, so no extra table write is needed. The P7 forward takes
the P8 word before its heavy bit is set, and an operation that does not offer takes the settled
bit of the forwarded word in its own P8, so the top-count does not lie on the P7 loop.

A SCAN removal and an eviction present the removed key to the list in their P8 cycle through the
same compare, and a matching open entry is closed. Without that, a flow that left the table and
returned with a small count would take over its old entry, which can't move down, so the list
would fall out of order and refuse larger flows.

The interval boundary is decided at P0, on the accepted descriptor, so that every operation carries
the parity of its interval from the start. The descriptor that starts an interval copies the list
to the report buffer and clears it when it reaches P8, before its own offer. The report buffer
drains into the export queue, one record for each entry in rank order, while the live list goes on
taking the new interval's offers. No interval ends while the report buffer holds records or while
an earlier boundary descriptor is in the pipeline, so each report is the list exactly as it stood.

``TOP_COUNT_DEPTH`` is a parameter of ``flow_cache`` (16 in the RTL). It is set from the first
synthesis to the value that comes nearest 48,000 placed cells, within the accepted range of 16 to
48 (see Size).

Export path
-----------

Export records come from SCAN (timed out), from kick chains with the stash full (evicted) and from
the report buffer (interval). They queue in the 64-entry macro and leave through a two-entry flop
buffer, so ``exp_data`` is driven from flops. The single-port macro alternates writes and reads,
but gives writes priority while records arrive in consecutive cycles, so that a record is refused
only when the queue is full, with 64 records waiting behind the output buffer. When the queue is
full, a SCAN leaves the entry in place, the report buffer waits, and an evicted record is dropped
and counted in ``EXPORT_DROPS``. Back-pressure on ``exp_ready`` never stops descriptors.

Configuration path
------------------

The fabric domain holds only the AHB-Lite slave and one request register. Every AHB access
becomes a request (address, write data, direction) that a four-phase handshake carries to the core
domain. The request level is synchronized into the core and the acknowledge level back into the
fabric, each by a two-flop synchronizer, and the address and data are held stable while the
request is high. The request's address and data registers have no reset.

The core acknowledges a request only if it saw no drop of the request while performing it. After
a reset, or after an ERROR response, the fabric raises a new request only once the acknowledge
reads low and the request has been low for four ``hclk`` cycles, and inserts wait states
meanwhile. These two rules keep a stale acknowledge from answering a later access.

Registers, counters and indirect table access live in the core domain. An indirect access uses an
ACCESS slot in the pipeline, so it is ordered among descriptors by that slot.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer
(``fc_reset_sync``), which ``test_mode`` bypasses. Core flops that have a reset use its output as a
synchronous reset. ``in_ready``, ``res_valid`` and ``exp_valid`` are ANDed with that output at the
ports, so they fall as soon as ``rst_n`` is asserted and no transfer is taken at the edge where the
reset reaches the logic.

A core reset alone empties the pipeline, clears the valid bits, the stash, the transit register,
``victim_way``, the top-count list, the report buffer and the export queue pointers, and returns
every register and counter to its reset value. The fabric side is not reset. An access that meets a core reset gets an ERROR
response, unless the core answered it before the reset reached the core or the core leaves reset
soon enough after its address phase (Interface, AHB-Lite access and Resets).

``hresetn`` is released by the chip synchronously to ``hclk``, as AHB-Lite expects, and is used
directly as the fabric domain's synchronous reset. A release synchronizer would hold the slave
for two cycles after the master may issue its first address phase. A fabric reset alone returns
the slave to idle and leaves traffic on the ``in_``, ``res_`` and ``exp_`` ports untouched. A
request already taken by the core is still performed.

Clocks and modes
----------------

The two clocks are asynchronous in every mode, and every path between them is a synchronized
crossing with a bounded delay.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``hclk``
     - Use
   * - ``func``
     - 0
     - 0
     - 1.0 ns
     - 2.5 ns
     - mission clocks and port budgets
   * - ``capture``
     - 1
     - 0
     - 10 ns
     - 10 ns
     - stuck-at capture, reset synchronizer bypassed, SRAMs isolated
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns
     - scan shift

Clock uncertainty is 30 ps for setup on ``clk``, 75 ps for setup on ``hclk`` and 10 ps for hold
on both. Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5%
OCV on cells and nets and 10% on the SRAMs, whose views are typical only.

Port budgets
------------

Port delays count from the mean clock arrival at the registers, so the clock insertion delay does
not reduce them. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Delay outside (``func``)
     - Time inside, before setup and OCV
   * - west
     - ``in_valid``, ``in_key``, ``in_length``, ``in_timestamp``
     - 450 ps input
     - 520 ps to the input registers
   * - west
     - ``in_ready``
     - 450 ps output
     - 520 ps from its register
   * - east
     - ``res_valid``, ``res_location``, ``res_new``, ``res_heavy``, ``exp_valid``, ``exp_data``
     - 500 ps output
     - 470 ps from the output registers
   * - east
     - ``exp_ready``
     - 500 ps input
     - 470 ps to the export buffer
   * - north
     - ``h*`` and ``hresetn`` on ``hclk``
     - 1.0 ns input and output
     - 1.425 ns
   * - south
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 40% of the period
     - 570 ps (``clk``), 1.425 ns (``hclk``)

The ``exp_ready`` budget is not given by the customer and is taken equal to the other east ports.
``rst_n`` is asynchronous, and its path to the synchronizer is bounded by a maximum delay instead.
Every port is a register or feeds registers directly, with no logic between, so these budgets leave
room for wire and buffers alone. In ``capture`` and ``shift`` every port is held to 40% of the
10 ns period.

Memories
--------

All 17 macros are single-port with one address and registered read data. The views give 218 ps
from clock to read data and 50 ps of setup and hold at every corner. These figures come from a
typical view only, so every margin that rests on them is an estimate. The kit ships no model for
``fakeram7_64x256``, and the project provides one (``models/fakeram7_64x256.sv``).

Each macro sits behind a wrapper that holds ``ce_in`` low and forces the read data to zero while
``test_mode`` is high, so the macros are isolated in both test modes and their outputs are known
during capture.

Physical plan
-------------

Size
~~~~

The plan's unit estimates gave 9,188 flops and 35,400 cells without the top-count, and about 710
cells for each top-count entry, so a depth of 16 to 20 was expected to come nearest the
requirements' estimate of 48,000 cells. The first synthesis (run r01, depth 32) counted 129,003
cells and the one at depth 16 (run r02) 105,954. Since even the smallest accepted depth is twice
the estimate, the depth is set to 16. The synthesis of run r08 (commit ff4eb92) counts these:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cells
   * - table pipeline (hash units, valid bits, stash, transit, write buffers, stage registers)
     - 10,873
     - 80,905
   * - top-count, 16 entries with the report buffer
     - 5,367
     - 21,113
   * - export path
     - 1,065
     - 3,804
   * - configuration path (AHB slave, handshake, registers, counters)
     - 900
     - 5,859
   * - top level (reset synchronizer, port gating)
     - 2
     - 12

Corrected planned size
^^^^^^^^^^^^^^^^^^^^^^

The requirements' estimate of about 48,000 cells is corrected to a planned size of 114,000
synthesized cells at a top-count depth of 16. The reason is the first synthesis by unit above:
at the smallest accepted depth, with no function cut, the units count 111,693 cells (run r08)
and 113,833 with the scan swap (run r10), and no depth inside the accepted range of 16 to 48
comes nearer the estimate. Sign-off's size bar is 1.5 times the corrected planned size,
171,000 cells. The specification's die-area goals are the frozen outlines below: 85,167
um\ :sup:`2` for Rev A and 77,450 um\ :sup:`2` for Rev B.

The 111,693 cells take 14,254 um\ :sup:`2` before the scan swap, against the 10,000 um\ :sup:`2`
planned, so the area is 43% over the plan while the count is more than twice the estimate. ASAP7
builds most functions from small cells and gives every flop an inverted output, which raises the
count more than the area. A top-count entry holds 162 flops in the list and 161 in the report
buffer, which the plan did not count. The pipeline's write buffers of 10 and 18 entries, with
their forwarding compares and staged drains, replace the plan's two of 4, and the split of the
compare and the decision added a stage of registers.

Outline
~~~~~~~

The macros take 16 x 16.72 x 84 + 33.25 x 46.8 = 22,472 + 1,556 = 24,028 um\ :sup:`2`. The plan
sized the core for 10,000 um\ :sup:`2` of standard cells at 50% utilization (standard cells and
taps plus macros over the core), which gave 308 x 220 um at 1.4:1. Until RTL freeze the
floorplan script sized the core from the synthesized cell area at scan size (15,201 um\ :sup:`2`
in run r02) times an allowance for buffers and repair (1.15), so run r02 had a core of 341.28 x
244.08 um and a die of 345.60 x 248.40 um. Since the freeze the core is the Rev A outline below,
given to the script as ``CORE_WIDTH`` and ``CORE_HEIGHT``, and the allowance only estimates the
utilization in the floorplan report.

The RTL is frozen at commit 4280c6a. From there on an RTL change needs a reason from a report, a
review or a failing test, and the change and its reason are listed below. In run r07, the first
placement of the frozen RTL, the standard cells, taps and macros take 41,282 um\ :sup:`2` after
placement repair. The outlines below follow from that area, with rows of 0.27 um and sites of
0.054 um, and the 2.16 um margin between core and die that the floorplan script keeps.

.. list-table::
   :header-rows: 1

   * - Revision
     - Core (um)
     - Die (um)
     - Die area (um\ :sup:`2`)
     - Utilization
   * - Rev A
     - 340.038 x 243.000 (900 rows)
     - 344.358 x 247.320
     - 85,167
     - 49.96%
   * - Rev B
     - 340.038 x 220.590 (817 rows)
     - 344.358 x 224.910
     - 77,450
     - 55.04%

The Rev B strip is 22.410 um (83 rows, 9.2% of the core height) and is taken off the north edge,
so the 85% line of Rev A (206.55 um above the core's south edge) stays 14.0 um below the new
north edge. Run r07 itself was floorplanned before the freeze, on a core of 346.03 x 248.40 um
(48.0%).

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - cb3d17e
     - P3 compares both banks' key words and the bank select picks one result bit
     - run r07 placement: ``equal4`` at -158.9 ps behind the 128-bit bank multiplexer
   * - ff4eb92
     - write buffer drain data read from the staged entry at the drain, not copied into staging
       registers
     - run r07 placement: state buffer staged data at -120.7 ps behind the 17-entry multiplexer
   * - 184b947
     - export record room registered from the queue's next state, and a copy of the P3 key for each
       way's compare
     - run r08 placement: export read pointer at -87.5 ps through the room, the P8 record decision
       and back, and ``equal4`` at -95.1 ps from a key register loading about 30 compares
   * - b48584d
     - two more copies of the P3 key, one for the write buffer's ten compares and one for the
       stash, transit, load and older-operation compares
     - run r20 finish report (routed, extracted): ``equal4`` at -106.3 ps at SS from ``p3_key``,
       each of whose bits still loaded 23 compares across the die and the P4 key register
   * - b5b8e14
     - two state drains in each bank half, 18 state buffer entries with the hold at eleven
     - one descriptor per cycle with every hit in one bank half (``test=bank_pair``)
   * - 6fdbd1f
     - four copies of each state drain's entry select, each driving a quarter of the data word
     - run r36 tree stage: state macro write data at -33.6 ps, one select bit loading 128 data
       bits through four buffer levels

Floorplan
~~~~~~~~~

The floorplan follows the data from west to east. The widths below are planned values for the
308 um core. The floorplan script places the macros by query and derives the positions from the
core size.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
     - Width
   * - west
     - input registers, hash units (P0, P1)
     - 26 um
   * - keys
     - eight key macros in two rows of four, P3 compares in their channels
     - 107 um
   * - center
     - valid bits, stash, transit register, forwarding and decision control (P4, P5), write
       buffers, clock entry
     - 34 um
   * - state
     - eight state macros in two rows of four
     - 95 um
   * - east
     - P6 and P7 registers, update loop, top-count list, export queue macro, output registers
     - 46 um

The key and state macros form two rows. The lower row is flush with the south core edge, and the
upper row starts 26.16 um above it, so the macros end 194.16 um above the south edge (80% of the
core height). The gap between the rows carries every route between the key, center and state
columns that does not pass over a macro. The band above the rows holds the CSRs and counters below
the 85% line and the AHB slave above it.

Macro orientation and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every pin of ``fakeram_256x128`` lies on its west edge on M4. Each way's two key macros are
placed as a facing pair, bank 0 mirrored about the y axis and bank 1 unmirrored, so the two pin
edges face one channel. The way's comparator sits in that channel, where both read buses meet it,
and only the hit bits and one selected victim key leave the channel. Each row holds two such
pairs, and the state macros are paired the same way.

A macro input carries 50 ps of hold, met by one delay cell (``HB1xp67``, freed from the dont-use
list) or two small buffers, and each channel leaves room for about five hold buffers per macro
input. A pair has 2 x 138 inputs, so this is about 1,400 buffer sites, or 80 um\ :sup:`2` of
``HB1xp67`` cells. Key channels are planned at 20 um, because they also hold two 128-bit read buses
and the comparator, and state channels at 14 um. The floorplan script makes them 20.304 um and
16.416 um (47 and 38 pitches of 0.432 um). Gaps between macros that are narrower than 14 um
are blocked for standard cells. The export queue macro sits in the east column with its pin edge
toward the output registers.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - west
     - ``in_valid``, ``in_ready``, ``in_key``, ``in_length``, ``in_timestamp``
     - 178
   * - east
     - ``res_valid``, ``res_location``, ``res_new``, ``res_heavy``, ``exp_valid``, ``exp_ready``,
       ``exp_data``
     - 274
   * - north
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``,
       ``hwdata``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata``
     - 93
   * - south
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 38

Every west, east and south pin lies below 85% of the core height (187 um for a 220 um core).
``clk`` enters at the center of the south edge. Signals are routed on M2 to M7.

Rev B
~~~~~

Rev B removes a full-width strip from the north edge. The strip is sized at RTL freeze so that the
same cells reach 55% utilization. For the planned figures this is a core of 34,028 / 0.55 =
61,869 um\ :sup:`2`, which at 308 um wide is 200.9 um high, so the strip is about 19 um (9% of the
height). From the first floorplan, every macro and every west, east and south pin stays below
the 85% line, and the strip holds at most 5% of the standard cells (the AHB slave). North pins
keep their order and x positions on the new edge.

Rev B may change buffers and sizes only, may move macros, and may move at most a fifth of the
standard cells. Every target, the insertion delay cap included, holds for both revisions.

Rev B is built from Rev A's routed database before fill (``5_3_eco.odb``) in three stages. The
first (``flow/revb.tcl``) lowers the die and core tops by the strip, removes the rows and taps
above the new core top, and rebuilds the grid with the commands of the grid stage, which must give
the same shapes below the strip as before. It moves every north pin down by the strip with its
layer, size and x, and stops if a west, east or south pin, a macro or a placement blockage reaches
into the strip. The cells that stood in the strip are put just below the new top and legalized
with every other cell held in place, and only when no free site is found are their neighbors
released. The nearest free sites leave the band between the upper macro row and the new top
about 90% full over most of its width, so every cell in that band is then placed again by
global placement at a target density of 0.65 (``REVB_BAND_DENSITY``), with every other cell held
in place. On run r37's database this moves 27,137 of 142,438 standard cells (19.05%), within the
fifth allowed, and the global route has no overflow, against 8,931 overflowed edges without it.
The wires of every net on a moved cell or pin, and of every net with wires or guides
above the new top, are removed. The second and third stages (``flow/revb_groute.tcl``,
``flow/revb_route.tcl``) take every signal wire off and route the design afresh, globally and
then in detail, with Rev A's layer adjustments and the
V1 keep-outs at the clock gates' clock pins, since a detailed route started on a routed database
of this design redid the track assignment of every guide at the cost of a full route. The fourth
is Rev A's ECO stage (``flow/eco.tcl``) run in the Rev B folder: Vt, hold and slew swaps that keep
every wire, on parasitics extracted in a session of its own, a repair round where a limit is
still missed, and the check for routed V1 cuts near a cell's own V1. Rev A's finish stage then fills Rev B and writes its GDS and views into
``build/flow_cache_revb/``.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's supply pins.
Strap pitch is tighter over the macros and the top-count list and wider over the key channels,
where routing is densest. The rails end at each macro's halo and are fed only from the straps on
their own side, so each rail end with no M5 strap within 4.5 um (``RAIL_STUB_MAX``) gets a strap
pair on the 2.7 um grid, at least 1 um from the halo; on the frozen floorplan these are five pairs,
in the channels between the macro columns. Static IR drop must stay within 3% of the supply on each rail, measured
from the M7 pins. The analysis assumes 3 mW for each ``fakeram_256x128`` and 2 mW for the export
macro (50 mW in all), so the drop figures are estimates.

Clock tree
~~~~~~~~~~

The core clock is built as one tree from the south pin to every register and every macro clock
pin, with no separate macro tree. Insertion delay must be at most 350 ps and skew at most 80 ps at
every corner, so that the chip can balance each slice against its neighbors. Tree delays at SS
are 1.6 to 1.75 times those at FF, so any useful skew is counted at SS. Macro hold is met by delay
cells on the macro inputs, not by clocking the input registers late, because 40 ps of late clock
at FF becomes 64 to 74 ps at SS and uses almost all of the skew limit. The ``hclk`` tree drives
only the fabric domain and has no insertion limit of its own.

The flow offers two trees of ``clk`` (``CLOCK_TREE``). The default, ``builder``, is the tree
builder's. Before it runs, each clock gate is resized to ``ICGx8DC`` and copied, with its enable
and test enable, to groups of at most 30 of its flops within 40 um, and each copy drives its group
directly, so gated flops lie as deep as free ones. The builder then builds only ``clk`` and
``hclk``, with clusters of 30 sinks within 60 um on ``BUFx12f`` leaves and buffers 80 um apart,
and a ``BUFx24`` at the clock pin drives its roots. The SRAM clock pins are taken off the net
before it runs, and each is then driven by a ``BUFx12f`` of its own beside the pin, fed from the
net above the nearest register leaf, so the SRAMs get no macro tree of their own. The other tree,
``script``, is built by the flow's own script from leaves of at most 30 sinks within 40 um, with
each clock gate copied to groups of at most 8 of its leaves and two levels of ``BUFx16f`` under a
``BUFx24`` root. In both, early branches are then padded with ``BUFx2`` up to the latest sink.
After the tree stage on the same placement, the builder's tree reads 377.7 ps of insertion delay
at SS (run r18e), the scripted tree 412.2 ps (run r16), and the builder's tree without the gate
copies 495.0 ps (run r15), which is the tree of the routed run r15.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flops start in LVT and logic in LVT and RVT. SLVT is barred except in setup repair, where the
resizer's Vt swap (the move after buffer removal) may take it for logic and flops on paths short of
time, in the clock tree builder's buffers and the split clock gates, and in the ECO stage, where
each LVT or RVT cell on a path under a 5 ps margin takes its SLVT flavour unless the hold slack at
its output is under 10 ps. The flavours differ only in their implant layers, so the ECO swap keeps
every routed wire. SLVT cells must be at most 25% of all cells (``make layout-checks``).

ECO stage
~~~~~~~~~

The ECO stage works on the routed database, with parasitics extracted in a session of its own,
and first repairs setup, hold and slew by the Vt swaps above and a clock trim, which keep every
wire. Where a limit is still missed or the route left a violation, a repair round follows
(``ECO_ROUNDS``, one by default). Each net whose loads are over the slew limit on the extracted
parasitics gets a ``BUFx4f`` halfway from its driver to those loads, ``repair_design`` and, where
missed, setup and hold repair add buffers and sizes, only new and resized cells are legalized, and
the nets of changed cells and of their neighbors are routed again. A clock leaf buffer that drives
a sink over the trim window and whose loads lie more than 20 um apart also starts a round, which
splits it in two by the places of its loads, with a copy on the same input at the centre of the
farther group. The round's detailed route runs in a session of its own at 8 threads, and reads timing
data only to route again after a pin without access (DRT-1231), because beside the timing data it
needs more than the 47 GB of the build machine; the stage then extracts and judges the new route.

Sizes and margins
-----------------

Latency
~~~~~~~

The pipeline has nine stages and the result register is loaded at the ninth edge after the
transfer, so the latency is 9 cycles against the limit of 11. One of the plan's 3 cycles of margin
went to the split of the compare and the decision, and the other 2 are kept for timing repair. Because an accepted descriptor never waits, the
latency does not vary.

Throughput
~~~~~~~~~~

With no new flows and no internal work a cycle carries a descriptor unless the hits read one state
macro in most cycles of a stretch. One flow at full rate does not stall, because its state is
forwarded instead of read (hazard rule 3). Each hit reads and writes a state macro. The two state
drains of each bank half write macros that are not read in that cycle, and the state hold of eleven
entries is set for hits that all fall in one bank half. Each state macro takes one access per
cycle, so hits that read one macro in most cycles of a stretch leave its writes waiting, and
``in_ready`` falls while the state buffer holds eleven. Random hits over flows whose candidates all
lie in one bank half stall rarely, and 48 flows in one state macro run at about one descriptor per
two cycles when hit in turn (0.53) and at 0.61 when hit at random. In 20,000 cycles of random hits
from a core reset on seeds 1 to 300, 600 flows with every candidate in bank 0 stalled in 6 runs,
for 1 to 11 cycles, and 1,200 random flows in 1 run, for 3 cycles. The single-port state macros of
the requirements bound any design here. Each of these is a listed shortfall against one descriptor
per cycle.

With new flows, KICK and RETRY take at most one slot in ``INTERNAL_SHARE`` (12) while
descriptors wait, so descriptors get at least 11 of every 12 slots (0.917) in any state of the
table. A new flow costs at most ``KICK_LIMIT`` + 1 (5) slots, so 2% new flows need at most 10
internal slots per 100 descriptors, and throughput is at least 100 / 110 = 0.909. ``SCAN_RATE`` is zero in
this measurement, so SCAN takes only idle slots.

A stash entry that can't be placed takes at most one RETRY slot after each removal of a table
entry, because nothing else can empty a candidate (Interface, Hashing and placement). Without
removals a flow parked in the stash whose candidates stay full therefore takes at most one slot,
and a link of hits to tracked flows keeps one descriptor per cycle. Without that rule a
RETRY would take one slot in twelve for good, and throughput would stay at 0.917.

Critical paths
~~~~~~~~~~~~~~

The budgets below are at SS after 5% OCV, against 970 ps (the period less setup uncertainty).
Paths that start at a macro use its typical-only clock-to-output time and are estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Total
   * - key macro output, bank select, 128-bit compare, hit register
     - 240 + 60 + 160 + 40 ps
     - 500 ps
   * - P7 loop, forward select and the 34-bit and 32-bit adds back to its register
     - 70 + 300 + 40 ps
     - 410 ps
   * - state macro output across the state block into P6
     - 240 + 120 ps
     - 360 ps
   * - P8 top-count loop, registered key matches and 32-bit count compares across all
       entries, position select, shift enables to every entry
     - 160 + 60 + 120 + 50 ps
     - 390 ps

The top-count loop grows with the depth, since its compares and enables span every entry. It is
the path to watch when the depth is set.

Scan and clock gating
---------------------

Full scan uses 16 chains. Chain 0 holds the fabric domain's flops and is clocked by ``hclk``.
Chains 1 to 15 hold the core's flops, balanced, so no chain changes clock. Shift and capture run
at 100 MHz. Flops are mapped to cells that have a scan twin and are swapped to ``SDFH`` cells by
the project's own script after synthesis. Those scan cells have no asynchronous reset, so the RTL
uses synchronous resets everywhere except in the reset synchronizers, whose flops are left out of
the chains and listed.

The chains are stitched by location after global placement (``flow/scan_stitch.tcl``). Chains 1
to 15 take equal shares of the core flops in stripes from west to east, in the order of their
``scan_in`` pins on the south edge, and each snakes through its stripe in 3 um columns so that it
starts and ends near the south edge. The first stage of every synchronizer is stitched directly
ahead of its second stage, so no chain ends on a first stage. ``scan_out`` is tied low in the RTL
and joined to the last flop of its chain by the stitch. The stitch fails the stage when a flop is
left out, a chain mixes clocks, chains 1 to 15 differ in length by more than one, or a chain ends
on a synchronizer's first stage. On the global placement of run r03 the chains hold 104 fabric
flops and 1,294 or 1,295 core flops each, with 55,278 um of chain wire in all.

Once the clock tree is built and balanced, the chains are re-ordered by clock leaf
(``flow/scan_reorder.tcl``), so that each scan input is fed, where it can be, by a flop on the
same leaf. Chain 0 keeps the fabric flops. The core flops are grouped by leaf, the leaves are cut
into the 15 stripes in the stitch's order with every chain keeping its length, and within a leaf
the flops behind the most balance pads come first. Only SI pins, the scan-out buffers' inputs
and the hold buffers left without a load change. The re-order checks the stitch's rules again and
that each scan port keeps its buffer, fails the stage when one is broken, and writes the chain
list again. On run r23's tree it raised the scan inputs fed from the same leaf from 7,702 to
18,000 of 18,974, for 79,483 um of chain wire against 55,653 um.

Clock gates (``fc_clock_gate``) sit on the top-count rows, the valid-bit groups, the stash and
transit register, the CSRs and the wide pipeline registers. Their test enable is ``scan_en``.
Clock gates and synchronizers are wrapper modules.

Verification
------------

The workload run of the testbench measures the goals below over a steady window. Latency and
throughput are goals. The latency also holds as an assertion on every result of every run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Condition
   * - ``desc_per_cycle_hits``
     - 1.0
     - no new flows
   * - ``desc_per_cycle_new2``
     - at least 0.9
     - 2% new flows, table occupancy at least 75%, ``SCAN_RATE`` zero
   * - ``result_latency_cycles``
     - at most 11 (9 by design)
     - every result

The testbench checks every result and export record against its own scoreboard, written from
this specification and Interface. Its runs and the findings that they cover are listed in Design
review.

The reference model (``model/reference.py``) is a transaction-level model of the table, insert
engine, aging, top-count list, export records and counters. Its timing is abstract, so a kick chain
and any retries finish before the next descriptor, and the export queue never fills. A trace holds
one descriptor per line (key in hex, length, timestamp), and may set a register (``set NAME
VALUE``, ``TOP_COUNT_DEPTH`` before the first descriptor) or give idle slots to the aging scanner
(``idle N``). ``make reference`` compares the model's output for each trace in ``tests/cases``
with the expected output, and fails on any difference. The expected files are generated by the
model, as their first line says, and were checked by hand against the specification when they were
written. The model leaves out the two timing conditions of an interval boundary (an empty report
buffer and no earlier boundary in the pipeline), and no trace reaches the saturation of the
interval byte count.

Scripts of the project check the scan shift through every chain, four-state reset behaviour,
utilization, the SLVT share, insertion delay and skew, pin placement, and Rev B's moved cells and
pins. Each has a make target that runs it on a broken input and passes only when it fails there.
The design has one hardened level, so flat timing across a hierarchy does not apply to it.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``scan-shift``
     - Verilator simulation of the stitched or final netlist with cells built from the PDK's
       Liberty files, shifting alternating and random bits through all 16 chains with
       ``test_mode`` and ``scan_en`` high; every ``scan_out`` must show its chain's sequence,
       inverted once per stage
   * - ``four-state``
     - Icarus simulation of both resets, 300 idle cycles, 12 descriptors and an AHB read; no
       control output may be X or Z after release. Icarus 13 can't read three constructs of the
       RTL, so the RTL is first elaborated by Yosys (``read_slang``, ``proc``) and written out as
       Verilog, which turns each ``if`` and ``case`` into a multiplexer that propagates X more
       strictly than the RTL's semantics
   * - ``clock-report``
     - clock arrival at every ``clk`` sink, the 17 SRAM clock pins included, at SS and FF, after
       the tree and after routing: insertion delay at most 350 ps and skew at most 80 ps
   * - ``layout-checks``
     - utilization of standard cells, taps and macros over the core within 50 +/- 3%, SLVT at
       most 25% of the cells, every pin on its edge
   * - ``revb-compare``
     - Rev B's final database against Rev A's routed one: die and core lower by the strip, west,
       east and south pins at the same coordinates, north pins moved down by the strip in the same
       order, at most a fifth of the standard cells moved, resized cells keeping their function,
       only buffers added or removed, moved macros listed

Model checking
--------------

The table-update pipeline and the configuration handshake are model-checked in Murphi. The models,
their sizes, what they leave out and the decisions that followed are described in Model checking.
