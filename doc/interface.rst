Interface
=========

The flow cache slice has one core clock domain (``clk``), which holds the table pipeline, the
top-count list, the export path and every configuration register, and one fabric clock domain
(``hclk``), which holds only the AHB-Lite slave and its request register. The two clocks are
asynchronous. All times below are in ``clk`` cycles unless a port of the fabric domain is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz.
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserted asynchronously, released through a two-stage synchronizer.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, synchronous to ``hclk``. It is used directly, with no synchronizer.
   * - ``test_mode``
     - in
     - 1
     - static
     - High in the ``capture`` and ``shift`` modes. Bypasses the reset synchronizer and isolates the SRAMs.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs. Chain 0 is clocked by ``hclk``, chains 1 to 15 by ``clk``.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. Driven low until the chains are stitched.
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - A descriptor is offered.
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - The slice takes the descriptor at this edge. Driven from a register, gated low by the core reset.
   * - ``in_key``
     - in
     - 128
     - ``clk``
     - Flow key.
   * - ``in_length``
     - in
     - 16
     - ``clk``
     - Packet length in bytes.
   * - ``in_timestamp``
     - in
     - 32
     - ``clk``
     - Packet arrival time, in units chosen by the chip (nanoseconds in every test).
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - A result is presented. There is no ready.
   * - ``res_location``
     - out
     - 13
     - ``clk``
     - Where the flow is held after this descriptor (see below).
   * - ``res_new``
     - out
     - 1
     - ``clk``
     - The key was not found, so the descriptor started a new flow.
   * - ``res_heavy``
     - out
     - 1
     - ``clk``
     - The flow is a top-count member after this descriptor.
   * - ``exp_valid``
     - out
     - 1
     - ``clk``
     - An export record is offered.
   * - ``exp_ready``
     - in
     - 1
     - ``clk``
     - The export engine takes the record at this edge.
   * - ``exp_data``
     - out
     - 256
     - ``clk``
     - Export record, driven from flops.
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs. ``hburst`` and ``hprot`` are not used, since every beat is decoded alone.
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs.

Descriptors and results
-----------------------

A descriptor is transferred at a rising edge of ``clk`` at which ``in_valid`` and ``in_ready`` are
both high, and ``in_valid`` may fall again without a transfer. Its result is presented with ``res_valid`` high for exactly one cycle, in the cycle that
begins exactly 9 edges after the transfer edge. The latency never varies, because an accepted
descriptor never waits. Results leave in transfer order.

``in_ready`` is low in a cycle when any of the following holds:

- the core is in reset (``in_ready`` falls as soon as ``rst_n`` is asserted);
- an internal operation has booked the next pipeline slot (see Internal operations);
- the key write buffer holds four or more entries, or the state write buffer eleven or more.

``res_location`` encodes where the flow is held once the descriptor has been applied:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [12:11]
     - area
     - 0 table, 1 stash, 2 transit register, 3 not tracked
   * - [10:9]
     - way or slot
     - table way 0 to 3, or stash slot 0 to 3, else 0
   * - [8:0]
     - index
     - table index 0 to 511, else 0

``res_new`` is high when the key was found in no table entry, stash slot or transit register. A new
flow is placed, in this order of preference, in the first empty candidate entry (see Hashing and placement),
in the entry of a victim (when all four candidates are full and the transit register is free), in
the lowest free stash slot (when the transit register is busy), or nowhere (stash full), in which
case the area is 3 and the flow is not tracked. ``res_heavy`` is the flow's top-count membership
after its offer, and is always low for a flow that is not tracked.

Flow state
----------

Each tracked flow holds its key and a 128-bit state word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Update
   * - [27:0]
     - packet count
     - 1 when the flow is created, plus 1 for every later descriptor, wrapping at 2**28
   * - [61:28]
     - byte count
     - ``in_length`` when created, plus ``in_length`` for every later descriptor, wrapping at
       2**34
   * - [77:62]
     - first seen
     - stored time of the creating descriptor
   * - [93:78]
     - last seen
     - stored time of the latest descriptor
   * - [94]
     - heavy
     - top-count membership after the latest descriptor's offer
   * - [95]
     - interval parity
     - bit 0 of the number of the interval of the latest descriptor
   * - [127:96]
     - interval byte count
     - bytes of the flow's descriptors in the current interval, saturating at 2**32 - 1

The stored time of a descriptor is ``(in_timestamp >> TIME_SHIFT) mod 2**16``. The current time is
the stored time of the most recently accepted descriptor, and 0 from a core reset until the first
descriptor. Every descriptor of a tracked flow
updates its state exactly once, including descriptors of the same flow in consecutive cycles.

The interval byte count restarts at the flow's first descriptor in each interval (Top-count list).
A descriptor of interval ``n`` restarts it when the stored parity differs from bit 0 of ``n``, or
when ``(last seen - S) mod 2**16`` is ``2**15`` or more, where ``S`` is the stored time of the
first descriptor of interval ``n``. The new count is then ``in_length``, otherwise the stored count
plus ``in_length``. The count is exact while ``INTERVAL`` is at least ``2**TIME_SHIFT`` and no flow
stays idle for ``2**15`` stored-time units without being aged out, which holds with aging on and
``TIMEOUT`` below ``2**15``, and while no interval lasts ``2**15`` stored-time units or more. An
interval that long (with ``INTERVAL`` at ``2**(15 + TIME_SHIFT)`` or more, with ``CONTROL.report``
or ``INTERVAL`` at zero, or while a busy report buffer holds the boundary back) restarts the counts
of some flows early, and the list then ranks by those counts. ``TIME_SHIFT`` must not change while
flows are tracked, because stored times and interval starts would then mix two scales. An indirect
write that removes a flow does not close its entry, so the list can fall out of order after one.

The 128-bit word holds five counts and times as well as the heavy bit, so the packet and byte
counts are narrower than a 32-bit and a 48-bit count. At 400 Gb/s of 64-byte packets both wrap
after about 0.34 s of a single flow, and the interval byte count saturates after 86 ms of a single
flow at the full rate.

Hashing and placement
---------------------

Way ``w`` of the table has 512 entries, and each key has one candidate entry in each way, at

``index_w = (XOR over every j with in_key[j] = 1 of C_w[j]) XOR HASH_SEED_w[8:0]``

where ``C_w[j]`` is bits ``28+9w+8`` to ``28+9w`` of the 64-bit product
``(j + 1) * 0x9E3779B97F4A7C15 mod 2**64``. The 128 columns of 36 bits have rank 36, so the four
indexes of a key are independent, and no three or four columns add to zero, so keys that differ in
fewer than five bits never share all four candidates. Because the hash is linear, keys that differ
only within a small group of bits (for example a counter in one field) fill the table unevenly, and
the seeds, which move every index alike, do not change that.

Entry ``index`` of way ``w`` lies in bank ``index[8]`` of that way, at
macro address ``index[7:0]``.

An empty candidate is taken in way order starting at way ``insert_way``, a 2-bit counter that is
cleared by a core reset and advances by one after every placement into an empty entry (by a new
flow, a KICK or a RETRY). The rotation spreads flows over all eight state macros, so that the state
read and the posted state write of a descriptor rarely wait for the same macro.

When all four candidates of a new flow are full and the transit register is free, the victim is the
candidate in way ``victim_way``, a 2-bit counter that is cleared by a core reset and advances by one
each time a new flow takes a victim's entry.
The victim's key and state move to the transit register, and the new flow takes its entry. The
transit entry is then placed by KICK operations. A KICK places the transit entry in an empty
candidate of its key, if there is one, which ends the chain. Otherwise it swaps the transit entry
with the candidate in way ``victim_way``, or in the next way if that is the way the transit entry
came from. After ``KICK_LIMIT`` swaps, one more KICK moves the transit entry to the lowest free
stash slot, or, with the stash full, removes it and exports it as an evicted flow, without looking
for an empty candidate. With ``KICK_LIMIT`` at zero the first KICK does this. ``KICKS`` counts the
KICKs that place or swap, and not the last one.

RETRY operations move stash entries to an empty candidate of their key, when there is one. Each
stash slot has a retry mark. Every SCAN that removes a table entry and every indirect write with
``ACCESS_VALID`` low sets the marks of all four slots, full or empty, whatever the entry held,
because only a removal can empty a candidate. A RETRY takes the lowest marked slot that holds an
entry and clears that slot's mark, and only this and a core reset clear a mark. An entry placed in
a slot that is already marked is therefore tried once with no later removal, so an entry that a
chain end parks while one of its candidates is empty goes on to the table at once, after
``STASH_INSERTS`` has counted it. An entry that can't be placed takes at most one slot after each
removal.

A lookup finds its key in at most one place. Every operation sees the effect of every older
operation, including the one accepted in the previous cycle, whichever area either touches.

Internal operations
-------------------

Operations other than LOOKUP take a pipeline slot in a cycle with no transfer. Such a slot goes
to an ACCESS, else a KICK, else a RETRY, else a SCAN, so a SCAN takes every slot that no other
operation takes, and a pass takes 2,052 of them. A slot can also be booked by driving ``in_ready``
low for one cycle while ``in_valid`` is high. An ACCESS books the next slot. A waiting KICK or
RETRY books the first slot that ``INTERNAL_SHARE`` allows, at most one in every ``INTERNAL_SHARE``
cycles. A KICK or RETRY can take a slot only when no operation of its kind is in P0 to P5, so the
KICKs of a chain and successive RETRYs are at least seven cycles apart, and eight under load. A SCAN books slots as ``SCAN_RATE`` sets.

SCAN operations walk table entries way 0 index 0 to way 3 index 511, then stash slots 0 to 3, and
start again. A SCAN of a valid entry whose age, ``(current time - last seen) mod 2**16``, is greater
than ``TIMEOUT`` removes the entry and exports it as timed out, unless a younger operation has
already hit that entry or chosen it as a victim, or the export queue is full. In those cases the
entry stays, and is examined again on the next pass. The age is taken in P7 against the current
time then, which includes descriptors accepted up to five slots after the SCAN's own slot. Aging runs only while ``CONTROL.aging`` is set.

Top-count list
--------------

The list holds up to ``TOP_COUNT_DEPTH`` entries of key and interval byte count, ordered by count
with the largest first, and each entry is open or closed. A member is a flow with an open entry of
its key. Every descriptor of a tracked flow offers its flow, with its interval byte count after
its update, in descriptor order, and each offer sees the list that the previous offer left:

- A member takes the new count and moves up past every entry above it whose count is lower.
- A non-member enters when the list is not full, or when its count is greater than that of the
  last entry, which then leaves the list. It is placed at the end and moves up past every entry
  whose count is lower.
- Otherwise the list is unchanged.

A SCAN that removes a flow and a KICK that evicts a flow close the flow's open entry, also when
the evicted record is dropped because the export queue is full.
The closed entry keeps its place and count, is reported like any other entry and can be pushed off
the end, but never matches an offer again. A flow that returns is a new flow and competes as a
non-member, so the list can hold its key twice, once closed. An indirect write does not change the
list. An entry never moves down, and ties keep their order, so an entry that reaches the count of
the one above it stays below it.

Intervals are counted from the first descriptor accepted after a core reset, which starts interval 0.
An accepted descriptor ends the interval, and starts the next, when its ``in_timestamp`` is at least
``INTERVAL`` after the start of the interval, modulo 2**32, while ``CONTROL.report`` is set, the
report buffer is empty and no earlier descriptor that ended an interval is still in the pipeline.
Its timestamp becomes the start of the next interval. When that descriptor makes its offer, the
list as it stood is first copied to the report buffer and cleared, and the offer is then applied
to the empty list. The copy is made even if the flow is not tracked. The report buffer is exported,
one record for each entry in rank order, as the export queue has room. It moves at most one record
per cycle into the queue, and none in a cycle in which the pipeline queues a record. An interval with an empty
list exports nothing. ``INTERVAL`` set to zero ends no interval.

Export records
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:0]
     - key
   * - [159:128]
     - packet count, zero-extended (zero in an interval record)
   * - [207:160]
     - byte count, zero-extended (the interval byte count in an interval record)
   * - [223:208]
     - first seen (zero in an interval record)
   * - [239:224]
     - last seen (zero in an interval record)
   * - [241:240]
     - kind: 0 timed out, 1 evicted, 2 interval report
   * - [247:242]
     - rank in the list, 0 for the largest (interval records, else zero)
   * - [255:248]
     - number of the interval that ended, modulo 256, 0 for the first after a core reset
       (interval records, else zero)

Timed-out and evicted records carry the flow's state as it stood when the flow was removed.
Records queue in a 64-entry SRAM and a two-entry output buffer and leave in the order in which they
were queued. A record is transferred at an edge at which ``exp_valid`` and ``exp_ready`` are both
high. The queue is full when 64 records wait behind the output buffer, so it then holds 64 to 66
records. An evicted record that finds the queue full is dropped and counted in ``EXPORT_DROPS``.
Back-pressure on ``exp_ready`` never stalls descriptors.

Registers
---------

Registers are 32 bits wide, in the core domain, and reached through the AHB-Lite slave at word
addresses. Bits not listed read as zero and are ignored on write. Every register returns to its
reset value on a core reset. A register write takes effect in some cycle while its AHB transfer is
outstanding, so its order against descriptors transferred meanwhile is free.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x46430100
     - Block identifier and revision.
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x3
     - [0] aging enable, [1] interval report enable.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0
     - [0] transit register busy, [6:4] stash slots in use, [22:16] records that the export queue has taken and not yet
       transferred, 0 to 66.
   * - 0x00C
     - ``CAPABILITY``
     - RO
     - depth
     - [5:0] ``TOP_COUNT_DEPTH``, the number of top-count entries.
   * - 0x010 to 0x01C
     - ``HASH_SEED0`` to ``HASH_SEED3``
     - RW
     - 0x0
     - [8:0] seed of way 0 to 3. Must not change while flows are tracked, because every index
       moves.
   * - 0x020
     - ``TIMEOUT``
     - RW
     - 0x0100
     - [15:0] age limit in stored time units.
   * - 0x024
     - ``TIME_SHIFT``
     - RW
     - 0xA
     - [4:0] right shift from ``in_timestamp`` to stored time, 0 to 16.
   * - 0x028
     - ``INTERVAL``
     - RW
     - 0x00100000
     - Top-count interval in ``in_timestamp`` units. Zero ends no interval.
   * - 0x02C
     - ``KICK_LIMIT``
     - RW
     - 0x4
     - [3:0] KICK operations that swap before the next KICK parks the transit entry.
   * - 0x030
     - ``INTERNAL_SHARE``
     - RW
     - 0xC
     - [4:0] KICK and RETRY book at most one slot in this many cycles. Values below 2 act as 2.
   * - 0x034
     - ``SCAN_RATE``
     - RW
     - 0x0
     - [15:0] A SCAN books a slot once this many cycles have passed without one, so under load
       SCANs run ``SCAN_RATE`` + 2 cycles apart, later when a KICK, RETRY or ACCESS takes the
       booked slot. Zero uses idle slots only.
   * - 0x040
     - ``DESCRIPTORS``
     - RO
     - 0x0
     - Descriptors accepted.
   * - 0x044
     - ``NEW_FLOWS``
     - RO
     - 0x0
     - Descriptors with ``res_new`` high.
   * - 0x048
     - ``NOT_TRACKED``
     - RO
     - 0x0
     - New flows that found no place.
   * - 0x04C
     - ``STASH_INSERTS``
     - RO
     - 0x0
     - Entries placed in the stash.
   * - 0x050
     - ``EVICTIONS``
     - RO
     - 0x0
     - Transit entries removed with the stash full.
   * - 0x054
     - ``TIMEOUTS``
     - RO
     - 0x0
     - Entries removed by aging.
   * - 0x058
     - ``EXPORT_DROPS``
     - RO
     - 0x0
     - Evicted records dropped on a full queue.
   * - 0x05C
     - ``KICKS``
     - RO
     - 0x0
     - KICK operations that place or swap a transit entry.
   * - 0x060
     - ``EXPORT_RECORDS``
     - RO
     - 0x0
     - Records transferred on ``exp_``.
   * - 0x064
     - ``INTERVALS``
     - RO
     - 0x0
     - Intervals ended.
   * - 0x080
     - ``ACCESS_LOCATION``
     - RW
     - 0x0
     - [10:9] way, [8:0] index of the table entry for indirect access.
   * - 0x084
     - ``ACCESS_CONTROL``
     - WO
     -
     - Writing [1] set runs an indirect write, else [0] set runs an indirect read. The AHB write
       completes once the operation has left the pipeline. Reads as zero.
   * - 0x090 to 0x09C
     - ``ACCESS_KEY0`` to ``ACCESS_KEY3``
     - RW
     - 0x0
     - Key bits [31:0] to [127:96].
   * - 0x0A0 to 0x0AC
     - ``ACCESS_STATE0`` to ``ACCESS_STATE3``
     - RW
     - 0x0
     - State word bits [31:0] to [127:96].
   * - 0x0B0
     - ``ACCESS_VALID``
     - RW
     - 0x0
     - [0] entry valid.

Counters wrap at 2**32. An indirect read copies the entry's key, state word and valid bit, as every
older operation left them, into the ``ACCESS_`` registers. An entry whose valid bit is clear holds
the key and state last written to it, which are undefined after power-up. An indirect write stores those registers
into the entry, replacing whatever it held, with no export. It is ordered among descriptors by its
pipeline slot, so its order against a descriptor that arrives while the AHB write is outstanding is
free. Writing a key that the table holds in another place is not allowed, and leaves the later
behaviour of that flow undefined.

AHB-Lite access
---------------

Only word transfers (``hsize`` = 2) at word-aligned addresses are supported. Every NONSEQ or SEQ
transfer with ``hsel`` and ``hready`` high becomes one request to the core, and the slave inserts
wait states until the core answers. At 1.0 GHz and 400 MHz, with no other access, ERROR or reset
just before, a register access completes 6 to 8 ``hclk`` cycles after its address phase, and an
indirect access about 11. IDLE and BUSY transfers get a zero-wait OKAY. A
transfer gets a two-cycle ERROR response when its size or alignment is wrong, its address is not
in the map, or the core enters reset before answering. The slave sees the core leave reset 16
``clk`` cycles and two ``hclk`` edges late, and waits up to 12 ``hclk`` cycles for that. It sees
the assertion two ``hclk`` edges late as well, so a transfer whose address phase ends at either of
the first two ``hclk`` edges after ``rst_n`` is asserted gets an ERROR response, however soon the
core leaves reset. A later transfer whose address phase comes during a core reset is performed when
the core leaves reset within 10 ``hclk`` cycles less 16 ``clk`` cycles of the address phase (9 ns
at 1.0 GHz and 400 MHz), gets an ERROR response when the core leaves reset 11 ``hclk`` cycles less
16 ``clk`` cycles after it (11.5 ns) or later, and gets either in between. A transfer whose address
phase comes after the core left reset and after those two edges is performed. Writes to read-only registers are ignored with an OKAY response.
Accesses complete in order, one at a time.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted
     - ``in_ready``, ``res_valid`` and ``exp_valid`` fall at once, asynchronously. Descriptors in
       the pipeline produce no result. Every valid bit, the stash, the transit register, the
       top-count list, the report buffer and the export queue are cleared, registers and counters
       return to their reset values, and records not yet transferred are lost. An AHB transfer that
       is outstanding gets an ERROR response, unless the core answered it before the reset
       reached the core. It then completes normally, within 4 ``hclk`` cycles of the assertion,
       and a write it made is cleared by the reset. A transfer made during the reset is performed
       or refused as AHB-Lite access gives.
   * - ``rst_n`` released
     - The core leaves reset two ``clk`` edges after the release. ``in_ready`` can rise at the
       first edge after that, and a descriptor accepted then is processed normally.
   * - ``hresetn`` asserted
     - The slave returns to idle with ``hreadyout`` high and ``hresp`` OKAY. Traffic on the ``in_``,
       ``res_`` and ``exp_`` ports continues untouched. A request already taken by the core is still
       performed, so an interrupted write takes effect or not, and must be read back.
   * - ``hresetn`` released
     - The first transfer, even in the first cycle after release, is accepted. It waits until the
       previous request has been closed on both sides, then completes normally.
