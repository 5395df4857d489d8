pondweed-qm interface
=====================

This document gives everything that can be seen at the ports and registers of
``pondweed_qm``, fully enough to build a testbench from. Internal structure is in
the specification. Cycle counts are core clock cycles unless a fabric cycle is
named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz (1.111 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 500 MHz (2.000 ns), asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``enq_valid``
     - in
     - 1
     - core
     - descriptor offered
   * - ``enq_ready``
     - out
     - 1
     - core
     - descriptor accepted on a cycle with both high
   * - ``enq_desc``
     - in
     - 64
     - core
     - descriptor, layout below
   * - ``deq_valid``
     - out
     - 16
     - core
     - bit m: member m offers a dequeue word
   * - ``deq_ready``
     - in
     - 16
     - core
     - bit m: member m takes the word on a cycle with both high
   * - ``deq_data``
     - out
     - 512
     - core
     - member m's word on bits 32m+31 to 32m, layout below
   * - ``cpl_valid``
     - in
     - 16
     - core
     - bit m: one completion of member m per cycle that it is high
   * - ``mbr_up``
     - in
     - 16
     - core
     - bit m: member m's link is up (level)
   * - ``HSEL``, ``HADDR[11:0]``, ``HTRANS[1:0]``, ``HWRITE``, ``HSIZE[2:0]``, ``HWDATA[31:0]``, ``HREADY``
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - ``HRDATA[31:0]``, ``HREADYOUT``, ``HRESP``
     - out
     -
     - fabric
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - low in functional use; high bypasses the reset synchronisers for test
   * - ``scan_en``
     - in
     - 1
     - static
     - low in functional use; high shifts the scan chains
   * - ``scan_in``
     - in
     - 16
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - scan chain outputs, low while ``scan_en`` is low

``test_mode`` and ``scan_en`` must be low in functional operation. The behaviour
below assumes so.

Descriptor and buckets
----------------------

.. list-table:: ``enq_desc``
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - handle (buffer number, 0 to 2047)
   * - 13:11
     - class
   * - 15:14
     - reserved, ignored
   * - 31:16
     - length in bytes
   * - 63:32
     - flow hash

The bucket of a descriptor is the hash folded to 10 bits:
``bucket = hash[9:0] ^ hash[19:10] ^ hash[29:20] ^ {8'b0, hash[31:30]}``.

A handle may be offered again only after it has been delivered on a dequeue
port. A handle that is never delivered (lost with a failed member, or dropped
by a core reset) must not be offered again before the next core reset. At most
2,048 descriptors are held at once, one per handle, so no other flow control is
needed.

.. list-table:: Dequeue word (``deq_data`` bits 32m+31 to 32m)
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - handle
   * - 13:11
     - class
   * - 23:14
     - bucket
   * - 31:24
     - sequence number: bits 7:0 of member m's dequeue count before this word

Normal operation
----------------

Enqueue
~~~~~~~

A descriptor is accepted on a rising edge of ``core_clk`` with ``enq_valid`` and
``enq_ready`` both high. ``enq_ready`` does not depend on ``enq_valid`` in the
same cycle, and an offer that has not been accepted may be withdrawn or changed.
At most one descriptor is accepted every two cycles. The descriptor is appended
to the tail of its bucket.

``enq_ready`` is low in the cycle after every accept, and while more than one
accepted descriptor waits for its queue and map reads. An accepted descriptor
waits for its reads while a dequeue or a relink job holds its bucket, while the
queue of inserts into the rings is full (counting the descriptors on their way
to it), and while its bank is taken by a dequeue in turn, by the failover walker
or by its write buffer. A descriptor offered with ``enq_valid`` held high is
therefore accepted within two cycles when the descriptor before it found its
bucket free and its bank open. The wait has no fixed bound, because it follows
the traffic in the bank and the relink work. With the default of six relink
engines, offers over all buckets under failovers and planned moves waited at
most 16 cycles, offers to the buckets of eleven to fourteen members that fall
together at most 12, and offers that all go to one bank up to 48 cycles (run
record "Interface figures on the repaired RTL").

Each bucket is mapped to one member. After reset, bucket b maps to member
b[5:2]. The map is changed by planned moves and by failover, described below.

Buckets are stored in four banks selected by bucket bits 1:0. The full rate of
one enqueue and one dequeue every two cycles holds while consecutive operations
fall in different banks, or in the same bucket. When all traffic falls in one
bank, the rate drops to one enqueue and one dequeue every four cycles.

A descriptor accepted when its bucket is empty and its member is up, with no
other traffic, can be selected for dequeue in at most 8 cycles after the edge
that accepted it. Its word then appears on ``deq_data`` 8 cycles after selection.

Dequeue
~~~~~~~

Each member has its own valid/ready port. A word is delivered on a rising edge
with ``deq_valid[m]`` and ``deq_ready[m]`` both high. ``deq_valid[m]`` never
falls without a transfer, except when member m goes down, a core reset is
asserted or the self-test starts. ``deq_data`` bits of member m are stable while
``deq_valid[m]`` is high and ``deq_ready[m]`` is low.

Each member serves the non-empty buckets mapped to it round-robin, one
descriptor per visit, in the order in which the buckets became non-empty. Within
a bucket, descriptors are delivered in the order in which they were accepted.
The block dequeues at most one descriptor every two cycles over all members, and
one member at most once every six cycles. Each member has an output FIFO of
four words behind its port. At most four words are dequeued toward a member and
not yet delivered, counting the FIFO and the words on their way to it, so a
failure discards at most four.

The sequence number is bits 7:0 of member m's dequeue count. The dequeue count
starts at 0 after a core reset and advances by one for each descriptor
dequeued toward member m, so consecutive words on one port carry consecutive
sequence numbers modulo 256 while the member stays up.

Completions
~~~~~~~~~~~

``cpl_valid[m]`` is high for one cycle for each descriptor that member m has
finished with, in the order of delivery on its port. It may be high in
consecutive cycles. Member m must not report more completions than words
delivered on its port, and must never have more than 2,048 words delivered on
its port and not yet completed. The block does not check either rule.
Completions are ignored while member m is out of service (see Member failure
and return). Completions count only words delivered since the last core reset or
self-test, and the member logic sends none for earlier words.
The completion count of each member is kept modulo 2^13.

Ordering rule
~~~~~~~~~~~~~

Descriptors of one bucket are delivered in acceptance order, each at most once.
When a bucket moves from member A to member B, no descriptor of the bucket is
delivered on B before every descriptor of the bucket delivered on A has been
completed by A, unless A goes down first. This is the property that the drain
marker enforces.

Planned moves
-------------

Software writes a move command (bucket, new member) to ``CMD``. The command
takes effect in command order. The outcome for every case where a move meets
other activity on the same bucket:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - target equals the bucket's current member, and no move of the bucket is pending
     - no change
   * - target is out of service (down, or back up but not yet released)
     - the failover table of the target chooses the member (entry target, slot bucket[9:6], first slot from there whose member is in service); if no member of that entry is in service, the bucket stays where it is
   * - bucket is empty
     - the map is updated at once; the bucket is held against its old member (see drain marker) until that member has completed every descriptor it was given before the move
   * - bucket is non-empty
     - the bucket stays on its old member's ring until that member's scheduler next reaches it; then it moves to the new member and is held against the old one
   * - a second command for a bucket whose earlier move has not finished
     - commands are taken in order, the later one wins; the marker of the first move is kept while it is live
   * - a move of a bucket that is held against an earlier member that is still up
     - the live marker is kept, so the bucket is still held until that member's completions pass it
   * - a move meets an enqueue or a dequeue of the same bucket
     - the order between them is free; the ordering rule holds either way

A move never reorders a bucket. The member that a bucket maps to can be read back
through ``MAP_INDEX`` and ``MAP_DATA``.

Drain marker
~~~~~~~~~~~~

A moved bucket carries a marker (drain member, drain count), where the drain
count is the old member's dequeue count at the moment of the move. The bucket is
held (skipped by its new member's scheduler) while
``(drain count - completion count of drain member) mod 2^13`` is between 1 and
2,052, which covers the 2,048 words that the old member may hold delivered and
not completed and the four that may be dequeued toward it and not yet
delivered. It is released once the old member has completed that many, or once
the old member goes down. A marker that has been passed counts as absent: a
later move replaces it with a new one. A passed marker is cleared in the
background within 16,384 cycles plus the short waits of the sweep for a free
relink engine, also while failover walks run.

Member failure and return
-------------------------

When ``mbr_up[m]`` falls, member m is taken out of service on the next edge:

- ``deq_valid[m]`` falls, and words in its FIFO and in flight to it are discarded.
  These descriptors are lost.
- its completions are ignored from then on.
- every non-empty bucket on its ring moves, with its queue intact, to the
  member chosen by the failover table: entry m, slot bucket[9:6], or the first
  following slot (slot+1, slot+2, ... modulo 16) whose member is up. A bucket
  keeps a live marker against another member that is still up.
- an empty bucket mapped to m is moved by the same rule when its next
  descriptor arrives.
- with no member up, buckets stay where they are until a member comes up; then
  they move by the same rule.

``mbr_up`` has no minimum low or high time. A low or a high seen at a single
core edge counts like a longer one, so a one-edge low is a full failure.

A choice made within a few cycles of another member's fall or release can still
see that member's earlier state. A bucket sent to a member that has just fallen
is moved on by that member's own failover entry, with its queue intact.

Member m stays out of service until ``mbr_up[m]`` is high again and the move of
its buckets has finished, whichever is later. ``MEMBERS`` bits 31:16 show which
members are out of service, and completions of a member are ignored for as long
as it is out of service, also after ``mbr_up`` has risen again. When it is
released, its completion count is set equal to its dequeue count, so descriptors
lost with the port are not waited for, and it is selected and its completions
count from the next cycle on. Buckets that moved away do not return by
themselves. Under full traffic the moves take at most 16 cycles per bucket per
relink engine. In the bench's workload 64 buckets move in about 120 cycles with
the default of 6 engines.

Registers
---------

The AHB-Lite slave has a 4 KB space, 32-bit accesses only. A transfer with
``HSEL``, ``HREADY`` and ``HTRANS`` NONSEQ or SEQ is taken on the fabric edge of
its address phase. IDLE and BUSY get an OKAY response with no effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Core
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - no
     - 0x5051_4D01
   * - 0x004
     - ``STATUS``
     - RO
     - no
     - [0] CORE_READY, [1] TABLE_BUSY
   * - 0x008
     - ``MEMBERS``
     - RO
     - yes
     - [15:0] ``mbr_up`` as sampled at the core edge before the one that forms the answer, [31:16] member out of service
   * - 0x00C
     - ``CMD``
     - WO
     - yes
     - move command: [9:0] bucket, [19:16] new member, other bits are ignored
   * - 0x010
     - ``MAP_INDEX``
     - RW
     - no
     - [9:0] bucket for ``MAP_DATA`` and ``QUEUE_*``, reset 0, [31:10] read as zero
   * - 0x014
     - ``MAP_DATA``
     - RO
     - yes
     - map word of bucket ``MAP_INDEX``, layout below
   * - 0x018
     - ``QUEUE_PTR``
     - RO
     - yes
     - [10:0] head handle, [26:16] tail handle of bucket ``MAP_INDEX``
   * - 0x01C
     - ``QUEUE_COUNT``
     - RO
     - yes
     - [11:0] descriptors in bucket ``MAP_INDEX``
   * - 0x020
     - ``MBIST_CTRL``
     - WO
     - yes
     - [0] write 1 to start the memory self-test
   * - 0x024
     - ``MBIST_STATUS``
     - RO
     - yes
     - [0] busy (reads 0, see below), [1] done, [2] fail, [27:16] failing macro (link 0 to 3, queue 4 to 7, map 8 to 11)
   * - 0x100 + 8A
     - ``FAILOVER_LO[A]``
     - RW
     - no
     - failover entry of member A, slots 0 to 7, slot s on bits 4s+3 to 4s
   * - 0x104 + 8A
     - ``FAILOVER_HI[A]``
     - RW
     - no
     - slots 8 to 15, slot s on bits 4(s-8)+3 to 4(s-8)
   * - 0x200 + 4m
     - ``BYTES[m]``
     - RO
     - yes
     - bytes enqueued to member m since the last core reset or self-test, modulo 2^32. A descriptor counts toward the member that its bucket's map word names when the descriptor is appended. If that member was out of service when the descriptor was accepted, it counts toward the member that the failover entry of that member chooses for the bucket, or toward the member itself when the entry names none in service
   * - 0x240 + 4m
     - ``COUNTS[m]``
     - RO
     - yes
     - [12:0] dequeue count, [28:16] completion count of member m

.. list-table:: Map word (``MAP_DATA``)
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - member
   * - 13:4
     - ring next (internal link, readable for debug)
   * - 14
     - drain valid
   * - 18:15
     - drain member
   * - 31:19
     - drain count

The reset value of ``FAILOVER`` entry A, slot s, is member (A + 1 + (s mod 15))
mod 16, so no entry names its own member and the sixteen slots of an entry
spread over the other fifteen members.

Access rules
~~~~~~~~~~~~

- Registers marked "no" under Core answer with zero wait states.
- Registers marked "yes" need the core. The data phase is extended
  (``HREADYOUT`` low) until the core answers, typically 10 to 20 fabric cycles.
  A ``CMD`` write also waits while the core's command queue (16 entries) is
  full. A read of ``MAP_DATA`` or ``QUEUE_*`` has the lowest priority at its
  bucket's map or queue bank, after the traffic, the failover walker and the
  relink engines, and no read is taken while the bank drains its write buffer,
  so the load on that bank sets the wait and nothing bounds it. With
  saturating traffic in one bank (one enqueue and one dequeue every four cycles)
  and failovers, the longest read seen took 438 fabric cycles.
- A core access made while ``CORE_READY`` is low, or one that the core has not
  answered when the core reset is asserted, ends with an ERROR response (two
  cycles, ``HREADYOUT`` low then high, ``HRESP`` high in both). A write then has
  no effect. An access that the core answered before its reset completes with
  OKAY, and that answer can still reach the bus up to six ``fabric_clk`` edges
  after ``core_rst_n`` falls. The effect of such a write is then cleared by the
  core reset like all other core state.
- An access to an offset not in the table, a write to an RO register, a read of
  a WO register, a transfer with ``HSIZE`` other than 3'b010, or an address with
  bits 1:0 not zero, ends with an ERROR response and has no effect.
- ``FAILOVER`` writes take effect in the fabric copy at once and reach the core's
  copy in the background, in write order. ``STATUS.TABLE_BUSY`` is high until the
  core's copy equals the fabric copy. Reads return the fabric copy.
- ``CORE_READY`` is high when the core is out of reset, its memories are cleared,
  its failover table copy is loaded, and no self-test runs.

Memory self-test
~~~~~~~~~~~~~~~~

Writing 1 to ``MBIST_CTRL`` runs March C- over all twelve macros. While it runs,
``enq_ready`` and every ``deq_valid`` are low and ``CORE_READY`` is low.
March C- makes ten accesses to each of the 256 rows, one a cycle, so the test
holds ``enq_ready`` low for at least 2,560 core cycles, and the memory clear
after it takes 256 more. The test destroys the queues: at its end the core
clears its memories and returns to the state after a core reset (default map,
empty buckets, counters at zero, every member out of service until released),
and keeps the failover table. Move commands waiting in the core are dropped when
the test starts. ``MBIST_STATUS`` keeps the result until the next start or core
reset. A start while a test runs is ignored. Because ``CORE_READY`` is low while
the test runs, ``MBIST_STATUS`` can only be read once the test and the memory
clear after it have ended. Software writes ``MBIST_CTRL``, polls
``STATUS.CORE_READY`` until it is high again, and then reads ``MBIST_STATUS``.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block. Both may be asserted at any time, for any reason.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - While asserted
     - After release
   * - ``core_rst_n`` alone
     - 64 ns
     - ``enq_ready`` and ``deq_valid`` are low from the asserting edge on; core
       accesses over AHB end with ERROR; fabric registers are kept
     - memories are cleared in 256 cycles and the failover table copy is
       reloaded; then ``enq_ready`` rises and ``CORE_READY`` is set. All held
       descriptors and the move commands waiting in the core are dropped,
       every bucket is empty, the map is the default, counters are zero. Every
       member starts out of service and is released, as after a failure, once
       its ``mbr_up`` is high
   * - ``fabric_rst_n`` alone
     - 64 ns
     - ``HREADYOUT`` is high and ``HRESP`` OKAY, so a transfer in flight ends
       with OKAY, and a read that waited for the core returns zero. Traffic
       continues
     - the fabric registers take their reset values (including ``FAILOVER``),
       and the core's copy of the table follows them. Move commands already
       taken by the core are kept. A command crossing at the moment of the
       reset either takes effect whole or not at all. ``CORE_READY`` is low,
       ``TABLE_BUSY`` is high and core accesses end with ERROR until the core's
       copy has been reloaded, at most 15 fabric cycles after ``fabric_rst_n``
       rises (19 if every synchroniser on the way resolves an edge late)
   * - both
     - 64 ns
     - as both rows above
     - as both rows above

Each reset input is synchronised to its own clock inside the block, so the
logic behind it leaves reset on the second rising edge of that clock after the
input rises. A master may start an AHB-Lite transfer on any ``fabric_clk`` edge
after ``fabric_rst_n`` rises. One whose address phase is on the first or second
edge is held with ``HREADYOUT`` low until the block can serve it, and is then
served as if it had started on the third edge. A fabric register access then
takes effect with OKAY, and a core register access ends with ERROR while
``CORE_READY`` is low. With ``test_mode`` high the synchronisers are bypassed:
the first transfer that must be taken is on the second ``fabric_clk`` edge after
``fabric_rst_n`` rises, and it is answered without wait states. One on the first
edge may be taken or ignored.

The 64 ns minimum covers two-flop synchronisation of each reset into the other
domain and the clearing of both halves of every crossing. A reset shorter than
that leaves the block in an undefined state until the next full-length reset.
