pondweed-qm specification
=========================

pondweed-qm is the link-aggregation queue manager of one 400 Gb/s egress pipe.
The buffer manager to the north hands it 64-bit descriptors, and it keeps them in
1,024 ordered buckets. Each bucket is mapped to one of up to sixteen 25 Gb/s
members to the south, and each member serves the buckets mapped to it
round-robin. When a member goes down, its buckets are moved whole to survivors
chosen from a failover table. When software moves a bucket on purpose, the
bucket is held on its new member until the old member has completed everything
it was given from it, so the order within a flow is never broken.

Everything seen at the ports and registers, including every outcome where
requests meet on one bucket, is in the pondweed-qm interface document. This
document describes how the block does it, with the sizes, budgets and margins
that the implementation relies on.

Data structures
---------------

A buffer handle is 11 bits (2,048 buffers). A bucket is 10 bits, the 32-bit flow
hash folded by XOR so that every hash bit counts. The low two bits of a handle
or a bucket select one of four banks of each store.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Index
     - Entry
   * - link memory
     - 4 x fakeregfile_128x64, 1R1W with bit mask
     - bank h[1:0], row h[8:2], lane h[10:9]
     - four 16-bit lanes: next handle (11), class (3), 2 spare
   * - queue table
     - 4 x fakeram7_256x34, single port
     - bank b[1:0], row b[9:2]
     - head (11), tail (11), count (12)
   * - map
     - 4 x fakeram7_256x32, single port
     - bank b[1:0], row b[9:2]
     - member (4), ring next (10), drain valid (1), drain member (4), drain count (13)

The map word is the one that ``MAP_DATA`` returns. After a core reset bucket b
maps to member b[5:2], and its failover slot is b[9:6]. Each member's 64
default buckets therefore cover all four banks and all sixteen slots, so a
failover spreads them over every survivor and every map bank. Software that
rewrites the map should keep each member spread the same way.

Per member, flops hold a ring context (valid, current bucket, previous bucket,
the previous bucket's whole map word, and an override of the current bucket's
link), a 13-bit dequeue count, a 13-bit completion count, and the service state
(out of service, walk pending, walk armed, walked).

The descriptor and dequeue word layouts, the register map, the map word and the
failover table format are given in the interface document (sections
"Descriptor and buckets" and "Registers"). A failover entry holds sixteen 4-bit
slots per member, 64 bits, and the core keeps a whole copy of the table
(1,024 bits) that crosses from the fabric clock as a snapshot.

Four units choose a member from the table: the enqueue at E3, the dequeue at D3,
the walker and the relink controller's shared choice unit. They share one
usable-slot table of 256 bits, in which bit s of entry A is set when slot s of
A's failover entry names a member in service. Each unit takes its member's 16
bits into a register. In the next cycle it forms a one-hot grant of the first
set bit from slot bucket[9:6] onward, wrapping at 16, in the way the D0 round
robin grants a member, and takes the member named in the granted slot out of
the entry by AND-OR, with no adder or slot multiplexer after the grant. The
dequeue forms the grant already at D3 and registers it, because its D4 runs on
into the ring manager's stage register.

The table is a register in the top level that reloads whenever the service
state or the table copy has changed since its last load, so it follows the
service state one cycle late, exactly as if it were loaded every cycle. The service state fans out from the south edge
to all 256 lookups, and the register keeps that fan-out out of the choice
paths. A choice made in the cycle after a member falls can still name it. The
bucket is then inserted into a ring that is out of service, which arms that
member's walk again like any other such insert (see Failover), so the bucket
moves on with its queue intact. A member that has just entered service is left
out of choices for one extra cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Clock
     - Job
   * - ``pq_enqueue``
     - 1
     - core
     - enqueue pipeline, failover pick for an empty bucket, byte counters
   * - ``pq_dequeue``
     - 1
     - core
     - member selection, queue and link reads, drain check, dequeue and completion counts
   * - ``pq_member_sched``
     - 16
     - core
     - port registers, four-word output FIFO, word promises, member clock gate
   * - ``pq_ring``
     - 1
     - core
     - ring manager, the one writer of map words and ring contexts, two edits a cycle
   * - ``pq_relink_ctrl``
     - 1
     - core
     - walker with its own member choice, command queue (16), sweep, shared member choice, register access
   * - ``pq_relink``
     - RELINK_ENGINES (6)
     - core
     - one failover, move or sweep job at a time
   * - ``pq_bank_arb``
     - 12
     - core
     - read arbitration, four-entry write buffer with bypass, clear after reset
   * - ``pq_link_ram``, ``pq_queue_ram``, ``pq_map_ram``
     - 4 each
     - core
     - macro wrappers with access clock gating and the self-test input
   * - ``pq_mbist``
     - 1
     - core
     - March C- over all twelve macros
   * - ``pq_ahb_regs``
     - 1
     - fabric
     - AHB-Lite slave, fabric registers and the fabric copy of the table
   * - ``pq_cdc``
     - 1
     - both
     - toggle handshakes, table snapshot, reset ordering of both halves

RELINK_ENGINES can be 6 or 7, the counts at which each engine still completes a
bucket move every 16 cycles under full traffic, and is set to 6, the one nearest the
planned 50,000 instances. The walk, not the engine count, sets the failover time (see
Failover), so more engines give more cycles per bucket per engine. For 64 loaded
buckets under full traffic the largest values over sixteen seeds were 13.0 with six
engines, 15.2 with seven, 19.6 with eight and 21.7 with ten (run record "Interface
figures on the repaired RTL"). These are the figures of one workload and not bounds,
and other traffic can give more at the same count. One engine is about
1,170 cells at synthesis and 1,480 placed, while the routed design (route_g3, see
Floorplan) holds 97,549 standard cells besides taps and fill, so no legal count comes
near 50,000.

Pipelines
---------

A macro read takes one cycle: the macro registers the address and its data is
valid 218 ps after the edge (240 ps with the 10% derate applied to a
typical-only view). Every macro output is captured in a flop before it is used,
except on the walker's path described under Failover.

Enqueue
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - E0
     - 0
     - descriptor into the input register on ``enq_valid`` and ``enq_ready``
   * - E1
     - 1
     - bucket folded into the two-entry skid buffer; bucket check, insert-queue credit, bank turn, banks open; queue and map reads requested
   * - E2
     - 2
     - macro read; grants registered, or E1 asks again
   * - E3
     - 3
     - merged queue and map words; append; usable bits of the mapped member from the usable-slot table
   * - E4
     - 4
     - queue write; link writes (class into the new handle's lane, new handle into the old tail's next); failover grant and member; insert request if the bucket was empty
   * - E5
     - 5
     - insert and its member's ring context taken into the ring manager's stage register; byte counter
   * - E6
     - 6
     - insert decided and applied by the ring manager
   * - E7
     - 7
     - the bucket can be selected by its member

``enq_ready`` is a flop that drops for one cycle after every accept, so at most
one descriptor is taken every two cycles. A descriptor in an empty bucket is
eligible seven cycles after acceptance, which leaves one cycle of lost
arbitration inside the bound of eight. The budget was two cycles until the ring
manager was split into a take stage and a decide-and-apply stage (Ring manager,
below). That split took one cycle of the margin to cut what was then one of the
worst placed timing paths. The word leaves on ``deq_data`` eight cycles after
selection.

An empty bucket whose mapped member was out of service in the acceptance cycle
is redirected to the first slot of that member's failover entry, from slot
b[9:6], whose member is in service at E3 (usable bits at E3, grant and member at E4). With no such
member the target is the mapped member itself, and the insert marks it for a
walk (review case 3). The bytes count toward the target.

Dequeue
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - D0
     - round-robin from the last pick over members in service with FIFO room, a valid ring and nothing in flight, as a one-hot grant; bucket = AND-OR of the ring currents with the grant
   * - D1
     - from the registered pick, the select pulse and clock wake to the member and its in-flight flag; bucket check (a hit cancels the selection); edit-queue credit; queue and map reads requested (the banks see the request without the bucket check, so a hit wastes one read)
   * - D2
     - macro read; grants registered, or D1 asks again
   * - D3
     - merged words; moved = map member differs from this member; held = drain check; head's link read; failover grant for a moved bucket
   * - D4
     - failover member; new marker; edit UNLINK, RETAG, REMOVE or ADVANCE into the edit queue, or straight into the ring manager's stage register when no older edit waits
   * - D5
     - link data; queue write (next, tail, count - 1) if served; dequeue word; dequeue count + 1; edit applied by the ring manager
   * - D6, D7
     - word register in the dequeue unit, arrival register in the member scheduler, then the output FIFO

D0 picks at most once every two cycles, and only when D1 is free or leaves in
that cycle. A member is in flight from D0 until the ring manager applies its
edit (for an UNLINK, its first phase), so it is served at most once every six
cycles. The edit taken straight from D4 keeps this at six. Through the edit
queue it would be seven. One dequeue every two cycles therefore needs three
members with work. A single 25 Gb/s member needs one word every 24 cycles at
64-byte packets.

Ring manager
~~~~~~~~~~~~

The ring manager makes up to two edits a cycle. Slot A carries the traffic
edits in two stages. In the take stage it copies the oldest edit not yet taken
into a stage register, the dequeue side first (the edit queue entry behind one
already taken, or the edit leaving D4 when none waits), else the insert queue.
The member's ring context is copied with it, and any update of that member's
context in the same cycle is forwarded over the copy, which is kept current the
same way while the edit waits. In the next cycle the edit is decided and applied
from the register, so the decision starts at flops. A new edit is taken in the
cycle the held one is applied, except that an UNLINK keeps the register for its
second phase, which reloads it as the insert into the target. The source keeps
its queue entry, and with it the bucket lock and the member's in-flight flag,
until its edit is applied.

Slot B carries the relink controller's edit register. Its member's context is
looked up when the controller loads the edit and held in a register of its own,
kept current by the same forwarding. Slot B is decided beside slot A, not after
it. It waits when slot A claims the cycle and edits the same member, or, for a
WRITE, when its bucket is slot A's bucket or slot A's previous or current
bucket. While slot A claims, slot B's writes are counted against the room
together with slot A's, even if slot A then lacks room, so slot B can only wait
more often than needed. A relink INSERT or TAKE that waited in the previous
cycle makes slot A give way for one cycle if it edits the same member. Map
write ports are placed from the writes that the slots ask for, in the order
A bucket, A previous, B bucket, B previous, and the go decisions only gate the
requests. The writes of one cycle never share an address. Inserts applied in a
cycle are reported to the relink controller from a flop in the next cycle.

.. list-table::
   :header-rows: 1

   * - Edit
     - Map writes
     - Context after
   * - INSERT X into T, ring valid
     - X with next = current; previous with next = X
     - previous = X; if the ring had one bucket, override = X
   * - INSERT X into T, ring empty
     - X with next = X
     - valid, current = previous = X
   * - ADVANCE (served and not empty, or held)
     - none
     - previous = current, current = next(current)
   * - RETAG (moved, and the choice is this member)
     - current with the member rewritten
     - as ADVANCE
   * - REMOVE (emptied, or first phase of UNLINK)
     - previous with next = next(current), unless the ring had one bucket
     - current = next(current), or ring invalid
   * - UNLINK second phase
     - as INSERT into the chosen member, with the new marker
     - as INSERT
   * - WRITE (planned move, sweep)
     - the engine's word
     - a ring whose previous bucket is X takes the word
   * - TAKE (walk start)
     - none
     - ring invalid, current bucket handed to the walker

next(current) is the cached previous word's link when the ring has one bucket,
else the override when it is set, else the link that the dequeue read at D3.

Hazards
~~~~~~~

The map has no write mask and every edit is a read-modify-write across several
cycles. Five rules keep it correct. The pipeline model checks them cycle by
cycle for the ring manager as first built (see Model results).

1. Bucket check. No relink job and no traffic operation are in flight on one
   bucket together, and neither are an enqueue and a dequeue. The later one
   waits at E1 or is cancelled at D1, and a relink job waits for its lock. The
   one exception is the sweep's first read, which takes no lock (see Sweep). Two
   enqueues to one bucket may follow two cycles apart, because the second
   one's E1 read is granted after the first one's E4 write and gets it through
   the bypass.
2. One map writer. Only the ring manager writes the map. While a unit holds a
   bucket, only that bucket's ring link can change, so the unit's other fields
   stay valid.
3. Coherent copies. The ring manager caches each ring's previous word and
   refreshes it on any write to that bucket. Every map write is broadcast on
   four lanes in the cycle it is decided and again in the next one. A relink
   engine merges the delayed lanes into its word from the cycle its read data
   arrives, and the controller's edit register merges both lanes when it loads
   an edit and the current lanes while it holds one, so the edit that reaches
   the ring manager carries the newest link (R3). The ring manager's own copies
   (slot A's stage register and slot B's context register) take every context
   update by forwarding. The dequeue does not watch the lanes, and the override
   covers the one link it can miss.
4. Write room. An edit goes only if every bank it writes has room in its write
   buffer for all its writes, counted as the arbiter's free entries less the
   writes already in the ring manager's write register. A bank on which an
   edit waited gives its next cycle to its write buffer (review case 6). With
   both slots going, a bank takes at most two writes.
5. Write buffers. Reads have priority at a bank. Writes wait in four entries,
   drain in cycles without a read, or when the buffer is full or urgent, and
   are bypassed to every read of the same address. A read granted in cycle t
   sees every write decided up to t.

Bank and ring budgets
~~~~~~~~~~~~~~~~~~~~~

Full load is 338 Mpps at 128-byte packets, 0.376 descriptors a cycle, with one
member failing. Almost every enqueue finds its bucket empty, because the
members drain at line rate, and a failover moves one bucket every two cycles.

.. list-table::
   :header-rows: 1

   * - Resource
     - Demand per cycle
     - Capacity per cycle
   * - queue table
     - 0.75 reads, 0.75 writes
     - 4
   * - link memory
     - 0.38 reads, 0.75 masked writes
     - 4 reads, 4 writes
   * - map
     - 0.75 traffic reads, 0.5 walk reads, 0.06 sweep reads, 1.13 ring writes, 1.0 failover writes
     - 4 (about 86% used)
   * - ring manager
     - 0.75 traffic edits, 0.5 failover inserts
     - 2

A failover insert writes the bucket and the survivor's previous bucket, one more
write than a splice of chains would need. The map is still the tightest store.
The budgets hold for buckets spread over the banks. When all traffic falls in
one bank the rate drops to one enqueue and one dequeue every four cycles (R10):
E1 and D1 then take the bank in turn.

Bench figures
~~~~~~~~~~~~~

The sign-off bench run on the RTL as built gave these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Goal
     - Measured
   * - ``enqueue_interval_cycles``
     - workload
     - 2.0 at most
     - 2.007 at seed 1, the sign-off run's; at most 2.015 for full traffic spread over the banks, not met
   * - ``dequeue_interval_cycles``
     - workload
     - 2.0 at most
     - 2.005 at seed 1; at most 2.016 for full traffic spread over the banks, not met
   * - ``single_flow_enqueue_interval_cycles``
     - flow
     - 2.0 at most
     - 2.0
   * - ``one_bank_enqueue_interval_cycles``, ``one_bank_dequeue_interval_cycles``
     - flow
     - 4 (the bench allows 4.1 for its window edges)
     - 4.008, 3.997
   * - ``enqueue_to_eligible_cycles``
     - latency
     - 8 at most
     - 7
   * - ``relink_move_cycles``
     - workload
     - 16 at most
     - 11.34

The enqueue and dequeue intervals depend on the traffic, so each is given as a bound
for full traffic spread over the banks: an offer in every cycle, consecutive
enqueues in different banks, and every member with work and ready, over
seeds 1 to 16 of the workload run (lowest 2.000 on both sides). Both bounds lie above one every two
cycles. Most of the cycles lost go to the bucket lock that keeps an enqueue and a
dequeue of one bucket apart, and the rest to write buffers that fill (record
"Throughput in the workload run").

Drain rule
----------

A moved bucket carries a marker (drain member, drain count), where the drain
count is the old member's dequeue count at the move. The bucket is held while
the marker is valid, its drain member is in service, and
(drain count - completion count) mod 2^13 lies in 1 to 2,052. The check is one
16-to-1 mux of completion counts and a 13-bit compare in D3. The completion
counts sit beside the dequeue unit and see a completion two to three cycles
after ``cpl_valid``, which can only hold a bucket longer.

A marker that is not held counts as absent for the drain check and for a move
(review case 1). The sweep clears it, and until then the sweep's count treats
the word as marked (Sweep). A move sets a new marker unless the word's marker is
held, and a failover keeps the word's marker unchanged (R4). For example, bucket
5 moves from member 3 to 7 with marker (3, 100). Member 7 fails while member 3
has completed only 90, so the survivor gets bucket 5 with the marker (3, 100)
and skips it until member 3 reaches 100.

A marker is set at most 2,052 ahead of its member's completion count: 2,048
words delivered and not completed, and at most four dequeued toward the member
and not yet delivered, which the output FIFO and the words on their way to it
keep at four together (D0 selects a member only while its FIFO and the words it
has been promised leave room). The window is therefore correct only if a member
never has more than 2,048 words delivered and not completed. The interface
requires this of every member (Completions), and the block does not check it.

Sweep
~~~~~

A marker that stays in a map word after it was passed would alias once its
member's counts run 6,140 past it (8,192 - 2,052), and the bucket would then be
held with nothing to wait for. A background sweep visits one map entry every
16 cycles as a relink engine job. The engine reads the word and checks its
marker without the bucket lock. Only a marker that is valid and not held makes
it take the lock, and if a lane write reaches the bucket between the read and
the lock grant it reads again under the lock before it clears the marker. A
bucket with no passed marker is never locked, so the sweep never holds up its
traffic.

The bound that matters is the dequeue count, not the completion count. When a
marker is released its member can still have 2,052 words dequeued and not
completed, so its dequeue count is up to 2,052 past the marker, and both a burst
of completions and the realignment at a member's return (below) move the
completion count up to the dequeue count. A member is served at most once every
six cycles. The sweep must therefore reach every entry within
(6,140 - 2,052) x 6 = 24,528 cycles of its release, waits included.

.. list-table::
   :header-rows: 1

   * - Sweep period
     - Pass
     - Dequeues in a pass
     - Worst lead at the sweep
     - Margin to 6,140
   * - 32 cycles (plan)
     - 32,768 cycles
     - 5,462
     - 7,514
     - none
   * - 16 cycles (as built)
     - 16,384 cycles
     - 2,731
     - 4,783
     - 1,357 dequeues, about 8,142 cycles of waits

The plan's count (at most 5,462 completions in a pass, below 6,140) leaves out the
2,052 dequeued and not completed at release, and the protocol model finds the
resulting alias.
A sweep every 16 cycles costs 0.06 map reads a cycle.

The period comes from a 4-bit timer on the free clock, which runs whether or not a
walk runs. A tick that finds no free engine is owed, up to seven, and a tick beyond
seven is dropped. The sweep pointer moves on only when a sweep job is dispatched, so
a dropped tick skips no entry. An owed sweep takes the next free engine ahead of the
walker, which waits for the one after, and ahead of planned moves. It does not take
an engine in the cycle after a walker read is issued, whose job would meet it on the
job bus. While the map may hold a marker, a pass therefore takes 16,384 cycles plus
the short waits of owed sweeps for an engine, whether or not walks run, and the
margin above covers those waits.

The sweep has nothing to do while no map word has drain valid set, which is the
normal state without planned moves, so it then stops, to keep the relink controller
and the engines closed at idle. A count on the free clock tells this state. Each
sweep read whose word has drain valid clear adds one, up to 1,024 plus the number of
engines, where the count stays. The count starts again at zero on two kinds of event,
and a restart wins over an addition in the same cycle:

- a map write decided in this cycle whose word has drain valid set, taken from the
  ring manager's lanes (every map write is on them, because software reads the map
  through ``MAP_DATA`` and changes it only through ``CMD``);
- every engine read other than a sweep read that finds drain valid clear, that is,
  a sweep read that finds a marker, held or not, and every move read.

The map is known to be clean once the count stands at 1,024 plus the number of
engines and no job is in an engine, reserved for one or waiting for dispatch. The
extra count covers one read of each job already in flight when the count restarted,
so the reads counted include one read of every entry made after the last restart,
and a marker written after that read restarts the count itself. While the map is
clean no tick is taken, owed sweeps are still dispatched (a few reads at most), and
the relink controller's clock stays closed. A core reset leaves the map clean, and
so does the self-test, which holds the relink controller in reset and ends with the
reset clear of the memories. The first marker written restarts the count, which
wakes the controller for the next tick, and a pass from there visits every entry
within 16,384 cycles plus the waits of owed sweeps, so a marker is still cleared
within the interface's bound of its release.

Two cases keep the sweep running longer than the markers need, which costs power
only. A move read restarts the count even when the move writes no marker, so the
sweep runs for a little over a pass after every planned move. A held marker restarts
the count at every visit, so the sweep runs until the marker has been released,
cleared, and followed by a pass of clean reads.

Relink
------

Relink work is done by the engines, one job each, which the relink controller
hands out. An engine's edit goes to the ring manager through the controller's
edit register, one at a time.

.. list-table::
   :header-rows: 1

   * - Job
     - Steps
   * - FAILOVER (a bucket from the walker, with its merged word)
     - lock requested at once; the walker's member choice arrives two cycles after the job, or the shared choice unit is asked if a lane write reaches the bucket before the lock is granted; INSERT into the chosen member, or back into the word's member when there is no survivor
   * - MOVE (bucket and member from ``CMD``)
     - lock; map word and queue count read; evaluation in the shared choice unit (choice, held, old member in service, its dequeue count); no edit if no member is found or the choice is the current member, else a WRITE of the new member and, for an empty bucket, the marker
   * - SWEEP (next map entry)
     - read and check without the lock; lock only for a valid marker that is not held, read again under the lock if a lane write reached the bucket meanwhile; WRITE with drain valid cleared

The shared choice unit is a three-stage pipeline in the controller that takes
one request a cycle. Wherever engines compete, they are granted round-robin,
starting after the engine granted last: the bucket locks, the engine that a new
job (from the walker, or a move or sweep) is handed to, engine reads, the shared
choice unit and the edit register to the ring manager. An engine that holds a
bucket lock, and an enqueue that waits for that bucket, are therefore not held
up behind a stream of jobs for the other engines. An engine's map and queue
reads are granted through a flop a cycle after the arbiter's grant, so no engine
state depends on the map grants in their own cycle. From the cycle its read data
arrives, an engine replaces its word's link with any lane write to its bucket.
An engine is free once its edit is loaded into the edit register, which keeps
the bucket lock until the ring manager applies the edit.

Failover
~~~~~~~~

When ``mbr_up[A]`` falls while A is in service, A is latched out of service,
its walk is made pending and armed, and its FIFO and words in flight are
dropped (review case 4). Completions of A are ignored while it is down or out
of service. The relink controller's clock gate opens through its enable flop
for any change that its wake sees, and also while an ``mbr_up`` port differs
from its registered copy, so the controller is clocked at the edge after the
one that first samples the change. A low or a high of a single core edge is
therefore seen like a longer one, and a one-edge low is a full failure.

The walker starts the lowest member whose walk is pending and armed, that has
nothing in flight, and that is out of service and not being released in that
cycle, so no walk starts on, or takes the ring of, a member in service. It
begins with a TAKE edit, which empties the member's ring context, and follows
the old links through memory, one bucket a cycle. Each bucket reached goes to an
engine reserved for it when the read was issued, so the walker issues only while
an engine is free and no owed sweep takes it first (Sweep). The walker also
chooses the member from the word it hands over (usable bits in the cycle after
the merged word, grant and member in the next): the word's member if it is in
service, else the first slot of that member's failover entry from slot b[9:6]
whose member is in service. The engine inserts the bucket into that member's
ring with its marker unchanged. With no survivor the bucket goes back into its
member's new ring.

The walker uses the raw macro output as the next address, which is the one
macro path that does not start at a flop: macro output (240 ps), 4:1 bank
select, bank decode and arbiter grant to the macro address. The read request
leaves out the compare with the start bucket, so the read that finds the end of
the walk is made and dropped, one extra map read per walk. The compare decides
only whether the bucket is issued to an engine. The merged word of the same
read arrives a cycle later, and if its link differs the read made from the raw
link is squashed and the chase restarts from the merged link (R9).

A walk ends when the link returns to the start bucket and every failover job has
finished. The member's walked bit is then set, and its walk stays pending if
its new ring holds buckets. An insert into a member out of service is allowed,
makes that member's walk pending and arms it, except for the walk's own
leftovers. Any rise of ``mbr_up`` or any release re-arms every pending walk, so
with all members down the buckets stay where they are until one comes up (R7).

A member is released when it is out of service, ``mbr_up`` is high, its walk has
ended and it is not being walked. Its completion count is then set to its
dequeue count, so descriptors lost with the port are not waited for (review
case 2). The member counts as in service only from the cycle after its release,
once the count has been set. In the release cycle its scheduler, the drain check
and the failover choices still treat it as out of service, so the service state
and the aligned count never disagree.

In the bench's workload run a member with 64 loaded buckets fails under full
traffic, and its release is seen through ``MEMBERS`` 121 cycles after the fall.
The walk, not the engine count, sets that time: before the stage gates, six engines
and eight both gave 120 cycles.
``relink_move_cycles`` (engines times the failover time over the buckets moved)
is therefore 11.34 against the bound of 16. The figure is read by polling
``MEMBERS``, so it is known to within one register read.

Planned move
~~~~~~~~~~~~

Software writes (bucket, member) to ``CMD``. Moves are dispatched only while no
walk runs and none can start, one every two cycles and after any owed sweep, and
a move only when no engine holds its bucket, so the moves of one bucket keep
command order. The engine locks the bucket, reads its map word and queue count,
and chooses the member as a failover would. With no member found, or the current
member chosen, nothing changes. Otherwise it writes the new member, and for an
empty bucket also a marker against the old member (its dequeue count) if that
member is in service and the word's marker is not held.

A non-empty bucket stays on the old member's ring until that member's scheduler
reaches it. D3 sees that the map names another member and D4 chooses the target
again. If that is this member the word is retagged. Otherwise the bucket is
unlinked and inserted into the target's ring with a marker against this member
at its dequeue count, unless the word's marker is held.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - func
     - 1.111 ns
     - 30 ps
     - 8 ps
   * - ``fabric_clk``
     - func
     - 2.000 ns
     - 60 ps
     - 8 ps
   * - both
     - shift
     - 10.0 ns
     - 30 ps core, 60 ps fabric (R13)
     - 8 ps

The functional clocks are asynchronous, and every crossing goes through
``pq_cdc`` as a toggle request with an acknowledge toggle back, each through two
flops, with the data held until acknowledged. A reset of either domain first
blocks the core half, then clears the fabric half, and only then releases the
core half, so no word is captured while its sender changes it (review case 5).

Each reset is asserted asynchronously and released by a two-flop synchroniser in
its own domain, and is also synchronised into the other domain. The port
handshake outputs (``enq_ready`` and each ``deq_valid``) are gated by the
asynchronously asserted reset, so no transfer is taken on the edge where reset
arrives (R11). Each of these seventeen ports has its own copy of the core reset
synchroniser placed beside it, because a single synchroniser flop would drive
them along the whole north and south edges. The port registers behind them are
held at zero by the datapath reset until after the memory clear, so a copy that
releases a cycle apart from the main synchroniser is not seen at the ports.
Every other flop is reset synchronously, because ASAP7 has no scan flop with an
asynchronous reset, and the reset synchronisers are the only non-scan flops.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, it does
     - Clears in
   * - ``core_rst_n``
     - drops every held descriptor, clears the queue table and writes the default map (256 cycles), zeroes the counts, clears the core half of every crossing, reloads the table copy; fabric registers are kept and core accesses end with ERROR
     - core synchroniser 2 core cycles, into the fabric 2 fabric cycles, handshake clear about 3 fabric cycles
   * - ``fabric_rst_n``
     - resets the fabric registers and the table; traffic goes on; a command crossing takes effect whole or not at all
     - fabric synchroniser 2 fabric cycles, core half blocked about 3 core cycles, acknowledged in 2 fabric cycles, then both halves cleared

Both paths together take about 8 fabric cycles and 5 core cycles, about 22 ns.
The interface's minimum of 64 ns for each reset (32 fabric cycles) covers them
about three times over. ``enq_ready`` rises only after the memory clear and the
table reload. In ``test_mode`` the synchronisers are bypassed.

In ``shift`` both clock ports run at 100 MHz from the tester with ``scan_en``
and ``test_mode`` high. Scan is full, in 16 chains, each in one clock domain:
chains 0 to 12 in the core domain and 13 to 15 in the fabric domain.
``scan_out`` is gated by ``scan_en``.

The chains are stitched after global placement by clock gate. The registers
under one gate form a group, and so do the registers on each domain's free
clock. A synchroniser's two stages are one unit, so no chain ends on a first
stage. A domain's groups are taken from south to north and fill its chains in
turn. A group is split only where a chain would otherwise end more than 2% off
its share of the domain's flops, which keeps the chains of a domain within a few
percent of each other in length. Each chain runs east through the groups of its
northern half and back west through those of its southern half, and each group's
flops follow each other in the direction of travel.

Where a chain passes from one group to the next, a lockup latch (``DLLx1``,
open while its clock is low) sits between the two flops, clocked from the
launching flop's clock net. The next flop's scan input then changes only at the
falling edge after the launch, so the hop holds across the skew between two gate
branches without hold buffers, and the latch adds no shift cycle. The latches
are named ``scan_lockup_<chain>_<n>``. After the clock tree, each stretch of a
chain between two latches is stitched again by leaf clock net, with the leaf
that clocks the next latch last, so that the latch and its launching flop share
a net. The latches and the groups keep their places in the chain.

Clock gates use the ICG cell behind ``pq_clock_gate`` with its test enable on
``scan_en``. There are unit gates on the relink controller, each engine, MBIST
and the core half of ``pq_cdc``, and one gate per member scheduler.
Each of the twelve bank arbiters has two, one for its write buffer
(``u_<store>_arb_gate``) and one for its read pipeline (``u_<store>_read_gate``).
The enqueue and dequeue pipelines have four stage gates each and the ring manager
five, instead of a unit gate (below). Each macro clock is gated by its own access
in its wrapper, and the two table copies in ``pq_cdc`` have gates of their own. The free core clock still drives
the reset synchronisers, the synchronisers and ready flag of ``pq_cdc``, the port,
completion and status registers of the member schedulers, the enqueue's input
register, the sweep timer and its clean-map count, the core readiness flags, the
usable-slot table behind the register gate that synthesis gives it, and the enable
flops of the unit and stage gates. On the fabric clock everything runs on the free
clock apart from the snapshot in ``pq_cdc`` and the failover table in
``pq_ahb_regs``, whose gate (``u_failover_gate``) opens for the data phase of each
write to the table, from a flop set in its address phase. Its enable flop is held on
in reset, so the table takes a fabric reset from the reset's second edge, which the
minimum reset length covers.

Unit gates sit near the root and see an early clock, so their enables come from
flops on the free clock, with at most two gates after the flop. Each enable flop is
set a cycle ahead by its unit's wake, which covers every flop of the unit that can
change at the next edge, and is held on in reset. Every pulse into a gated unit
comes from a flop whose setting condition is in that unit's wake, so its clock is
open in the cycle the pulse is high. Where a unit is asked by others, its wake also
takes the wakes of the units that may ask it:

.. list-table::
   :header-rows: 1

   * - Gate
     - Opens a cycle after
   * - bank arbiter, write buffer
     - its own reset, clear, buffered or arriving write; E4 and D5 writing that bank at the next edge; for a map bank a write that the ring manager's slots want in that bank or that its write register still holds
   * - bank arbiter, read pipeline
     - its own reset or read in flight; E1 and D1 for the bucket they hold or are about to take, D3's link read in every link bank; for a map bank also the relink controller's walker, an engine about to read that bank or a register access to it (for a queue bank only engines on a planned move and register accesses)
   * - core half of ``pq_cdc``
     - reset, a hold of either half, an access being served or a new access toggle, and without the flop also a fabric hold or a toggle of either request

The enqueue, dequeue and ring manager clock each register group only when its own
stage holds work, because a descriptor spends one or two cycles in a stage but six
or more in the unit. Each group's enable flop sits in its unit on the free clock:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Opens a cycle after
   * - ``u_enqueue.u_skid_gate``
     - skid buffer, E1 request and grant flags, bank turn
     - an accept, the input register, a skid entry or a request in flight
   * - ``u_enqueue.u_stage_gate``
     - E3, E4 and E5
     - an E1 request or issue, E3 or E4
   * - ``u_enqueue.u_insert_gate``
     - insert queue
     - E3 or E4 with an empty bucket, an entry in the queue
   * - ``u_enqueue.u_count_gate``
     - byte counters
     - E4
   * - ``u_dequeue.u_select_gate``
     - D0 to D2, select, cancel and in-flight flags
     - an eligible member, a pick, D1, D4, D5, an edit waiting, an insert by the ring manager
   * - ``u_dequeue.u_stage_gate``
     - D3, D4, D5 and the word register
     - a D1 offer or D2 grant, D3, D4 or D5
   * - ``u_dequeue.u_edit_gate``
     - edit queue
     - D3, D4 or an edit waiting
   * - ``u_dequeue.u_count_gate``
     - dequeue and completion counts
     - a word served in D4, a completion at the port or counted, a release
   * - ``u_ring.u_stage_gate``
     - slot A's stage register and its copy of the member's context
     - an edit staged or about to be taken, a relink edit held or being loaded, the enqueue's E4 and insert queue, the dequeue's D3, D4 and edit queue
   * - ``u_ring.u_slot_b_gate``
     - slot B's context register
     - a relink edit held or being loaded, the relink controller's ring wake, a slot A edit of the member that the relink edit names
   * - ``u_ring.u_context_gate``
     - the sixteen ring contexts
     - an edit that either slot will hold in the next cycle
   * - ``u_ring.u_write_gate``
     - write register, urgent flags, slot B's wait flag and the insert flags
     - a slot A edit other than ADVANCE, held or about to be taken, a relink edit held or being loaded
   * - ``u_ring.u_lane_gate``
     - buckets and words of the delayed lanes
     - an open stage or slot B gate, a relink edit held or being loaded

The selection group takes the ring manager's inserts, so that a bucket inserted
into an empty ring is picked without a lost cycle (the latency bound), and it also
takes D4, D5 and the edit queue, because those stages clear its cancel and
in-flight flags. The bank wakes of the dequeue take D0's pick without the D1
check, and the ring manager's bank wakes take the writes its slots want before the
go decisions, which keeps both late terms off the enable flops at the cost of an
edge now and then. A bank arbiter's read pipeline is clocked apart from its write
buffer, because D3's link read learns its bank only from the queue word it reads,
so it wakes the read side of all four link banks, and the write buffer, which
holds most of the arbiter's flops, then stays closed.

Most of the ring manager's flops are in the write register and the delayed lanes,
and the commonest edit under light load, ADVANCE, writes nothing. The write
register therefore opens only around an edit that writes, and the ring contexts only
for the edge at which an edit is applied. The delayed lanes copy the slots' words in
every cycle, valid or not, and the empty stage keeps copying the insert queue's head
and that member's context. So that every register keeps the value sequence it had
under one unit gate, these two groups also open after any edge that may have changed
what they copy. The go decisions reach the enable flops but never a gate. For each of
the five groups an assertion checks that its registers keep their value at every
edge that its gate skips outside reset, and the bench runs with them. A group whose
gate is closed when a reset arrives takes that reset one edge late, as every gated
unit does.

A sweep of a map word that has no marker to clear (drain valid clear, or a marker
that is still held) takes no lock, so it opens the relink controller, one engine and
one map bank, but not the ring manager. The engine is free again as soon as the word
arrives. While no map word has drain valid set, the sweep does not run, which keeps
the relink controller and the engines closed at idle (see Sweep). The MBIST gate opens on a registered copy of its
run, start and reset terms, ORed with the start pulse itself, which gives the
self-test one idle edge after each. The self-test holds the bank arbiters in reset,
so their gates stay open while it runs. The gates of the table copy and the snapshot
take their enables from the handshake flops alone. The core half of ``pq_cdc`` takes
the first edge of a core reset one cycle after the other units, which the reset's
length covers many times over.

These gates were added after the third release run, whose routed design gave idle
standard-cell power at 34.5% and partial load at 57.8% of full load, against
limits of 15% and 40%. The clock took 5.4 of 7.3 mW at idle and 7.4 of 12.2 mW at
partial load, because the bank arbiters and the core half of ``pq_cdc`` ran on the
free clock, every sweep opened the ring manager, and any enqueue or dequeue work
opened it too.

The stage gates, the split arbiter gates with their bank wakes and the stopped sweep
were added for the same power-ratio check after the second closure trial, whose tree
stage still gave idle at 17.0% and partial load at 51.0% of full load. At idle the
relink controller was open in 75% of the cycles and engine 0 in 69% for the sweep
alone, and under partial load the enqueue and dequeue were open in 55 to 60% of the
cycles and every bank arbiter in about 80%. The record "Gate duty at RTL" in
``runs/`` gives each gate's duty before and after.

The ring manager's group gates and the failover table's gate followed, because the
tree stage of that round still gave partial load at 43.1% of full load. Under
partial load the ring manager's unit gate was open in 51% of the cycles, and the
failover table's 1,024 flops ran on the free fabric clock in every run. The record
"Gate duty at RTL, third round" in ``runs/`` gives the duty of each new gate.

The background paper "A Consideration on Improvement of Fault Diagnostic
Resolution by Control-Point Insertion Using Multiplexer Default Inputs"
discusses the unused select codes of multiplexers with a number of inputs that
is not a power of two. Here every such code selects a defined input, which keeps
scan capture free of unknown values.

Clock tree
~~~~~~~~~~

Each clock has one tree from its pin, built by the flow's tree builder on the placed
design, with our own steps before and after it. Before the builder runs, the clock
gates are sized for what they drive, all LVT: x8 for a macro gate, whose clock pin is
25 fF, x4 for the gates behind ``pq_clock_gate`` (unit, stage, member and arbiter gates)
and x2 for the register gates that synthesis adds. Each unit gate is moved to the middle
of the registers and gates it clocks, so its subtree starts among them, and its enable
(one flop and at most two gates) takes the longer wire. Each macro gate stands beside
its macro's clock pin, just outside the keep-out, and is a sink of the register tree,
so the macros are clocked within the spread of the registers around them.

The builder estimates clock wires on M5, takes leaf clusters of at most 20 sinks within
25 um and puts a trunk buffer every 60 um. It chooses from BUFx4, BUFx8 and BUFx12f with
a BUFx16f root, all LVT, and adds no dummy loads. It balances each gated branch with a
chain of delay buffers, and ``flow/delay_trim.tcl`` then takes buffers off each chain
while the registers behind it stay later than their domain's mean by more than half a
buffer delay. After the tree, every clock wire longer than 40 um gets a buffer, and a
BUFx24 beside each clock pin drives the wire to the root buffer, which the builder puts
in the middle of its tree. The trunk nets, those that drive buffers or gates, keep twice
the default spacing on M5 to M7.

Left to choose, the builder made every clock
buffer a BUFx24 and added about 1,200 load cells to even out branches, all switching with
the clock, and the smaller buffers took the clock's power at full load from 9.08 to
6.32 mW on the second gating round's placement (record "Clock tree of smaller buffers").
The trunk rule also doubled the wire width at first, which left M5 rect-only markers that
the detailed router never removed, so the width goes back to each layer's own before
detailed routing (record "Detailed routing convergence").

Every clock pin must see at most 60 ps of slew at the typical corner, and the tree is
built to that figure at the slow corner (the flow's SDC sets it on the clock paths, and
the project's own check reads every pin of the tree at each corner in both modes).

In the routed third gating round before its ECO stage (route_g3), read with
``scripts/asbuilt.tcl``, the trees hold 2,859 buffers and 418 clock gates:

.. list-table:: Clock tree cells in route_g3
   :header-rows: 1

   * - Cells
     - Instances
     - Masters
   * - builder's buffers
     - 2,393
     - 2,159 BUFx16f, 34 BUFx12f, 200 BUFx8
   * - delay buffers left after the trim
     - 282 (core 265, fabric 17)
     - BUFx16f
   * - buffers on long clock wires
     - 182
     - BUFx2 to BUFx16f as the repairs sized them, 170 of them SLVT
   * - clock pin buffers
     - 2
     - BUFx24
   * - clock gates
     - 418
     - 16 ICGx8DC macro gates, 65 ICGx4, 337 ICGx2 register gates

The builder used its root cell for nearly every buffer above the leaves and no BUFx4 at
all. The core tree has 2,969 buffers and gates for 13,111 flops, 352 lockup latches and
the 16 clock pins of the twelve macros, and its sinks lie 18 to 28 cells below the clock
pin, 78% of them at 19 to 22. The fabric tree has 308 buffers and gates for 2,173 flops
and 36 lockup latches, 10 to 14 cells deep, 94% of them at 10 or 11.

The clock arrival in route_g3, with its SPEF and the SDC's 5% derate, late edge:

.. list-table:: Clock arrival in route_g3 (ps)
   :header-rows: 1

   * - Sinks
     - Pins
     - SS min, mean, max
     - SS spread
     - TT min, mean, max
     - TT spread
   * - ``core_clk`` registers
     - 13,463
     - 473.0, 532.9, 709.0
     - 236.0
     - 353.2, 397.6, 527.4
     - 174.2
   * - ``core_clk`` macro pins
     - 16
     - 499.2, 544.2, 597.6
     - 98.4
     - 373.5, 407.0, 445.2
     - 71.6
   * - ``fabric_clk`` registers
     - 2,209
     - 277.5, 303.0, 338.1
     - 60.6
     - 207.6, 226.8, 254.1
     - 46.4

The mean of the early and late arrival at the registers, from which the port budgets
count, is 496.3 ps at SS and 370.8 ps at TT for ``core_clk``, and 280.7 ps and 210.5 ps
for ``fabric_clk``. In the core domain 98% of the registers lie within 131 ps of each
other at SS (475.3 to 606.5 ps). The late tail is in the relink controller, whose latest
register (``u_relink_ctrl.v1_engine[1]``, 709.0 ps at SS) sits behind 26 cells, 14 of
them buffers on long clock wires.

The clock-pin slew check (``scripts/clock_slew.tcl``) on route_g3 with its SPEF, in the
functional mode, finds 17 of 22,242 pins over 60 ps at TT (worst 93.3 ps) and 25 at SS
(worst 98.4 ps), so the tree as built misses its limit. At TT every one of them is the
input of a buffer on one of two trunk nets on which one BUFx16f drives 15 or 16 buffers,
in the ring manager's lane-register subtree (``u_ring.lane_clk``) and the table copy of
``pq_cdc`` (``u_cdc.table_clk``). The shift mode and FF were not read on route_g3.

Those slews come from the wire, about 100 um of it on the lane net, so a larger driver
does not help. The ECO stage on the routed database therefore splits every clock net
that misses 60 ps at SS and drives only tree cells: each group of at most four loads,
found by halving the net's loads along its longer side, gets a BUFx8 at its centre. On
route_g3 that split the two nets above with four buffers each, which puts the same
extra stage on every branch of each net, and the stage's timing repair and second route
follow it (record "ECO check of the routed third gating round").

The registers at the ports must arrive within 5% of the period (55.6 ps) of their clock's
mean arrival at its port registers. In route_g3 at SS 150 of the 1,730 ``core_clk``
port registers missed that, all of them late: members 9 and 10 and 20 of their
``deq_data`` output registers, at up to 562.5 ps against a mean of 497.3 ps. The tree
builder balanced their leaf (``clkbuf_leaf_12``) against deeper branches with two
BUFx16f delay buffers of 22 ps each that serve only the gates of members 9 and 10 and
the enqueue unit's insert gate. The ECO stage takes a delay buffer of the tree out above
late port registers, nearest the registers first, when every port register below it
stays inside the window, and reads the arrivals again after each. Read on route_g3's
SS extraction without the repair that follows, it took out three delay buffers and
left none outside the window; the stage's timing repair then meets the setup and hold
that the earlier clock moves.

The block is one flat level, so sign-off's timing of it is already the flat timing of
the whole design, and no partition timing views are used.

Ports and budgets
-----------------

Port budgets are counted from the mean clock arrival at the port registers,
with ``BUFx4_ASAP7_75t_R`` driving inputs and 4 fF on outputs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - External delay
     - Left after uncertainty
   * - enqueue
     - north, centre
     - core
     - 450 ps
     - 1,111 - 30 - 450 = 631 ps to the first flop
   * - dequeue
     - south, member order
     - core
     - 500 ps
     - 1,111 - 30 - 500 = 581 ps from the last flop
   * - completion, status
     - south, beside each member
     - core
     - 550 ps
     - 1,111 - 30 - 550 = 531 ps to the first flop
   * - AHB-Lite
     - west
     - fabric
     - 900 ps
     - 2,000 - 60 - 900 = 1,040 ps

Port registers sit within about 20 um of their pins, and clock arrival at the
port registers must stay within 55 ps of the mean. Each member's 36 pins sit
together in its sixteenth of the south edge.

Floorplan
---------

The block is a 4:1 rectangle of 370 x 92.5 um with its long edges north and south. Its
core is 367.794 x 89.64 um (32,969 um2), 1.08 um in from the west and south die edges,
1.126 um from the east and 1.78 um from the north. The core top, at y = 90.72 um, lies
on both the 0.27 um row grid and the 0.048 um M4 track grid, because the macros stand
flush against it and their M4 pins must land on tracks.

The twelve macros measure:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size
     - Area of four
   * - fakeregfile_128x64
     - 8.36 x 33.6 um
     - 1,123.6 um2
   * - fakeram7_256x34
     - 8.93 x 42 um
     - 1,500.2 um2
   * - fakeram7_256x32
     - 8.36 x 42 um
     - 1,404.5 um2
   * - all
     -
     - 4,028.3 um2

The outline is sized for 52% utilisation, counted as standard cells, taps and macros
over the core. The first floorplan of the frozen RTL (commit 4fcef90) held 12,823 um2 of
standard cells after the scan swap, about 125 um2 of taps and 4,028 um2 of macros,
16,976 um2 in all, which needs 32,647 um2 of core at 52%. The 4:1 die that gives this
core with the margins above is 370 x 92.5 um, where that floorplan starts at 51.5%.

The routed third gating round before its ECO stage (route_g3, read with
``scripts/asbuilt.tcl``) holds 97,549 standard cells besides taps and fill. Their
14,576 um2, with 142 um2 of taps and 4,028 um2 of macros, cover 56.9% of the core
(56.4% without the taps):

.. list-table:: Cells of route_g3
   :header-rows: 1

   * - Cells
     - Instances
     - Area (um2)
   * - scan flops
     - 15,246
     - 5,557.2
   * - reset synchroniser flops
     - 38
     - 14.4
   * - lockup latches
     - 388
     - 85.0
   * - clock gates
     - 418
     - 124.5
   * - clock tree buffers
     - 2,859
     - 851.4
   * - hold buffers
     - 3,463
     - 252.5
   * - buffers of the placement's repair
     - 6,736
     - 627.6
   * - port buffers
     - 728
     - 53.3
   * - other repair buffers
     - 168
     - 22.7
   * - tie cells
     - 57
     - 2.5
   * - logic
     - 67,448
     - 6,985.3
   * - standard cells in all
     - 97,549
     - 14,576.2
   * - taps
     - 4,885
     - 142.4
   * - macros
     - 12
     - 4,028.3
   * - fill and decap
     - 165,366
     - 13,419.3

The macros stand in one row against the north core edge, unrotated (R0 or MY), grouped
by bank and mirrored so that two macros face each of six channels of 14 um (R12). West
to east the row holds link 0, queue 0, map 0, link 1, queue 1 and map 1, a centre gap of
28 um, then map 2, queue 2, link 2, map 3, queue 3 and link 3, so the map macros lean
toward the middle. The row is 102.6 + 6 x 14 + 28 = 214.6 um of macros and spaces, and
each macro is placed on the 0.054 um site grid, which adds up to 50 nm to each space.
As built it runs from x = 77.706 to 292.670 um (214.964 um), 77.706 um from the west die
edge and 77.330 um from the east, and reaches down to y = 48.72 um (the link macros to
57.12 um). Macros that stand back to back are 0.010 to 0.034 um apart.

.. list-table:: Channels and centre gap in route_g3
   :header-rows: 1

   * - Space
     - x (um)
     - Width (um)
     - Depth (um)
     - Covered by cells
   * - link 0 and queue 0
     - 86.066 to 100.116
     - 14.050
     - 33.6
     - 1%
   * - map 0 and link 1
     - 117.440 to 131.490
     - 14.050
     - 33.6
     - 2%
   * - queue 1 and map 1
     - 148.790 to 162.810
     - 14.020
     - 42.0
     - 1%
   * - centre gap
     - 171.170 to 199.206
     - 28.036
     - 42.0
     - 20%
   * - map 2 and queue 2
     - 207.566 to 221.616
     - 14.050
     - 42.0
     - 1%
   * - link 2 and map 3
     - 238.940 to 252.990
     - 14.050
     - 33.6
     - 2%
   * - queue 3 and link 3
     - 270.290 to 284.310
     - 14.020
     - 33.6
     - 2%

The depth of a space is that of its shorter macro. The channels keep 12 um of rows
inside 1 um keep-outs and carry a soft placement blockage over the row's depth, which
keeps global placement out and still lets the tree and the repairs put cells there. In
route_g3 each channel holds 19 to 68 cells, mostly hold buffers, the placement's repair
buffers, the macro gates and clock buffers. The centre gap lets the enqueue pins
in, with the enqueue's port registers under them and the rest of the enqueue pipeline
below. It has a partial blockage of 35% during global placement only, because the
detailed placer treats a partial blockage as a hard one. In route_g3 it holds 1,722
cells, among them 236 flops and 553 hold buffers. The blockages came after the third
release run, where the placer filled the channels and the gap with whatever logic sat
nearby and the enqueue's hold buffers and clock leaves were legalised across the map
macros (record "Third release run, layout").

The density target of global placement is the cells' own bound plus 5% of the free
area, so the cells cover the whole core. With a tenth, the ends of the die stayed half
empty while the band under the row was packed (record "First closure trial"). No region
or group constrains the units, and in route_g3 the placer put them as follows. The AHB
register file and ``pq_cdc`` sit at the west end, with all their registers west of
x = 100 um. The ring manager and the six relink engines sit at the east end, with 96% and
99% of their registers east of x = 280 um. The enqueue, dequeue, relink controller and
bank arbiters fill the rest, along the band under the row and toward both ends. The
member schedulers lie along the south edge in member order, and each member's dequeue
output registers sit in or next to its own 23.0 um sixteenth of the core, under its
pins, except member 8's. Those sit at x = 148 to 159 um, 30 to 57 um west of its pins
(x = 188 to 205 um).

The pins are on three edges: 68 on the north edge (M5, in the centre gap), 576 on the
south edge (M5, 36 for each member) and 122 on the west edge (M4). The east edge has none.

Signals are routed on M2 to M7, with M1 left to the cells' own pins and the rails.
Macros block M1 to M4, so wires over the row use M5 to M7. Global routing derates M2 to
55% of its tracks and gives M4 and M6 90% and 95%, which keeps the horizontal capacity
about the same and moves demand off M2, where the detailed router's markers gathered on
the third release run (59.6% of M2 in use, against 25% of M6). Long and critical nets
are routed on the upper layers first (resistance-aware global routing), and clock nets
are given M4 to M7. The global route that route_g3 was routed from had no overflow, with
52.7% of M2, 43.1% of M4 and 36.9% of M6 in use (record "Gate duty at RTL, third
round"). The detailed route uses the layers as follows:

.. list-table:: Routed wire in route_g3 (um)
   :header-rows: 1

   * - Layer
     - All nets
     - Share
     - Clock nets
   * - M2
     - 136,956
     - 15.8%
     - 2,286
   * - M3
     - 255,914
     - 29.5%
     - 6,965
   * - M4
     - 243,113
     - 28.0%
     - 10,799
   * - M5
     - 67,911
     - 7.8%
     - 7,762
   * - M6
     - 141,590
     - 16.3%
     - 21,403
   * - M7
     - 22,230
     - 2.6%
     - 11,058
   * - all
     - 867,714
     -
     - 60,273

Of the clock's wire, 54% is on M6 and M7, and 15% is on M2 and M3, where the detailed
router reaches the pins below the global route's layers. The 1,569 trunk nets carry
twice the default spacing on M5 to M7 (Clock tree).

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps that carry M6 up, and wide M8
and M9 straps fed from the chip's bumps (50 um grid, VDD and VSS alternating, so each
rail has a bump every 100 um along a row). The block assumes bump rows 12.5 and 62.5 um
above its south edge and columns every 50 um from 25 um. The static drop limit of 3% at
1.25 times full-load power is 2.4% at full-load power, because static drop is linear in
current. For IR analysis each 1R1W macro counts 2.0 mW and each single-port macro
1.5 mW, on top of the Liberty's clock energy (about 2.7 pJ a cycle, 2.4 mW at 900 MHz),
which is why every macro clock is gated by its access.

Model results
-------------

Both models are in ``model/`` and run with ``make model`` (rumur). The relink protocol
model is checked at full size with the sweep as one step under the lock, and in two
smaller copies with the sweep on the engines and its stop on a clean map (Sweep), whose
states at full size are beyond the run limit. The times are on one thread of a shared
machine.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - relink protocol
     - 3 members, 2 buckets, 2 handles, 2 engines, counts mod 8
     - 16,061,824
     - 618 s
     - no error
   * - relink protocol, sweep stop
     - 2 members, 2 buckets, 2 handles, 2 engines, counts mod 8
     - 6,465,544
     - 210 s
     - no error
   * - relink protocol, sweep stop
     - 2 members, 3 buckets, 2 handles, 2 engines, counts mod 8, one move
     - 1,172,032
     - 45 s
     - no error
   * - map pipeline
     - 2 members, 3 buckets, 2 banks, buffers of 2, 4 descriptors
     - 1,219,154
     - 189 s
     - no error

What the models decided or found:

- The sweep's bound must count dequeues past a released marker, and the 32-cycle
  sweep does not meet it (Sweep, above). With the plan's bound the protocol
  model finds a bucket held again after its old member returns, in 41 steps.
- The clean map needs both the count's allowance for the engines and the wait
  for sweeps in flight (Sweep, above). With a count of the entries alone, two
  sweeps that read out of order let the protocol model find a marker in a map
  taken as clean, in 19 steps. Without the wait it finds one in 26 steps, which
  takes three buckets to show.
- A member's completions must not lag its deliveries by more than 2,048, or the
  drain window is wrong (Drain rule).
- A walk that finds no survivor re-inserts its buckets into the member's new
  ring, and any rise or release re-arms it. With all members down this ends with
  every bucket on a ring whose walk will rerun, and with the member back up it
  serves them itself.
- A member returning during its own walk stays out of service until the walk
  has ended, and its completions do not count until then.
- Two planned moves of one bucket must not be in two engines, so the controller
  dispatches a move only when no engine holds its bucket.
- In the pipeline, a relink write may not go with a traffic edit that writes
  its bucket, or the previous or current bucket of that member, in the same
  cycle, and an engine must merge the lanes from the cycle its read data
  arrives. Each planted fault of these rules loses a ring link or a cached word
  in 9 to 21 cycles.

The models leave out cycle timing of the protocol, table rewrites, byte counts,
sequence numbers and the crossing between clocks. The pipeline model leaves out
markers and the queue table. Their faults and counterexamples are listed in the
models' own notes and are cases of the testbench.

The pipeline model describes the ring manager as first built. It decides slot A
in the cycle its edit is offered and slot B after slot A's go. It does not yet
model slot A's take stage, slot B's context register, the forwarding into both
or slot B decided beside slot A. The built rule for slot B checks against slot
A's claim rather than its go, which can only hold slot B more often, but the
forwarding is checked only by the bench for now.
