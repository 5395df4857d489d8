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
Both goals stay on the pending list with this cause.
