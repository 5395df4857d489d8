Mutant runs
===========

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic
(default seed). A survivor gets a better test; the design is never changed to remove
one. Each run below is ``signoff run signoff/pondweed_qm.toml --only mutants`` at four
threads, which takes 12 to 14 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and bench
     - All modules
     - Control logic
   * - first draw
     - RTL of 07:12 with the first bench
     - 18 of 30 (60%)
     - about 14 of 20
   * - after the second bench pass
     - working tree of 09:10
     - 25 of 30 (83%, bar 85%)
     - 17 of 20 (85%, bar 70%)
   * - CI
     - commit 70b685a
     - 24 of 30 (80%)
     - 17 of 20
   * - before this bench pass
     - commit 7c35441
     - 25 of 30 (83%)
     - 17 of 20
   * - full-bank falls and ring moves
     - commit 418babb
     - 24 of 30 (80%)
     - 17 of 20
   * - self-test length
     - commit 4421ca7
     - 26 of 30 (86.7%, passes)
     - 17 of 20 (85%, passes)
   * - after the core's timing changes
     - commit 234af13 (RTL of 4fcef90)
     - 26 of 30 (86.7%, passes)
     - 17 of 20 (85%, passes)
   * - CI on the second release run's machine
     - commits f477154 and d3529f9 (RTL of 4fcef90)
     - 25 of 30 (83.3%, fails, pending)
     - 17 of 20 (85%, passes)
   * - falls on the edge of a fresh descriptor, on the same machine
     - commit 0a98403 (RTL of 4fcef90)
     - 26 of 30 (86.7%, passes)
     - 17 of 20 (85%, passes)
   * - clock gates on the bank arbiters, the core half of ``pq_cdc`` and the ring manager
     - commit 357a3c4
     - 24 of 30 (80%, fails)
     - 17 of 20 (85%, passes)
   * - port checks for the six survivors
     - commit cba1817
     - 24 of 30 (80%, fails)
     - 17 of 20 (85%, passes)

The run at 418babb lost one: the queue bank 2 ``write_first`` mutant (below) was set
aside and redrawn at 7c35441 and 4421ca7 but stayed a survivor at 418babb, where the
analysis behind the rule did not finish. The figures of a run therefore move by one
with that analysis and not only with the bench. The core's timing changes up to
4fcef90 left the draw as it was, and every verdict stayed the same.

On the machine of the second release run the analysis no longer sets the
``write_first`` mutant aside. Its proof runs under a limit of 20 CPU seconds, so the
machine's load does not decide it, and two CI runs at f477154 and d3529f9 (the second
with the function checks alone) both ended at 25 of 30. The check is listed as pending
with that figure. The margin was one mutant before, and the way back is a test that
catches one of the survivors below.

The run at 0a98403 (two threads, 32 minutes) catches the ring manager mutant that drops
slot A's arm of member 1, through the failover run, and is back at 26 of 30 with the
``write_first`` mutant still counted as a survivor. Both bars pass there. That run still
ended as a failure only because the mutant check's pending row was stale, and the row was
taken out of ``signoff/pending`` at 35d7f78. The margin is one mutant again.

Tests added in this pass
------------------------

All of them follow from the interface.

- Self-test length (mbist run). March C- makes ten accesses to every row, and a
  single-port macro of 256 rows takes one access a cycle, so ``enq_ready`` must stay
  low for at least 2,560 cycles over the test. We measure 2,820. This catches
  ``second`` stuck at 1 in ``pq_mbist``, which drops every read of elements 1 to 4
  (1,796 cycles). The bench checks no upper bound, because the interface gives none.
- Full map bank under every member's fall (flow run). All traffic goes to one bank at
  the offered rate, so its map reads leave too few free cycles for its writes and ring
  edits wait for room in its write buffer. Twelve of the bank's loaded buckets take
  planned moves first, so their unlinks keep the traffic slot busy. Each member in turn
  then falls while serving, with buckets loaded in the other banks and descriptors
  still going into its empty buckets of the full bank. Nothing may be lost but the
  words at the port, and no bucket may be reordered.
- Moves of a held port's newest ring bucket at 24 offsets against the next insert into
  that ring (moves run), so the command's map write meets the insert's write of the
  previous bucket. Every moved bucket must read back on its target.
- A deferred move whose target falls before the bucket leaves, where the failed
  target's table slot names the old member (moves run). The bucket stays and maps to
  the old member. The model accepts a marker against the old member or none there.
- Falls on the edge of a fresh descriptor (failover run). A descriptor taken on the
  edge where the block first sees its member down still goes to that member's own
  ring, and the walk takes the ring four to seven cycles after that edge. Its own
  inserts into survivors begin eight cycles after the take. The bench holds the
  member's port with eight loaded buckets, so four words sit in its FIFO and the new
  descriptor cannot be lost with the port (the bench reads a dequeue count of 4 in
  ``COUNTS`` after the core reset and checks the descriptor only then). One bank
  carries all other traffic, and two of the loaded buckets sit in it, so the walker's
  reads and the bank's rhythm hold the descriptor back until its insert lands about 9
  to 21 cycles after the fall, mostly after the take. The survivors of the loaded
  buckets get no other traffic, so each walk insert writes a single map word and can
  share the cycle with it. The descriptor must then reach a survivor within 400 cycles
  while the member stays down. Each fall starts from a core reset, and the length of
  the traffic before it steps through 12 values, on member 1 and then on one other
  member, 24 falls in all. On scratch copies with a probe the insert shared its cycle
  with a walk insert in 4 to 9 of every 12 falls over four seeds and five members, and
  the mutant that loses the arm of member 1 in that cycle failed the run with 9 of its
  12 falls undelivered. The run grows from 105 to 120 us of simulated time.

Survivors left
--------------

At commit 0a98403 four of the 30 (the ``write_first`` mutant among them) and three of
the 20 survive. None of them shows at the ports under the interface's rules, or only in
a race that the ports cannot aim at.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it is left
   * - member 8 clock gate enable stuck at 1 (``pq_clock_gate.sv``)
     - The member's clock never stops, which changes power only.
   * - table acknowledge synchroniser stage inverted (``pq_sync.sv``)
     - The acknowledge is a toggle, and the fabric half reloads its reference copy
       from the same synchronised signal whenever it holds, so only the polarity
       changes.
   * - engine 3 ``walk_wait`` stuck at 1 in the term that clears ``asked``
       (``pq_relink.sv``)
     - It needs a map write to a failover job's bucket around the walker's choice,
       in engine 3. A walked bucket sits on a ring that the walk has taken, so only a
       planned move or the sweep writes it then. Coverage shows no run reaching such a
       write, and no port sequence found aims at that cycle.
   * - enqueue E3 length load condition inverted (``pq_enqueue.sv``, control)
     - Equivalent in every reachable state: an issue always follows a cycle without
       one with the same skid head. The proof did not finish in its minute.
   * - dequeue wake with ``|cpl_counted`` stuck at 1 (``pq_dequeue.sv``, control)
     - The unit's clock stays open, which changes power only.
   * - member 11 FIFO ``push`` stuck at 1 (``pq_member_sched.sv``, control)
     - The stale word lands only in an empty entry, so it shows on ``deq_data`` only
       while ``deq_valid`` is low, where the interface fixes nothing.

The queue bank 2 ``write_first`` mutant (``pq_bank_arb.sv``, the full compare made
against 0) is equivalent in this design. The top drives the queue arbiters'
``wr_urgent`` from ``wr_room`` of one or less, and ``wr_room`` is the depth less the
count, registered with it. The buffer therefore already gives the macro to its writes
at three and four entries, and the full term adds nothing. When the rule does not set
it aside, it counts as a survivor.

The two survivors that change power only (the member 8 gate enable and the dequeue wake)
are not equivalent: with a limit of 900 CPU seconds instead of the check's 20, both
proofs ended with "Networks are not equivalent". A testbench check of clock-gating
intent, which counts edges of every unit and member gated clock over the idle run's
power window, catches both (member 8's clock ran 3,000 of 3,000 idle cycles, and the
dequeue clock likewise), but sign-off's design check does not let the bench reach
inside the design, and the mutant check renames every internal signal, so such a
check cannot stand in the bench. It was tried on a scratch copy and not committed. The
margin has to come from a port-level test of another survivor.

The same trial showed that the ring manager's clock gate opens on every relink wake,
so in the idle run it runs in 12 of every 16 cycles beside the relink controller's,
while the sweep that wakes them sends no edit to the ring. This costs idle power and
is not a functional fault. It was changed with the clock gates below, and a sweep
without a live marker no longer opens the ring manager.

Clock gates run
---------------

The clock gates that followed the third release run's power-ratio failure (idle 34.5%
and partial load 57.8% of full load, against 15% and 40%) moved the draw. The run at
357a3c4 (two threads, 47 minutes) draws three mutants in the bank arbiter's new wake,
which the proof shows equivalent, and two new survivors among all modules, so the check
fails at 24 of 30:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it is left
   * - ``mbist_on`` stuck at 1 (``pondweed_qm.sv``)
     - The self-test clock never stops while the self-test is idle, which changes
       power only. The line is unchanged, and only the draw reached it.
   * - request compare inverted in the enable of the core half's clock gate
       (``pq_cdc.sv``)
     - The core half takes a new request one core cycle later, so an access is
       answered a cycle later. The interface leaves the access latency free, so no
       port test can hold it. The unit test of ``pq_cdc`` now checks the edge that takes
       each request and table toggle, and fails from the first request on a scratch copy
       with this mutant, but unit tests do not count in the check.

The other four survivors are those listed above. The margin still has to come from a
port-level test of one of them.

Port checks for the six survivors
---------------------------------

We went through the six survivors of the clock gates run again, looking for a check at
the ports that follows from the interface or the specification. None was found, so the
bench is unchanged, and the run at cba1817 (three threads, 33 minutes) ends at 24 of
30 with the same six survivors, and at 17 of 20 in control logic. Coverage in the same
run reached 98.4% of lines and 97.7% of branches.

The request compare in the core half's gate is the only one of the six that changes
what the bus sees. With the compare inverted, the gate stays shut on the edge where a
new access toggle first shows, so the core half takes the access one core cycle late.
On a scratch copy of the RTL with the mutant, the regs run gave these wait states at
idle:

.. list-table::
   :header-rows: 1

   * - Register
     - RTL as built
     - With the mutant
   * - ``MBIST_STATUS``
     - 6 to 7
     - 7
   * - ``MEMBERS``, ``COUNTS[m]``
     - 7 to 8
     - 8 to 9
   * - ``CMD``
     - 7 to 8
     - 7 to 8
   * - ``MAP_DATA``
     - 9 to 10
     - 10 to 11

A bound of 8 wait states on ``MEMBERS`` would catch it, but that bound holds only in
simulation, where a crossing takes no time. On the chip each crossing path may take up
to 1,111 ps (integration notes, Clocks and resets), and a toggle that reaches a
synchroniser at its clock edge can be taken an edge later. One core period more on the
request and one more on the acknowledge add up to 2.2 ns, which is two more fabric
cycles at the worst phase. The bound that the crossing design gives an integrator is
therefore 10 wait states for ``MEMBERS``, and the mutant's 9 lies inside it. Any bound
tight enough to see one core cycle would be a requirement of the simulation and not
of the block, so we did not add one. The interface's "typically 10 to 20 fabric
cycles" for a core access is also loose against the 7 to 11 cycles of these data
phases, which we left as it is.

The other five cannot be seen at the ports:

- The queue bank 2 ``write_first`` mutant is equivalent (see above).
- The table acknowledge synchroniser stage only inverts the acknowledge. The fabric
  half reloads its reference copy from the synchronised signal during every hold, and
  every reset passes through a hold, so after any reset both sides carry the same
  inversion.
- ``mbist_on`` stuck at 1 and the member 8 gate enable stuck at 1 only keep a clock
  running. The self-test's flops and the member scheduler's flops hold their values
  while their units are idle, so the extra edges change nothing at the ports, and the
  bench may not look at clocks inside the design.
- Engine 3's ``walk_wait`` term changes only the cycle in which the walker's choice
  arrives after a write to the bucket has already made the engine drop it. In that
  cycle the mutant clears ``asked`` again, so the engine asks the shared choice unit
  again before its stale answer is back, where the original asks once that answer has
  come back. Both ask from the current word. We found no port sequence that aims at
  that cycle.

The check therefore stays at 24 of 30 and is listed as pending with that figure. The
bench passes all twelve runs at cba1817, in 47 s together against the 40 s aim.
