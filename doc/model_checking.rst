Model checking
==============

Table-update pipeline
---------------------

The table-update pipeline is modelled cycle by cycle in Murphi (``model/pipeline.m``) and checked
with rumur. One rule firing is one core clock cycle. In that cycle the operation in P3 makes its
decision, the operations in P4 to P6 read and forward counts, the write buffers drain, the
operation in P7 commits, the operation leaving P2 samples the valid bits, stash and transit
register, and every stage advances by one. A LOOKUP enters P0 when a descriptor is transferred. In
a cycle with no transfer and ``in_ready`` high, P0 takes a KICK when the transit register is busy,
else a RETRY when the stash slot holds a flow with an empty candidate, else a SCAN or nothing.

The model holds every table the pipeline reads and writes: valid bits (flops), key and state
macros, the key and state write buffers, the stash slot, the transit register with its kick count
and the way it came from, and the victim way counter. Each P3 decision is made on the table as
the valid bits, macros and buffers hold it, with the decided writes of the operations in P4 to P7
laid over it, oldest first. Each count comes from the newest older write still in P5 to P7,
taken in the cycle that operation sits in P7, else from the buffer, the stash or transit flops, or
the macro, read in P4. The macro read is skipped when a newer copy is in flight or buffered.

A buffered write drains to its macro in a cycle in which that macro is not read, one entry per
macro per cycle, and a drain happens before the P7 post of the same cycle. A write to a buffered
location replaces that entry. Every operation in P2 reads the key macros of both ways.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Ways, entries per way
     - 2, 2 (one bank per way)
     - 4, 512 (two banks per way)
   * - Stash slots
     - 1
     - 4
   * - Keys
     - 3
     - 2**128
   * - Kick limit
     - 1
     - 4 (``KICK_LIMIT``)
   * - Key and state write buffers
     - 2 entries each
     - 8 and 16 entries, held at 4 and 8
   * - Packet count
     - modulo 2
     - 32 bits

Keys hash to index 0 and 0 (key 1), 0 and 1 (key 2), and 1 and 0 (key 3) in ways 0 and 1. The
victim is taken from way ``victim_way``, which advances at every P3 victim choice. A KICK swaps
with the candidate in the way other than the one the transit entry came from. A KICK that finds
no empty candidate after ``KICK_LIMIT`` swaps moves the transit entry to the stash, or evicts it
when the stash is full.

Left out
~~~~~~~~

- ACCESS operations, the top-count list, timestamps and the export queue. Aging is represented by
  letting every SCAN that finds a flow try to remove it, so every entry may be timed out.
- Slot booking. A booked slot looks to the pipeline like a cycle with no transfer, which the model
  already chooses freely, so the ``INTERNAL_SHARE`` and ``SCAN_RATE`` limits are not modelled.
- A SCAN enters only when no LOOKUP entered in the previous three cycles and no other SCAN is in
  flight. This keeps the run under five minutes. It leaves out a SCAN whose count is forwarded from
  a LOOKUP one to three cycles ahead of it, which uses the same forwarding path that LOOKUPs use
  among themselves and is checked there.
- With three keys and distinct candidate pairs, no kick chain fails, so the stash, RETRY,
  eviction and not-tracked paths are never reached. A run in which all three keys share one
  candidate pair, so that kick chains fail, explored more than 60 million states without finishing
  within five minutes, and was cut.
- Only one KICK or RETRY is in flight at a time. The KICK takes its key from the transit register
  in P0.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - After every cycle, no key is held in two places among valid table entries, the stash and
       the transit register, either as committed or with the decisions of P4 to P7 laid over.
   * - Data
     - A reference of each flow's tracked state and count is updated in P7 order. Each LOOKUP
       must write the reference count plus one, and each timed-out or evicted record must carry
       the reference count. With the pipeline empty, every tracked flow's count equals the
       reference and no untracked flow is held.
   * - Results
     - In P7, ``res_new`` must match the reference, and the result location must hold the key
       after the commit.
   * - Order
     - No rule delays an operation once it is in P0, so each result leaves P7 seven cycles after
       P0 in transfer order, and is checked against the reference there.
   * - Buffers
     - A post to a full write buffer is an error.
   * - Deadlock
     - rumur's default deadlock check (no enabled rule, or only rules that leave the state as it
       is).
   * - Progress
     - With no transfers and no SCAN, the pipeline, both buffers and the transit register are
       empty within 40 cycles. ``in_ready`` is never low for 16 cycles in a row.

The progress checks are bounded. rumur's own liveness property (a drained state is reachable from
every state) was tried at two keys, where it made the run seven times longer, so it is not used.

Runs
~~~~

Each run generates the verifier with ``rumur --threads 4`` and compiles it with
``cc -O2 -mcx16``. The variants restore one rule of the specification as it stood before the
model check, and were generated with ``--pack-state off``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - States
     - Time
     - Result
   * - As checked in
     - 4,607,974
     - 96 s
     - no error
   * - P2 samples before the P7 writes (``P2_SEES_P7_WRITES`` 0)
     - 272,049
     - 3 s
     - result new flag disagrees with the flow's history
   * - Hold only on a full buffer (``HOLD_COUNTS_DECIDED_WRITES`` 0)
     - 108,549
     - 1 s
     - key write buffer overflow
   * - SCAN cancelled only by a hit or victim choice (``CANCEL_ON_ANY_READ`` 0)
     - 4,607,974
     - 90 s
     - no error (the stash is not reached)

The checked-in model used 530 MB. Setting one of the three constants to 0 reproduces its
counterexample.

Findings
~~~~~~~~

**The P2 sample misses the P7 commit of the same cycle.** The valid bits, stash and transit
register are flops written at the end of P7. An operation in P2 samples them in that same cycle,
and one cycle later in P3 the writer has left P4 to P7, so the P3 compare does not see it either.
Key and state writes are not affected because they enter the write buffers, which P3 and P4 also
compare. rumur's shortest trace is two descriptors of one new flow five cycles apart. The second is
reported new, inserted a second time, and its count restarts at one. The same gap loses a SCAN
removal or a move to the transit register for an operation five cycles behind it.

The fix is that P2 samples the valid bits, stash and transit register with the P7 writes of the
same cycle already applied. An equivalent fix keeps the operation that left P7 one more cycle in
the P3 compare.

**Test.** Empty table. Flow A is transferred at cycle 0 and again at cycle 5, with no transfer in
cycles 1 to 4. The first result (cycle 8) has ``res_new`` high and location L. The second
(cycle 13) has ``res_new`` low and location L, and the packet count of A is 2. The bench should
also run the same pair at every gap from 1 to 8, and repeat gap 5 after a timed-out SCAN removal
and after A is moved to the transit register.

**A full buffer holds ``in_ready`` too late.** ``in_ready`` falls in the cycle after the buffer
fills, but the operations already in P4 to P7 still post their key writes, and no entry drains
while descriptors keep the key macros busy in P2. The first bubble reaches P2 three cycles after
``in_ready`` falls. rumur's trace uses flows A, B and C (keys 1, 2 and 3) in the two-entry model:
B at cycle 0, B at 1, A at 2, C at 3, none at 4 and 5, and A at 6, 7 and 8. B, A and C are new and
their three key writes are posted at cycles 8, 10 and 11 while A keeps both key macros read, so the
third write finds two entries and overflows.

The fix is that ``in_ready`` is low, and no internal operation starts, while the buffer entries
plus the key writes decided by the operations in P4 to P7 reach the buffer size. The same count is
applied to the state buffer, counting writes to table entries. The model cannot show whether four
state entries are enough when many flows share one state bank, because its banks hold two entries
and three keys always find a newer copy in flight. The bench run with two flows in one bank covers
only part of that case.

**Test.** Flows N1 to N5 are new, and each has an empty candidate in a key bank that flow F also
reads (same way, same ``index[8]``). F is already in the table. N1 to N5 are offered at cycles 0
to 4 and F every cycle from cycle 5 for 20 cycles. ``in_ready`` must fall before the fifth key
write, and every result and count must be right.

**Forwarding must take the newest older write.** In the run with all keys on one candidate pair,
rumur found a LOOKUP in P4 reading the transit register while a KICK in P7 cleared it and an
insert in P5 had just moved the victim there. The P7 write was taken and the count read a cleared
register. The forward select in P4 and P5 must prefer a write in a later-decided stage (P5 or P6)
over one in P7. The model now does so.

**Test.** Flows X and V share all four candidates with two other tracked flows, so that an insert
of X picks V as its victim. While an earlier kick chain is running, X and then V are transferred in
consecutive cycles, repeated at every offset from the start of the chain. V's result must show the
transit register, and its count must continue.

**SCAN cancel rule.** A SCAN learns the last-seen time only after its P4 read, so it decides the
removal in P7, and a younger operation decided in P3 to P6 cannot have seen it. The removal is
cancelled when a younger operation in P3 to P6 read the entry for any reason (a hit, a victim
choice, a kick swap, or a RETRY moving the stash entry). The specification named only hits and
victim choices, and a RETRY moving the stash entry would otherwise be exported and moved both. At
three keys the model does not reach the stash, so this rule rests on the argument above, not on a
counterexample.

Running
~~~~~~~

``make model`` generates, compiles and runs every model in ``model/``. A run passes when rumur
prints ``No error found``, and any other outcome, including a timeout, fails.

Correspondence with the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL keeps the model's ordering rules but places them in nine stages (Specification,
Pipeline), so the findings above apply to it as follows.

- The RTL compares in P3, decides in P4 and applies the decision to the valid bits, the key
  write buffer, the stash and the transit register in P5. The decisions of the two operations
  ahead (in P5 and P6) are laid over the P3 compare bits in P4, which is the RTL's form of the
  first finding. The second packet of a new flow at every distance from 1 to 8 cycles is a bench
  case (``test=new_flow``), and disabling either overlay in a scratch copy failed 8 of the 12
  bench runs.
- The hold of the second finding is met by buffer depth instead of a count of decided writes.
  ``in_ready`` falls at four key entries and eleven state entries, counted from registers with the
  current cycle's write taken as certain, and the key and state buffers hold 10 and 18 entries,
  which leaves room for every write that operations already accepted can still post (seven keys, and
  ten states of which the last three meet drains). An overflow assertion in the buffer fires in
  every bench run that overruns it, and ``test=bank_pair`` drives one state macro until the hold
  stops descriptors.
- Forwarding takes the newest older write (P6, then P7, then P8, then the buffer), as the third
  finding requires.
- The SCAN cancel covers every younger operation in P5 to P7 that touched the location, as the
  fourth finding proposes, and the operation deciding in P4 in the cycle of the removal sees the
  entry as removed.
- The victim way advances only when a new flow takes a victim (Interface, Hashing and placement),
  where the model advances it at every victim choice. The model was not run with the RTL's rule,
  which is checked by ``test=new_flow`` instead.

The model itself was not changed for the nine-stage RTL and was last run on the eight-stage
structure described above.

Configuration handshake
-----------------------

The configuration handshake is modelled in ``model/handshake.m`` as two state machines, the AHB
slave in the fabric domain and the register target in the core domain, that talk only through
three levels: the request, the acknowledge and the core reset status. Each level crosses through
a synchronizer and is modelled as the list of its edges still in flight, which arrive in order.
A side reacts to an edge only when it arrives. An edge that the receiving state does not expect
is an error: an acknowledge that rises while no request is outstanding and no reset or ERROR has
opened the quiet window, a request that rises while the acknowledge is high, and an acknowledge
that falls under a request.

The address, direction and write data are request registers without reset in the fabric. They
are loaded when the request rises and read by the core when it starts the request. The read data
and error flag are answer registers without reset in the core. They are loaded when the
acknowledge rises and read by the fabric when that edge arrives.

Model
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size or behaviour
   * - Accesses
     - Identifiers 0 to 3, reused in turn. Kinds are read, write, unmapped address (answered by
       the core with its error flag) and bad size or alignment (ERROR from the fabric alone).
   * - Register
     - One, holding the identifier of the last write or its reset value.
   * - Slave
     - An access that finds the status high waits for it to fall and may be refused at any point
       meanwhile (the RTL waits 12 ``hclk`` cycles). A status that rises under an access refuses
       it at once.
   * - Wires
     - Up to five edges in flight. A high acknowledge pulse that has ended before the fabric sees
       it can be lost. The request and the status are never lost.
   * - Fabric reset
     - Two at any point. The request falls and the access is abandoned without a response.
   * - Core reset
     - Two at any point, each followed by a release and a ready step. The acknowledge falls, the
       status rises, the register and the core's captured request are cleared. The answer
       registers are kept.

Timing enters through two guards only. Each stands for a bound that the RTL meets at 1 GHz
(``clk``) and 400 MHz (``hclk``).

.. list-table::
   :header-rows: 1

   * - Guard
     - RTL rule
     - Bound
   * - Quiet window ends
     - After a fabric reset or any ERROR, the request stays low until the acknowledge has read
       low for four consecutive ``hclk`` cycles. The count restarts while the acknowledge reads
       high.
     - The core sees a drop of the request within 3 ns (two synchronizer flops and one cycle for a
       metastable first stage). An acknowledge raised just before that rises within 3 ns of the
       drop and reads high by the fourth ``hclk`` edge after it, where it restarts the count. The
       request can rise at the fifth edge (12.5 ns) at the earliest.
   * - Core ready
     - The core reset status rises at the first ``clk`` edge in reset and stays high for 16
       ``clk`` cycles after the core leaves reset. The target starts no request meanwhile.
     - The status reaches the slave within three ``hclk`` edges (7.5 ns). The slave drops the
       request at the next edge (10 ns) and the core sees the drop within 3 ns more (13 ns). The
       status is high for at least 16 ns.

The model checks that:

- an acknowledge taken as the answer carries the identifier and kind of the access waiting for
  it, so a stale acknowledge is never taken for a later access;
- the core starts every request with the address and data of one access;
- a write answered with ERROR because of a core reset never takes effect after that reset, and
  its value is gone when the ERROR is given;
- the request is high exactly while the slave waits for an answer;
- once resets stop (a rule that ends them), an access can always complete with OKAY again from
  every reachable state, so the handshake cannot lock up. Rumur's own deadlock check is also on.

Each access gets exactly one response because the slave answers only from its holding or waiting
state and returns to idle with that answer. An access cut by a fabric reset gets no response,
since the master is reset with the slave.

Run
~~~

The thread count is set when the checker is generated, because the generated checker ignores
command-line options. The run below used these steps.

.. code-block:: sh

   rumur --threads 4 --output build/model/handshake.c model/handshake.m
   cc -O2 -mcx16 -o build/model/handshake build/model/handshake.c -lpthread
   build/model/handshake

.. list-table::
   :header-rows: 1

   * - Result
     - Value
   * - States
     - 10,205,600
   * - Rules fired
     - 43,079,108
   * - Time (4 threads)
     - 104 s
   * - Memory
     - 463 MB
   * - Outcome
     - ``No error found.``, exit status 0

Decisions
~~~~~~~~~

Each decision is a constant in the model. Setting it to ``false`` gives the counterexample listed
in the next table, found in under a second.

.. list-table::
   :header-rows: 1

   * - Constant
     - Decision
     - Failing property without it
   * - ``QUIET_WAITS_FOR_ACK``
     - The quiet window counts cycles with the acknowledge low, not just cycles since the request
       fell.
     - Acknowledge rose with no request.
   * - ``ACK_ONLY_WITHOUT_DROP``
     - The core acknowledges only if the request stayed high from start to answer.
     - Acknowledge rose with no request.
   * - ``CORE_READY_AFTER_STATUS``
     - The core reset status is stretched, and the target waits for its end.
     - Write answered with ERROR takes effect.
   * - ``LOAD_REQUEST_AT_RAISE``
     - The address phase is held in a pending register, and the request registers are loaded
       only as the request rises.
     - Request registers hold two accesses.
   * - ``ANSWER_KEPT_IN_RESET``
     - The answer registers have no reset.
     - The slave reads an answer register that the reset cleared.

Counterexamples as tests
~~~~~~~~~~~~~~~~~~~~~~~~

Every test below starts with both resets released and the core ready.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Test sequence and expected outcome
   * - Late acknowledge after a fabric reset. The core performs write A and raises the
       acknowledge, ``hresetn`` is asserted before the slave sees it, and the next read takes it
       as its answer.
     - Write 0x1111 to ``SCAN_RATE``. Start a write of 0x2222 to ``SCAN_RATE`` and assert
       ``hresetn`` for one cycle, 0 to 15 ``hclk`` cycles after its address phase. Read ``ID``
       in the first cycle after the release. The read must return 0x46430100, and ``SCAN_RATE``
       must then read 0x1111 or 0x2222. The window is about one ``clk`` cycle wide, so the run
       must also sweep the phase of ``hclk`` against ``clk``.
   * - Acknowledge after a drop. The core is still performing a request when ``hresetn`` drops
       it and the next request rises, and the core then answers the old one.
     - Write 1 to ``ACCESS_CONTROL`` (indirect read) and assert ``hresetn`` while it waits for
       its pipeline slot. In the first cycle after the release, write a new value to
       ``SCAN_RATE`` and read it back. The read must return that value, and ``access_request``
       must pulse at most once for the interrupted access.
   * - Core ready too early. A core reset meets write A, the slave answers ERROR, but the core
       has left reset and starts A before it sees the request fall.
     - Write 0x7777 to ``TIMEOUT``. Start a write of 0x5555 to ``TIMEOUT`` and pulse ``rst_n``
       low for 1.3 ns, at one of 24 offsets 0.7 ns apart after the address phase. If the write
       gets ERROR, ``TIMEOUT`` must read 0x100 once the core is ready. If it gets OKAY, it must
       read 0x100 or 0x5555.
   * - Request registers loaded at the address phase. ``hresetn`` drops request A after the core
       has seen it rise, and the next address phase overwrites the address before the core starts
       A.
     - Write 0x1111 to ``SCAN_RATE``. Start a write of 0x2222 to ``SCAN_RATE``, assert
       ``hresetn`` for one cycle, and write 0x300 to ``TIMEOUT`` in the first cycle after the
       release. ``TIMEOUT`` must read 0x300 and ``SCAN_RATE`` 0x1111 or 0x2222. At the
       specification's clock rates the core sees the drop before the next address phase ends, so
       this sequence passes even without the decision, which removes the dependence on the
       clock ratio.
   * - Cleared answer. The core performs read A and raises the acknowledge, and a core reset
       clears the answer registers before the slave samples them.
     - Write 0x7777 to ``TIMEOUT``. Read ``TIMEOUT`` and pulse ``rst_n`` low for 1.3 ns, at one
       of 24 offsets 0.7 ns apart, starting about one ``hclk`` cycle after the address phase. A
       read that gets OKAY must return 0x7777.

Findings
~~~~~~~~

The core reset status falls 16 ``clk`` cycles after the core leaves reset and reaches the slave
within three ``hclk`` edges more, at most 24.5 ns (ten ``hclk`` cycles) after the core left
reset. An access that finds the status high therefore waits up to 12 ``hclk`` cycles before it
is refused, so an access in the first ``hclk`` cycle after ``rst_n`` is released completes with
OKAY, with up to ten extra wait states. An access during a longer core reset gets ERROR after
those 12 cycles. An access that arrives in the last few cycles of a core reset cannot be told
from one that arrives just after it, and is performed normally.

An access that meets a core reset gets OKAY when the core answered before the reset reached it.
A write answered in this way is then cleared by the reset, which is the order in which the two
happened.

A write cut by a fabric reset is performed once or not at all, and must be read back.

Not modelled
~~~~~~~~~~~~

The model leaves out the AHB address and data phases and their wait states, the register map
and data values (an access is known by its identifier), the ACCESS slot of an indirect access
(a perform step of any length stands for it), and metastability, which is replaced by the two
timing guards above. Those bounds are derived here and were not checked by the model.
