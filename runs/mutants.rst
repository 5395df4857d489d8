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
   * - ring manager by register group (third gating round)
     - commit aee087c
     - 24 of 30 (80%, fails)
     - 18 of 20 (90%, passes)
   * - inserts after moves on every ring
     - commit 5f40890 (RTL of aee087c)
     - 24 of 30 (80%, fails)
     - 19 of 20 (95%, passes)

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

Inserts after moves on every ring
---------------------------------

The ring manager's group gates (record "Gate duty at RTL, third round") brought one new
control survivor into the draw, mutant 101: ``b_go && b_write && context_q[m].valid``
inverted in the refresh of a ring's cached previous word (``pq_ring.sv`` line 521, in
``u_ring.context_next``). Yosys unrolls the loop over the sixteen rings, and the drawn
copy is that of member 7. With the mutant, a relink WRITE to ring 7's previous bucket
leaves the cached word as it was, and the ring instead copies the relink controller's
last word at any later edge that the contexts' gate lets through. The run before this
pass (``--only mutants -j 2``, 42 minutes, commit aee087c) gave:

.. code-block:: none

   OPEN  mutants      1 of 2 items passed, 2495 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
           note: survivor 101 (control): rtl/pq_ring.sv:521: 'b_go && b_write && context_q[m].valid' inverted in
                 'b_go && b_write && context_q[m].valid && context_q[m].prev == relink_bucket', in the logic of u_ring.context_next

The interface says what this breaks. A planned move of a non-empty bucket writes the new
member into its map word at once, and the bucket must go to that member when its old
member's scheduler next reaches it. If the bucket is its ring's previous bucket, the
next insert into that ring rewrites its word from the cached copy. With a stale copy the
insert puts the old member back, and the move is lost. The moves run already had this
pair (``inserts_meet_moves``), but on one member's ring only, member 5 at this seed,
while the drawn copy is member 7's.

The moves run now also calls ``inserts_after_moves``. Each member in turn holds its
port and gets six descriptors in one bucket, which fill its four-word FIFO and leave
that bucket alone on the ring. The bucket is moved to member + 3, and 64 cycles after
the ``CMD`` write is answered one descriptor goes into a new bucket of the member, whose
insert rewrites the moved bucket's word. That new bucket is then moved the same way and
a third one inserted. Once all ports drain, each of the 32 moved buckets must read back
its target in ``MAP_DATA``. The moves run grows from 19 to 25 us of simulated time.

We saw the check fail on the mutant itself. The bench was built exactly as the mutant
check builds it (its Verilator command on the check's mutated netlist, with this
bench) and the moves run repeated with the check's plusargs. With no mutant
(``+signoff_mutant=150``) it ends in ``BENCH PASS``. With ``+signoff_mutant=101`` it
fails on member 7's two moved buckets:

.. code-block:: none

   ERROR 16473.722 ns cycle 14814 model: MAP_DATA of bucket 20 member 7, expected 10 (MAP_DATA 0012c147)
   ERROR 16473.722 ns cycle 14814: bucket 20 moved to member 10 maps to member 7
   ERROR 16503.722 ns cycle 14841 model: MAP_DATA of bucket 21 member 7, expected 10 (MAP_DATA 001ac167)
   ERROR 16503.722 ns cycle 14841: bucket 21 moved to member 10 maps to member 7
   BENCH FAIL 2 bench errors, 2 model errors

Before the drawn copy was known, we tried a scratch copy of the RTL with the term
inverted by hand for all sixteen rings, against a first version of this change that
only added later rounds to ``inserts_meet_moves``. That run failed already in the
unchanged rounds, from round 9 on (bucket 149 of member 5 read back member 5 instead of
7), so the old pair does see the fault on its own ring. The drawn mutant touches member
7's ring alone, which is why the final test visits every ring. The first version was
not committed.

The results after this pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (aee087c)
     - After (5f40890)
   * - mutants, all modules
     - 24 of 30 (80%, fails)
     - 24 of 30 (80%, fails), the same six survivors
   * - mutants, control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%), mutant 101 caught by the moves run
   * - bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass, 44 s in all against the 40 s aim
   * - coverage
     - lines 98.11%, branches 97.37%
     - lines 98.30%, branches 97.61%
   * - bench figures
     - enqueue and dequeue intervals 2.007 and 2.005
     - unchanged (2.007 and 2.005), as are the other figures

The seven other survivors stay. We went through each again with the check's own
description of the change:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why it stays
   * - 22, queue bank 2 ``write_first``, a constant bit of the full compare inverted (``pq_bank_arb.sv:93``)
     - Equivalent in this design, as described above.
   * - 17, ``u_cdc.u_fabric_sync.stage1[1]`` inverted (``pq_sync.sv:13``)
     - This is the table acknowledge. ``table_ack_seen`` loads only from the
       synchronised value, during every hold and on each change, and every reset of
       either domain passes through a hold, so from the first reset on both copies carry
       the same inversion and nothing downstream changes.
   * - 12, ``mbist_on`` stuck at 1 (``pondweed_qm.sv:414``), and 16, ``member_on[8]`` stuck at 1 at the enable of member 8's gate
     - The gated registers take at every extra edge the value they hold (the self-test's
       sequencer is idle and its compare register sees a constant, and the member's
       FIFO, counts and arrival register change only on the pulses that open the gate).
       Only power changes. No port or register shows a clock or an enable, and the bench
       may not reach inside the design.
   * - 20, engine 3 ``walk_wait`` stuck at 1 in ``walk_choice_valid && walk_wait``, in the logic of ``asked`` (``pq_relink.sv:183``)
     - The mutant clears ``asked`` when the walker's choice arrives after a lane write
       already made the engine drop it, if the word is then stale or hit again. That
       needs two map writes to the walked bucket within the three cycles from the job
       to the walker's choice, before the engine holds the lock. A walked bucket is in no
       ring context, so only a move or sweep job that holds its lock writes it, once,
       and a second job can write only after the first job's edit has been applied and
       the lock has passed, at least three cycles later by our reading of the lock and
       edit path. This was not simulated.
   * - 32, ``access_change`` inverted in the enable of the core half's gate (``pq_cdc.sv:280``)
     - The core takes an access one core cycle later, inside the latency that the
       interface leaves free (see "Port checks for the six survivors").
   * - 110, member 11 FIFO ``push`` stuck at 1 (``pq_member_sched.sv:96``, control)
     - The stale word lands only in an empty entry, so it shows on ``deq_data`` only
       while ``deq_valid`` is low, where the interface fixes nothing.

All modules therefore stay at 24 of 30 against the bar of 26, and the check stays
pending with that figure.

The mutant check after the change was run twice at two threads. The first run ended in
an error after 2,257 s, because mutant 26's bench (a failover run) was ended from
outside with signal 15. By then it had already caught mutant 101 in the moves run with
the lines above. The second run (2,281 s) completed:

.. code-block:: none

   OPEN  mutants      1 of 2 items passed, 2281 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
           note: survivor 110 (control): rtl/pq_member_sched.sv:96: g_member[11].u_member.push stuck at 1 in
                 'push && base == 3'(i)', in the logic of g_member[11].u_member.entry

``tests/unit/run.sh`` passes as before (393,564 passed, 0 failed). Neither the gate-level
bench nor the rest of sign-off was run for this change, which touches the bench alone.

Held markers and the stopped sweep
----------------------------------

The sweep stops while no map word has drain valid set, and a sweep read that finds a
marker, held or not, must restart its clean count (specification, Sweep). A design that counted a held
marker as clean would stop one pass after the last restart and leave the marker in the
map after its release. Once the old member's counts ran 6,144 further, the bucket would
be held again with nothing to wait for. The longstall run could not see this. Its marker
was released a few hundred cycles after the move, so at seed 11 the sweep's first visit
found it passed and cleared it. The run also ended the old member at 8,492 completions
or more, over 8,491 past a marker at 1, where a marker left in place no longer holds the
bucket (it holds only 1 to 2,048 behind).

The run now gives member A 511 words first, so the marker of the empty bucket X is
(A, 512). A then withholds completions for 50,089 cycles (three sweep passes) with
the 2,048 words outstanding that the interface allows. The commands to every other
bucket's own member run in the first 16,600 cycles of that hold, and the hold goes on
for 33,500 cycles after the last one, well past the 16,480 cycles in which a sweep that
counted the held marker as clean would stop. After the release, ``MAP_DATA`` of X is
read every 500 cycles, and a read whose address phase comes more than 16,384 + 64
cycles after the release must show drain valid clear. A then runs on to 8,320
completions, so its counts wrap and X is 384 behind the marker, inside the window. X's
new port is then released and must serve it within 3,000 cycles.

We built the bench against two scratch copies of the RTL, one line changed in each:

.. list-table::
   :header-rows: 1

   * - Change
     - Previous longstall run
     - This run
   * - ``sweep_clean`` without ``!word_in.drain_valid`` (``pq_relink.sv:277``). The same
       signal ends the engine's sweep job, so this copy never clears a marker at all.
     - passes
     - fails
   * - the clean count restarts only on move reads, ``marker_read`` gets
       ``&& engine_read_count_needed[r2_engine]`` (``pq_relink_ctrl.sv:688``). Passed
       markers are still cleared, and the sweep stops with a held one in the map.
     - passes
     - fails

Both copies fail the same way at seed 11:

.. code-block:: none

   ERROR 78215.658 ns cycle 70338: bucket 314 keeps drain valid 16712 cycles after its marker against member 14 was passed (MAP_DATA 10074041)
   ERROR 101737.925 ns cycle 91491: bucket 314 served 1 of 2 descriptors after 3000 cycles
   BENCH FAIL 3 bench errors, 1 model errors

On the RTL the run passes at seeds 11, 13 and 14, and the marker was gone at the read
4,183, 3,660 and 3,658 cycles after the release. Sign-off's bench check passes with all
twelve runs (enqueue and dequeue intervals 2.007 and 2.005, as before). The run grows
from 58,683 to 89,300 cycles (65 to 99 us simulated), and from 9.3 s to 10.7 s in
sign-off's runs, whose total rose from 44 s to 49 s against the 40 s aim. Back-to-back
runs of both versions on the loaded machine took 6 to 9 s before and 10 to 12 s after.
Ending A at 6,401 instead, without the wrap, would save about 11,500 cycles. The mutant
check, coverage and the gate-level bench were not run for this change.

Draw on the repaired RTL
------------------------

The RTL repairs after route_g3 (relink controller, drain window, AHB-Lite reset release)
changed the text of some expressions, so the draw changed. CI's mutant check on a clean
clone of commit 89201b9 (``signoff run --only lock,design,bench,coverage,mutants -j 8``)
caught 23 of 30 over all modules (76.7%, bar 85%; three others proved equivalent), and
the control-logic item passed. A first run on commit 37fff49 had caught 22: the survivor
that kept the fabric reset synchroniser's test bypass off is caught since then by the
resets run, which now requires the test-mode write on the second edge after the reset to
take no wait state (it took one with the mutant).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why it is left
   * - ``mbist_on`` stuck at 1; ``member_on[8]`` stuck at 1 at its gate
     - only keep a clock running
   * - ``u_cdc.u_fabric_sync.stage1[1]`` inverted
     - the acknowledge synchroniser's polarity, realigned by every reset (as before)
   * - ``walk_wait`` stuck at 1 in engine 3
     - needs a race that no port sequence aims at (as before)
   * - ``write_first`` constant in bank 2's queue arbiter
     - equivalent (as before)
   * - ``u_fabric_rst_early.rst_n_in`` stuck at 0 in the test-mode bypass
     - new with the early release. It changes only an AHB-Lite transfer whose address
       phase falls while ``fabric_rst_n`` is low and whose data phase spans the rise,
       with ``test_mode`` high, which the interface leaves undefined; no test was written
   * - ``read_asking[3]`` inverted in the round-robin grant of engine reads
     - new with the round-robin grants. With engine 3 not asking, engines 4 and 5 can only
       be granted from above the last grant, so a read of engine 4 or 5 that asks alone
       right after its own grant waits until a lower engine asks. No bench run reaches
       that order; a test that aims at it through the ports was not written
