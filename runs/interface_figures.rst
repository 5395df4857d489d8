Interface figures on the repaired RTL
=====================================

We measured three figures that the interface gives for loaded operation: the
longest wait of an offer on the enqueue port, the longest core register read of
a bank under load, and the relink move cycles per bucket per engine. The RTL is
commit ed8f56c, and the scenarios are the bench's tests ``measure_offer``,
``measure_read`` and ``measure_failover``, added in 9ce12b7. They are selected
with ``+test=`` and are not among the sign-off runs. They drive the block through
the bench's own generator, port modes, model and AHB-Lite tasks, and print their
results on lines that start with ``MEASURE``. Every run took under five seconds.

Offer wait
----------

In ``measure_offer`` every member port is always ready and an offer is waiting in
every cycle, spread over all 1,024 buckets. Thirty rounds follow each other under
that traffic. In each, one member's port is held for 100 to 600 cycles so its
buckets fill, the member falls, four moves are written to ``CMD`` during its walk,
in some rounds a second member falls for up to 60 cycles, the member returns,
four more moves are written before its release and six after it. A move targets
only a member that the bench has seen in service, because the bench's model
learns of a release only through ``MEMBERS`` and cannot predict a move to a
member released in between. The wait counts the edges from the first one that
sees ``enq_valid`` high to the one that accepts the offer, so an offer accepted
at once waits one cycle.

.. list-table:: Offer wait, 6 engines, seeds 1 to 16
   :header-rows: 1

   * - Figure
     - Value
   * - offers accepted per seed
     - 11,618 to 12,826
   * - offers that waited more than two cycles
     - 566 to 662 per seed (about 5%)
   * - longest wait per seed
     - 8 to 16 cycles
   * - longest wait over all seeds
     - 16 cycles (seed 3)

The 16-cycle wait of seed 3 came 38 cycles after member 1 fell with 19 loaded
buckets, while the walk of its ring ran and a move command was written. Each of the
sixteen runs ends with ``BENCH PASS``.

Core register reads
-------------------

In ``measure_read`` the offers in every cycle go to the 256 buckets of one bank,
and every port is always ready. ``MAP_INDEX`` points at a bucket of that bank, and
``MAP_DATA``, ``QUEUE_PTR`` and ``QUEUE_COUNT`` are read back to back through 24
rounds, in which a member's port is held, the member falls (in 40% of the rounds
with a second one), and it returns and is released. The length of a read runs
from its address phase to the edge that ends its data phase, so a read with no
wait state takes two fabric cycles.

.. list-table:: Reads of MAP_DATA and QUEUE_*, 6 engines, 720 reads per seed
   :header-rows: 1

   * - Seed
     - Bank
     - Longest (fabric cycles)
     - Mean
     - Result
   * - 1
     - 1
     - 219
     - 18.9
     - pass
   * - 2
     - 0
     - 292
     - 23.4
     - pass
   * - 3
     - 0
     - 155
     - 20.6
     - pass
   * - 4
     - 2
     - 132
     - 20.4
     - pass
   * - 5
     - 2
     - 257
     - 20.7
     - pass
   * - 6
     - 3
     - 213
     - 20.2
     - pass
   * - 7
     - 3
     - 218
     - 19.0
     - pass
   * - 8
     - 3
     - 438
     - 23.9
     - fail, see below
   * - 9
     - 3
     - 217
     - 19.4
     - pass
   * - 10
     - 2
     - 257
     - 18.4
     - pass
   * - 11
     - 2
     - 154
     - 20.3
     - pass
   * - 12
     - 0
     - 235
     - 21.0
     - pass
   * - 13
     - 0
     - 208
     - 19.9
     - pass
   * - 14
     - 1
     - 196
     - 18.5
     - pass
   * - 15
     - 1
     - 182
     - 22.3
     - pass
   * - 16
     - 2
     - 267
     - 23.2
     - pass

The longest read in every seed was a ``QUEUE_COUNT`` read. The longest of all,
438 fabric cycles (436 wait states) in seed 8, ran from about core cycle 26,460
to 27,251, after member 15 had returned. The bank then accepted one descriptor
and delivered one every four cycles, the one-bank rate, and so every cycle of
the queue bank carried a read or a write of the traffic. Seed 8 ends with
``BENCH FAIL``, because the bench's AHB-Lite monitor reports an access with more
than 400 wait states as never answered and the bench's master gives up on it,
which then breaks the protocol checks of the following cycles. The measurement
itself is taken by its own monitor and is not affected.

The wait has no bound in the design. The register access in the relink controller
requests the bank until it is granted, and the bank arbiter (``pq_bank_arb``) grants
reads by fixed priority: at a map bank the walker, the enqueue, the dequeue and the
engines go first, at a queue bank the enqueue, the dequeue and the engines, and a
bank that gives the cycle to its write buffer grants no read at all. Nothing ages
the register request or reserves a cycle for it. The queue tables are single-port
macros, and under traffic held in one bank every enqueue and every dequeue makes a
read and a write of the same bank, which at one of each every four cycles fills
every cycle. The read is then served only when an enqueue or a dequeue of the bank
loses its slot, for the causes given in the record Throughput in the workload run. The time
through the crossing and back is fixed and small beside that, as the mean of about
20 fabric cycles shows.

Relink move cycles
------------------

The figure is engines times the failover time over the buckets moved. The failover
time runs from the edge that first sees ``mbr_up`` low to the middle of the first
``MEMBERS`` read that shows the member back in service, so it is known to within
one read (about 18 core cycles). The lower bound uses the middle of the read
before it. Two scenarios were run: the workload run (64 loaded buckets, every
member at line rate) and ``measure_failover``, in which the failing member's 64
buckets are loaded behind its held port and the member falls under offers in
every cycle over all buckets with every port always ready.

Counts other than 6 were built from a copy of the RTL in the build folder with the
default of ``RELINK_ENGINES`` changed, which is not in the repository. The bench's
``ENGINES`` stays 6, so for those counts ``relink_move_cycles`` was computed again
from ``relink_failover_cycles`` and ``relink_buckets_moved``, and ``measure_failover``
was given the count with ``+engines``.

.. list-table:: Cycles per bucket per engine, 64 buckets moved in every run, seeds 1 to 16
   :header-rows: 1

   * - Engines
     - Workload failover (cycles)
     - Workload figure
     - Offers in every cycle, failover (cycles)
     - Offers in every cycle, figure
     - Runs above 16 (of 32)
   * - 6
     - 100 to 121
     - 9.38 to 11.34
     - 117 to 139
     - 10.97 to 13.03
     - none
   * - 7
     - 101 to 121
     - 11.05 to 13.23
     - 99 to 139
     - 10.83 to 15.20
     - none
   * - 8
     - 100 to 121
     - 12.50 to 15.12
     - 103 to 157
     - 12.88 to 19.62
     - 5, all with offers in every cycle (1 also at the lower bound, 17.38)
   * - 10
     - 100 to 138
     - 15.62 to 21.56
     - 117 to 139
     - 18.28 to 21.72
     - 25 (6 also at the lower bound)

The failover time is much the same at every count, because the walk issues one
bucket a cycle at most and waits for the bank, so more engines only spread the same
time over more of them. The 16-cycle figure holds at 6 and 7 engines, with the
largest value 15.20 at 7. At 8 it holds in the workload run but not with offers in
every cycle, where it reaches 19.62, and at 10 it fails in most runs of both.
Every run of both scenarios at every count ends with ``BENCH PASS``.

Offer waits in two more scenarios
---------------------------------

The interface gives the offer wait without a bound, so it was measured in two more
scenarios on the RTL of commit aac1e1c, from a scratch copy of the bench in the build
folder that is not in the repository (bench built as sign-off builds it, at six engines):

- The grant scenario (``+test=grants``) with its group of falling members drawn at 11 to
  14 instead of 14, and its offers going to every bucket of those members instead of
  slot 2 of banks 1 and 2, with the bound check replaced by a print.
- ``measure_read``, where every offer goes to one bank, with the worst wait of an offer
  printed over its 24 rounds.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Seeds
     - Longest wait per seed (cycles)
     - Longest
   * - falling group, offers to all its buckets
     - 1 to 32
     - 5 to 12
     - 12
   * - all offers in one bank
     - 1 to 16
     - 27 to 48
     - 48

Every grant run ended with ``BENCH PASS``. Of the one-bank runs, seed 8 ended with
``BENCH FAIL`` on the bench's 400-wait-state limit for a register read ("access to 01c
never answered"), the monitor limit that the README lists as a weakness; its offer wait
(34 cycles) was printed before that. The single long waits were not traced to their
causes.

Commands
--------

The bench was built with Verilator 5.046 from the repository's root, with the RTL
files in the order of ``design.json``, the bench files after them and the macro and
clock-gate models that the sign-off bench uses (the kit's fakeram7 models with their
write corrected, the project's ``fakeregfile_128x64`` and an ICG cell):

.. code-block:: sh

   verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
     --Mdir $BUILD/obj --cc --main --exe --prefix Vbench \
     --top-module pondweed_qm_tb -o bench --x-initial unique --x-assign unique \
     --output-groups 4 --output-split-cfuncs 1000 -Itb -I. \
     $MODELS $RTL/pq_pkg.sv ... $RTL/pondweed_qm.sv tb/pq_ref_model.sv tb/pondweed_qm_tb.sv
   make -C $BUILD/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1

The runs, for seeds 1 to 16 and ``N`` the engine count of the build:

.. code-block:: sh

   $BUILD/obj/bench +test=measure_offer +seed=S +period_ns=1.111
   $BUILD/obj/bench +test=measure_read +seed=S +period_ns=1.111
   $BUILD/obj/bench +test=measure_failover +seed=S +engines=N +period_ns=1.111
   $BUILD/obj/bench +test=workload +seed=S +period_ns=1.111

Not checked
-----------

These are RTL simulations with zero-delay macro models. The offer wait and the read
length were measured at 6 engines only. The longest read is the longest that this
traffic produced, not a bound, and the longest offer wait is likewise the longest
seen in 16 seeds. The moves of ``measure_offer`` never target a member that is back
up and not yet seen released, so that case is not in its figure.

The twelve sign-off runs were repeated on the same build. Eleven pass, and
``test=resets`` with seed 7 fails with four bench errors, the same with and without
the measurement code: the bench still reports a ``MAP_INDEX`` write on the first or
second fabric edge after a fabric reset, which this RTL holds with wait states and
then serves, as the interface now states.
