Design review
=============

The plan was reviewed before design work, and a second set of cases was worked
through it later. The model checking of the relink protocol and the map
pipeline added rows M1 and M2, the review of the merged queue word, which was
not adopted, added rows T1 and T2, and the review of the stopped relink sweep, made
from the requirements and the specification alone, added rows S1 to S6. That review's
minor cases (power, or wording that read two ways) are answered in the text of the
specification's Sweep section. Rows F1 to F7 are faults found in the RTL after the
third gating round was laid out, each with a bench check that fails on the RTL before
the fix. Each row gives the failing case, its
severity, the fix as built, and the testbench run, model, unit test or check
that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - No.
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - R1
     - The default map b mod 16 puts all 64 buckets of a member in one map bank and one failover slot, so a failover sends them all to one survivor and loads one bank with a map access every cycle.
     - serious
     - Default member b[5:2], failover slot b[9:6], bank b[1:0]; software is told to keep members spread.
     - ``workload`` (``relink_move_cycles`` from the default map), ``failover`` (survivor spread)
   * - R2
     - One ring edit a cycle is short of full load with a failover (1.25 edits a cycle needed), so a move takes 32 cycles.
     - serious
     - Two edits a cycle: slot A takes a traffic edit and its ring context into a stage register and applies it in the next cycle, and slot B, the relink edit, is decided beside it with the hold rules of the specification (Ring manager).
     - ``workload`` (``relink_move_cycles`` 11.34 with six engines, bound 16); pipeline model for the hold rules of the ring manager as first built (the stage registers are not modelled)
   * - R3
     - An engine writes back a stale whole map word after the ring manager has linked a new bucket behind it, and that bucket leaves the ring.
     - serious
     - Ring manager is the one map writer; engines and the controller's edit register merge the write lanes into their word; cached previous words refresh on every write, and slot A's and slot B's copies of a ring context take every update by forwarding.
     - pipeline model (faults 2 and 3, without the forwarding); ``regs`` (a move of a ring's previous bucket while an enqueue inserts into that ring)
   * - R4
     - A failover clears the marker of a held bucket, or a second move replaces it, so the new member serves it while the first member still holds older descriptors.
     - serious
     - A failover keeps the marker; a move keeps a marker that is held.
     - protocol model (fault 4); ``moves`` (a held bucket moved again, and held moves queued behind failover walks); ``random`` (live markers checked at every map readback among moves and failures)
   * - R5
     - A marker sits unchecked while its member completes 6,144 more, and the wrapped 13-bit compare holds the bucket for good.
     - serious
     - Held only 1 to 2,052 ahead (2,048 delivered and not completed, and at most four dequeued and not yet delivered); a sweep clears markers that are not held, one entry every 16 cycles (M1).
     - ``longstall`` (a marker held for 50,000 cycles must be cleared within 16,384 + 64 cycles of its release, and its bucket is served once the old member's counts have wrapped past 8,192 into the marker's window); protocol model (fault 7)
   * - R6
     - The bucket lock between two enqueues of one flow takes the port to one every 3 or 4 cycles.
     - serious
     - Two enqueues to one bucket may follow two cycles apart through the bypass.
     - ``flow`` (``single_flow_enqueue_interval_cycles`` 2.0, and ``single_flow_held_enqueue_interval_cycles`` checked against 2.01)
   * - R7
     - A move into a member that then fails puts the bucket on a dead ring that no walk visits; with all members down nothing walks when one returns.
     - serious
     - An insert into a member out of service is allowed and makes its walk pending and armed; any rise or release re-arms pending walks.
     - protocol model (fault 6); ``moves`` (move into a member that then fails), ``failover`` (all down, then one returns)
   * - R8
     - A reset of one clock domain alone replays or loses a crossing command and leaves the core's table copy stale.
     - serious
     - Either reset clears both halves of every handshake; core accesses get ERROR while the core is not ready; the table copy is reloaded after any reset.
     - ``resets`` (each reset alone, in each cycle of a crossing, failover after a core reset)
   * - R9
     - The walker reads the macro directly and misses a ring link still in a write buffer.
     - minor
     - The merged word of each walker read is compared one cycle later and the chase restarts on a mismatch; the raw path (macro, bank select, bank decode, arbiter grant) is the one path that does not start at a flop, and the compare with the start bucket is kept out of the read request.
     - pipeline model (fault 4); placed timing of the raw path fails in the record of the first placements (map macro family, -110.5 ps at place4), and the request without the compare is not yet placed
   * - R10
     - All buckets in one bank halve the rate.
     - minor
     - The per-bank condition is specified; E1 and D1 take a shared bank in turn.
     - ``flow`` (``one_bank_enqueue_interval_cycles`` 3.995 and ``one_bank_dequeue_interval_cycles`` 4.005, limit 4.1; each bank in turn with a walk and moves)
   * - R11
     - A transfer on the edge where reset arrives is taken; the asynchronous synchroniser flops have no scan version.
     - minor
     - Handshake outputs gated by the asynchronously asserted reset; the reset synchronisers are the only non-scan flops.
     - ``resets`` (transfer on the reset edge); scan shift simulation
   * - R12
     - Channels of 6 um cannot hold a pair of bank arbiters with their write buffers and hold buffers.
     - minor
     - Six channels of 14 um, macro row 207 um.
     - floorplan rule check (channel widths 13 to 16 um, channel density at most 80%)
   * - R13
     - Shift mode gave ``fabric_clk`` 30 ps of setup uncertainty instead of 60 ps.
     - minor
     - The locked limits hold 60 ps on ``fabric_clk`` in shift.
     - sign-off sdc check in shift mode
   * - C1
     - A passed marker that the sweep has not cleared stops the next move from setting its own, so a new member serves a bucket while the previous member still holds its descriptors.
     - serious
     - A marker that is not held counts as absent; the sweep is an engine job that reads without the lock and locks only to clear a marker that is not held, reading again if the word changed.
     - protocol model (fault 3); ``moves`` (a passed marker not yet swept is replaced by the next move)
   * - C2
     - Descriptors lost with a failed port leave its completion count behind, so later markers against it never release.
     - serious
     - Completions ignored while a member is down or out of service; completion count set to the dequeue count at release.
     - protocol model (fault 2); ``failover`` (words in flight and in the FIFO lost, completions while down ignored, ``COUNTS`` read before release)
   * - C3
     - A descriptor for an empty bucket while every member is down goes on no ring and is stranded.
     - serious
     - With no survivor the bucket is inserted into its mapped member's ring and that member's walk is made pending.
     - protocol model (fault 5); ``failover`` (all members down, then one returns)
   * - C4
     - A member that returns during its own walk is selected and edits buckets that the walk has already moved.
     - serious
     - Out-of-service latch, released only after the walk has ended; TAKE gives the walk its own copy of the ring.
     - protocol model (fault 1); ``workload`` (member back up 20 cycles after its fall); ``failover`` (the member returns while its own walk may still run)
   * - C5
     - A fabric reset alone clears crossing data while the core captures it, and the core moves a wrong bucket.
     - serious
     - A reset of either domain blocks the core half first, clears the fabric half, then releases the core half.
     - ``resets`` (fabric reset in each fabric cycle of a CMD crossing)
   * - C6
     - An insert whose two writes fall in one map bank overflows its write buffer, because the stall at issue does not know that bank.
     - serious
     - An edit goes only with room for all its writes in every bank, counting both slots; a bank on which an edit waited drains first.
     - pipeline model (fault 1); ``pq_bank_arb`` unit test (room count, reads held by ``wr_urgent`` and by a full buffer); bench case not yet covered
   * - M1
     - A marker released while its member has 2,048 words outstanding, followed by a full sweep pass of dequeues, leaves the dequeue count 7,510 past it; a burst of completions or a return of the member then makes it look held again, and the bucket waits for good.
     - serious
     - One entry every 16 cycles, from a timer that runs whether or not a walk runs; ticks that find no free engine are owed (up to seven) and take the next free engine ahead of the walker and of planned moves. A pass takes 16,384 cycles plus the waits of owed sweeps for an engine, inside the 24,528 that the bound allows with the window of 2,052.
     - protocol model (fault 8 is the plan's bound); ``longstall`` runs the sweep with wrapping counts; the worst lead at release is not yet covered
   * - M2
     - A member that holds completions for more than 2,048 delivered words gets a marker set beyond the window, and its bucket is released at once.
     - serious
     - The interface requires every member to keep at most 2,048 words delivered and not completed (Completions); the block does not check it.
     - not yet covered
   * - S1
     - The sweep's count takes a word whose marker is still held for a clean word, or restarts only on a held marker, so the sweep stops with a marker in the map. Once released, that marker is never cleared, and 6,144 counts later the bucket is held again with nothing to wait for.
     - serious
     - Only a sweep read whose word has drain valid clear adds to the count. A decided map write with drain valid set, and every other engine read, a sweep read that finds any marker among them, restart it (Sweep).
     - ``longstall`` (the marker is held for three passes, and a mutant that counts every sweep read as clean fails its clearing bound); relink protocol model, sweep-stop copies (faults 9 and 12)
   * - S2
     - A restart lost to an addition in the same cycle, or taken from a write that still waits for room, lets a read that missed the marker be counted.
     - serious
     - A restart wins over an addition, and it is taken from the ring manager's lanes in the cycle in which the write is decided. Every read granted after that cycle sees the write (Hazards).
     - not covered by a test; the protocol model takes a write and its restart as one step
   * - S3
     - The 1,024 plus one per engine counted reads miss an entry, because a dropped tick moves the pointer, a read counts twice, or a job waits for dispatch beyond the engines.
     - serious
     - The pointer moves only when a sweep is dispatched, a tick beyond seven owed is dropped, each job counts once on its read data, and the map is clean only with no job in an engine, reserved or waiting for dispatch. The allowance follows ``RELINK_ENGINES``.
     - relink protocol model, sweep-stop copies (fault 10, a count of the entries alone; fault 11, a clean map with a sweep in flight, at three buckets); owed and dropped ticks are not modelled
   * - S4
     - Owed sweeps that are kept but not dispatched while the map is clean hold up every later planned move, since moves go after owed sweeps.
     - serious
     - Owed sweeps are dispatched whether or not the map is clean, and no new tick is taken while it is clean.
     - not yet covered; the models leave out owed sweeps
   * - S5
     - A marker written while the relink controller's clock is closed, for example by the ring manager's second phase of an unlink, never wakes the sweep.
     - serious
     - The restart is on the free clock, and the controller's wake includes the tick a cycle ahead while the map is not clean, and any owed sweep.
     - ``longstall`` (between commands the controller has nothing else to do, so each tick that finds the marker must wake it)
   * - S6
     - A marker reaches the map outside the ring manager's lanes, from software or from the self-test, and the count never hears of it.
     - serious
     - ``MAP_DATA`` is read-only and software changes the map only through ``CMD``. The self-test holds the relink controller in reset and ends with the reset clear of the memories.
     - interface register map (``MAP_DATA`` read-only); the clean state after the self-test is not checked by a test
   * - T1
     - Merged queue word (fourth throughput attempt): the E3, E4 and D5 rows forward from any dequeue of the bucket, so a dequeue held at D3, whose link read returns the old head, lets the enqueue's E4 overwrite the head (bucket at head 3, tail 4, count 2 becomes 4, 7, 2, and handle 3 is lost).
     - serious
     - The merge was not adopted and the bucket lock stays, so the case cannot arise. A later merge must forward from served dequeues only (run record "Throughput in the workload run").
     - not applicable to the design as built
   * - T2
     - Merged queue word: after a lost arbitration two enqueues of one bucket can be granted one cycle apart, and the second E3 misses the first one's E4 write, so a descriptor is lost.
     - serious
     - The merge was not adopted; with the lock an enqueue waits for the bucket. A later merge needs an enqueue-to-enqueue rule or forward.
     - not applicable to the design as built
   * - F1
     - A member released at the edge at which the idle walker picks it (an insert applied during its own walk left it pending and armed) has its ring taken while in service, the dequeue serves the bucket the walker hands on, and a stale link is later delivered as a phantom handle.
     - serious
     - No walk starts on a member that is in service or is being released.
     - ``failover`` (a member released as its walk restarts, and every other member down, deliver each handle once)
   * - F2
     - A low of one edge on ``mbr_up`` is over before the relink controller's gated clock opens, so the member scheduler drops its FIFO but the member never leaves service and its counts are never aligned; a later marker against it holds for good.
     - serious
     - A change of ``mbr_up`` against its registered copy opens the controller's clock through an enable flop of its own.
     - ``failover`` (one-edge low of ``mbr_up``: ``MEMBERS``, ``COUNTS`` and no delivery of the old buckets)
   * - F3
     - In the cycle after a member's release the drain check sees it in service with its stale completion count, so a move decided then keeps the stale marker, and the bucket's next descriptor overtakes those still held by the member it left.
     - serious
     - A member enters service a cycle after its release, when its completion count has been aligned.
     - ``moves`` (a move next to the release of a passed marker's member, with and without a command)
   * - F4
     - A member with 2,048 words delivered and not completed can have four more dequeued, so a marker can lie 2,052 ahead and fall outside a window of 2,048; the moved bucket is then not held.
     - serious
     - Drain window of 1 to 2,052 (specification, Drain rule and Sweep).
     - ``longstall`` (a bucket moved while its word waits behind 2,048 outstanding words)
   * - F5
     - The sweep's timer and dispatch stopped during failover walks, so back-to-back walks stop the sweep and a passed marker aliases and holds its bucket for good.
     - serious
     - The timer runs during walks, and an owed sweep takes the next free engine ahead of the walker, which issues nothing while a sweep is owed.
     - ``failover`` (passed markers cleared within 16,384 + 2,000 cycles while walks follow each other)
   * - F6
     - Fixed-priority grants among relink engines starve the highest engine's edit for hundreds of cycles with eight or ten engines, and the enqueue port waits behind the bucket it holds.
     - serious
     - Round-robin grants for job hand-out, engine reads, the shared member choice and the edit register; RELINK_ENGINES limited to 6 or 7.
     - ``flow`` (offer wait at most 24 cycles while fourteen walks run); unit script, the same scenario with seven engines
   * - F7
     - AHB-Lite transfers whose address phase falls on the first or second fabric edge after ``fabric_rst_n`` rises end with OKAY and are dropped.
     - serious
     - A one-flop early release beside the fabric reset synchroniser; the slave holds such a transfer with wait states and serves it on the first edge out of reset.
     - ``resets`` (writes and an ``ID`` read on fabric edges 1 to 4 after the reset take effect)
