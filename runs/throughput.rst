Throughput in the workload run
==============================

The workload run prints an enqueue interval of 2.008 cycles and a dequeue interval of
2.006 cycles (seed 1) against the specification's limit of 2.0. The loss was traced on
RTL dc2ca3b with a probe bound into a copy of the bench, which logged every cycle of
the throughput window and gave each cycle beyond the two-cycle cadence a cause. The
source was never empty, every port was ready, and the window holds no failover and no
move, so the loss is in the design and not in the figure's window.

.. list-table:: Cycles lost in the window, seed 1 and 20 seeds together
   :header-rows: 1

   * - Side
     - Cause
     - Seed 1
     - 20 seeds
   * - Enqueue
     - E1 waits for a dequeue of its bucket at D4 or in the edit queue
     - 4
     - 76
   * - Enqueue
     - E1 waits for a dequeue of its bucket at D2 or D3
     - 2
     - 44
   * - Enqueue
     - insert credit used up behind a full map write buffer
     - 2
     - 16
   * - Enqueue
     - queue bank closed
     - 0
     - 5
   * - Dequeue
     - D1 cancelled by an enqueue of its bucket at E4
     - 4
     - 42
   * - Dequeue
     - D1 cancelled by an enqueue of its bucket issuing at E2
     - 0
     - 44
   * - Dequeue
     - D1 read lost to E1 in the same bank
     - 0
     - 23
   * - Dequeue
     - map bank closed for urgent ring writes
     - 2
     - 12
   * - Dequeue
     - queue bank closed or not attributed
     - 0
     - 8

So most of the loss is the bucket lock that keeps an enqueue and a dequeue of the same
bucket apart, and the rest is write buffers filling. Sweep reads never cost a slot on
their own.

Three changes were tried in copies of the RTL, none of them in the repository:

.. list-table::
   :header-rows: 1

   * - Change
     - Enqueue / dequeue, seed 1
     - Mean over 20 seeds
     - Other runs at seeds 21 to 24
   * - D1 no longer gives way to an enqueue at E3 or E4, six-entry write buffers
     - 2.006 / 2.000
     - 2.0070 / 2.0021
     - random 24 fails
   * - the same, and E1 no longer waits for a dequeue at D4 unless an engine wants the bucket
     - 2.000 / 2.002
     - 2.0017 / 2.0022
     - moves 22 and random 22 fail
   * - D1 goes ahead of an issuing enqueue with a forward
     - dequeue 2.000 on every seed
     -
     - single-flow enqueue interval 6.0

None reaches 2.0 on both sides, two bring reference-model errors at other seeds that are
not explained yet, and the third breaks the single-flow rate. Closing the gap needs the
enqueue and dequeue updates of one bucket's queue word to merge instead of taking turns.

Fourth attempt: merged queue word
---------------------------------

The fourth attempt takes the lock out. An enqueue and a dequeue of one bucket are in flight
together, and their queue word updates merge in one read-modify-write: E3 takes the count
less one from a dequeue at D4 (and its new head at E4), E3 takes the count and new head
from a dequeue at D5, and D3 takes the count plus one and the new tail from an enqueue at
E4. When D5 and E4 write the same bucket in one cycle, E4 writes the merged word and the
D5 write is dropped. The rule was written into the specification and the pipeline model
first. The model, extended with the queue word, the link memory and the ring manager's
stage registers, passed at 1,290,384 states in 91 s with three descriptors (four ran past
five minutes) and caught each forward left out in 7 to 18 steps. The change was not kept,
for the reasons below, so the specification, the model and the RTL in the repository keep
the bucket lock.

The sign-off bench run (seed 1 of each run) gave:

.. code-block:: none

   FIGURE enqueue_interval_cycles 2.001
   FIGURE dequeue_interval_cycles 2.003
   FIGURE single_flow_enqueue_interval_cycles 2.667
   FIGURE single_flow_held_enqueue_interval_cycles 2.026
   ERROR 3243.625 ns cycle 2917: one bucket takes a descriptor every 2.03 cycles, expected 2

Every bench run was then repeated at seeds 1 to 20 with the compiled bench, on the RTL
before the change and with it.

.. list-table:: Bench runs at seeds 1 to 20
   :header-rows: 1

   * - Figure or run
     - Before (bucket lock)
     - Merged queue word
   * - ``enqueue_interval_cycles``, mean and worst
     - 2.0071, 2.015
     - 2.0012, 2.003
   * - ``dequeue_interval_cycles``, mean and worst
     - 2.0065, 2.018
     - 2.0030, 2.007
   * - ``single_flow_enqueue_interval_cycles``
     - 2.000 on every seed
     - 2.667 on every seed
   * - ``single_flow_held_enqueue_interval_cycles``
     - 2.000 on every seed
     - 2.026 on every seed
   * - one-bank enqueue and dequeue, mean
     - 3.994, 4.010
     - 3.998, 4.001
   * - flow
     - 20 of 20 pass
     - 0 of 20 pass (held single flow above 2.01)
   * - moves
     - 20 of 20 pass
     - 19 of 20 pass (seed 7)
   * - workload, partial, idle, latency, failover, resets, regs, mbist, longstall, random
     - 20 of 20 pass each
     - 20 of 20 pass each

The single flow slows down because one bucket's enqueues alone fill its queue bank. Each
enqueue reads and writes the single-port queue macro once, so one enqueue every two cycles
takes every cycle of the bank. The lock used to cancel the flow's own dequeues while its
enqueues streamed. Now each dequeue adds a queue read, and a write unless it meets an E4,
in the same bank, and the enqueue loses those cycles. With the port held, the few
dequeues before the member's FIFO fills still cost 2.026.

Moves seed 7 fails in the reference model (``bucket 580 delivered on member 2, expected
member mask 0008``, cycle 6626). Bucket 580 was moved from member 3 to 2 while non-empty,
and 86 cycles later back to 3, while enqueues and dequeues of it ran every two to six
cycles. A word then came out on member 2. The second attempt above failed moves 22 in a
similar way after relaxing the E1 wait, so the bucket lock appears to also order a planned
move against traffic in a way the specification does not state. This has not been traced.

Both goals stay on the pending list. A merge that keeps the single-flow rate needs the
dequeue to take the queue word from an enqueue of its bucket in flight instead of reading
the bank, and the moves failure must be traced before the lock is taken out again.

The changed specification was reviewed from the requirements and the specification alone.
The review found the merge itself correct in the same-cycle and offset cases it traced, and
two serious faults in the rule as written. First, the E3, E4 and D5 rows forwarded from any
dequeue of the bucket, while only a served dequeue may forward: a dequeue held at D3 whose
link read returns the old head would let the enqueue's E4 overwrite the head and lose a
handle. The model did not see it, because every dequeue in it serves its bucket. Second,
nothing stopped two enqueues of one bucket being granted one cycle apart after a lost
arbitration, and the second E3 would then miss the first one's E4 write and lose a
descriptor. The review also found that the hazard rule "while a unit holds a bucket, only
that bucket's ring link can change" no longer held, and that the read-visibility rule was
stated three ways. Because the change was dropped, these findings need no test in the
present design. A fifth attempt must carry the served condition and an enqueue-to-enqueue
rule or forward, model held and moved dequeues and two enqueues in flight, and turn each
case into a directed test.

Intervals over sixteen seeds
----------------------------

The workload run's throughput window (an offer in every cycle, consecutive enqueues in
turn over the four banks, every member ready) was run for seeds 1 to 16 on the bench of
the RTL of commit 199c902 (``+test=workload +seed=N`` on the bench that sign-off builds):

.. list-table::
   :header-rows: 1

   * - Figure
     - Seed 1 (sign-off)
     - Lowest
     - Highest
   * - enqueue interval (cycles)
     - 2.007
     - 2.000
     - 2.015 (seed 11)
   * - dequeue interval (cycles)
     - 2.005
     - 2.000
     - 2.016 (seed 7)

The sign-off figure is one seed's. The specification (Bench figures) gives the highest as
the bound for this traffic.
