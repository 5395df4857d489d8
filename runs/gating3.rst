Gate duty at RTL, third round
=============================

At the tree stage of the second gating round, partial load was still 43.1% of full
load against the power-ratio check's 40% (idle 14.0% against 15%), and the clock was
4.53 of the 7.90 mW (record "Gate duty at RTL"). Under partial load the ring manager
was then the largest gated group, open in 51.4% of the cycles with 879 clock pins, and
the free fabric clock reached 1,056 pins in every run. This round gates the ring
manager by register group and the failover table by its writes. As in the previous
round, we measured it in RTL simulation with ``scripts/gate_duty.sh`` (the method is
described in that record). The physical flow was not run.

Cause
-----

We bound a counting probe into the bench for the partial run (4,000 cycles in the
power window; the probe was not kept). The ring manager's unit gate was open for
2,054 edges. The registers behind it changed at far fewer edges: 1,324 for the stage
register, 1,323 for the delayed lanes, 938 for the write register and 710 for the
ring contexts, and slot B's context never changed. Over the window 710 edits were
applied, and 490 cycles had a map write to make.

The unit wake opened all 1,794 flops in every cycle that an edit spent on its way
(the enqueue's E4 and insert queue, the dequeue's D3, D4 and edit queue), then for
the applying edge, and once more to clear the write register and the insert flags.
The write register and the delayed lanes (500 flops) have no load enable, so they
were clocked at each of those edges, although an ADVANCE writes nothing and slot B
had no edit at all.

On the fabric side the failover table (1,024 flops) changes only in the data phase of
a table write, but it ran on the free clock.

Change
------

The unit gate ``u_ring_gate`` is gone, and ``pq_ring`` gates five register groups of
its own. Each enable is a flop on the free core clock, set a cycle ahead for every
edge at which its group can change, and held on in reset. The go decisions of the
cycle feed these flops, but no gate:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Flip-flops (pins)
     - Opens a cycle after
   * - ``u_ring.u_stage_gate``
     - slot A's stage register and its context copy
     - 152 (53)
     - an edit staged or about to be taken, a relink edit held or loaded, E4, the insert queue, D3, D4 and the edit queue
   * - ``u_ring.u_slot_b_gate``
     - slot B's context
     - 65 (17)
     - a relink edit held or loaded, the relink side's ring wake, a slot A edit of the member that the relink edit names
   * - ``u_ring.u_context_gate``
     - the sixteen ring contexts
     - 1,040 (272)
     - an edit that either slot will hold at the next edge
   * - ``u_ring.u_write_gate``
     - write register, urgent flags, slot B's wait flag, insert flags
     - 369 (369)
     - a slot A edit other than ADVANCE, now or at the next edge, a relink edit now or at the next edge
   * - ``u_ring.u_lane_gate``
     - buckets and words of the delayed lanes
     - 168 (168)
     - an open stage or slot B gate, a relink edit held or loaded

No register may change its value sequence, so a gate may only skip edges at which its
group would have held. Two groups also copy values that nobody reads. The delayed lanes
copy the slots' words in every cycle, and the empty stage copies the insert queue's
head and that member's context. Their gates therefore also open after any edge that
may have changed what they copy. Each group's next value is now a named signal, and
an assertion beside the gates checks, outside reset, that a closed gate skips only
edges at which the group keeps its value.

The failover table in ``pq_ahb_regs`` has its own gate (``u_failover_gate``), opened
for the cycle after each address phase that asks for a table write, from a flop on
the free fabric clock. An assertion checks that no table write arrives while the gate
is closed.

To check that nothing else changed, we ran all twelve bench runs on the RTL of
7c1ba04 and on this RTL, with a second probe (also not kept) printing every ring
manager register at each core edge where one changed, and the failover table at each
fabric edge. The ring manager's registers match cycle for cycle in eleven runs. In
the failover run they differ only in the first cycles of nine core resets. The
contexts' gate was closed when each of these resets arrived, so the contexts clear
their valid, single and override flags one edge later, and in the next one or two
cycles the stage's copy of a context (and once a lane word) follows that difference.
The table's value sequence matches in every run, and its 13 resets (one at the start
of each run, a second in the resets run) each reach it one fabric edge later. No
enable flop can see an asynchronous reset coming, and every gated unit already takes
its first reset edge this way.

Each assertion was seen to fail once. With the lane enable cut to ``stage_on`` alone,
the failover and moves runs stop on the lane assertion (at 815 ns and 504 ns). The same
RTL built with ``--no-assert`` passes both runs (``BENCH PASS``), so the bench alone
would not see it. With the table enable left low for odd rows, ``pq_ahb_regs_tb`` stops
on the table assertion at 149 ns. Neither break was committed.

Results
-------

The duty of each gate is given in percent of the core cycles (fabric clock: of its own
cycles). Before is the RTL of 7c1ba04, ring only is 40061db, and after is 5971809.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flip-flops (pins)
     - Workload
     - Partial
     - Idle
   * - ring manager, before
     - 1,794 (879)
     - 98.0
     - 51.4
     - 0
   * - ``u_ring.u_stage_gate``
     - 152 (53)
     - 95.2
     - 44.6
     - 0
   * - ``u_ring.u_slot_b_gate``
     - 65 (17)
     - 10.9
     - 0
     - 0
   * - ``u_ring.u_context_gate``
     - 1,040 (272)
     - 65.7
     - 17.8
     - 0
   * - ``u_ring.u_write_gate``
     - 369 (369)
     - 87.0
     - 32.9
     - 0
   * - ``u_ring.u_lane_gate``
     - 168 (168)
     - 95.2
     - 44.6
     - 0
   * - ``u_ahb_regs.u_failover_gate``
     - 1,024 (1,024)
     - 0
     - 0
     - 0
   * - free core clock
     - 521 (163) to 525 (167)
     - 100
     - 100
     - 100
   * - free fabric clock
     - 1,144 (1,056) to 121 (33)
     - 100
     - 100
     - 100

The free core clock gained the five enable flops of the ring manager and lost the unit
enable. The free fabric clock gained the table's enable flop. Every other gate has the
duty given in the previous record.

.. code-block:: none

   before (7c1ba04):
   workload: 3448 core cycles, 33022515 clocked flop-cycles, 22497262 pin-cycles, 9577 flops and 6525 pins a core cycle
   partial: 4000 core cycles, 16316397 clocked flop-cycles, 10607864 pin-cycles, 4079 flops and 2652 pins a core cycle
   idle: 3000 core cycles, 3471192 clocked flop-cycles, 2250408 pin-cycles, 1157 flops and 750 pins a core cycle
   GATE_DUTY partial/workload: 42.6% of the clocked flop-cycles and 40.6% of the pin-cycles a core cycle
   GATE_DUTY idle/workload: 12.1% of the clocked flop-cycles and 11.5% of the pin-cycles a core cycle
   ring manager only (40061db):
   workload: 3448 core cycles, 31509098 clocked flop-cycles, 21994629 pin-cycles, 9138 flops and 6379 pins a core cycle
   partial: 4000 core cycles, 14441835 clocked flop-cycles, 9890816 pin-cycles, 3610 flops and 2473 pins a core cycle
   idle: 3000 core cycles, 3483192 clocked flop-cycles, 2262408 pin-cycles, 1161 flops and 754 pins a core cycle
   GATE_DUTY partial/workload: 39.5% of the clocked flop-cycles and 38.8% of the pin-cycles a core cycle
   GATE_DUTY idle/workload: 12.7% of the clocked flop-cycles and 11.8% of the pin-cycles a core cycle
   after (5971809):
   workload: 3448 core cycles, 29548007 clocked flop-cycles, 20033538 pin-cycles, 8570 flops and 5810 pins a core cycle
   partial: 4000 core cycles, 12166683 clocked flop-cycles, 7615664 pin-cycles, 3042 flops and 1904 pins a core cycle
   idle: 3000 core cycles, 1776828 clocked flop-cycles, 556044 pin-cycles, 592 flops and 185 pins a core cycle
   GATE_DUTY partial/workload: 35.5% of the clocked flop-cycles and 32.8% of the pin-cycles a core cycle
   GATE_DUTY idle/workload: 6.9% of the clocked flop-cycles and 3.2% of the pin-cycles a core cycle

.. list-table:: Clocked pins a core cycle
   :header-rows: 1

   * - Run
     - Before
     - Ring manager only
     - After
     - Ratio to workload, before
     - Ratio, ring manager only
     - Ratio, after
   * - workload
     - 6,525
     - 6,379
     - 5,810
     -
     -
     -
   * - partial
     - 2,652
     - 2,473
     - 1,904
     - 40.6%
     - 38.8%
     - 32.8%
   * - idle
     - 750
     - 754
     - 185
     - 11.5%
     - 11.8%
     - 3.2%

The ring manager's gates take 179 pins a core cycle off partial load, but also 146
off the workload, where the write register and the contexts now skip edges too, so
the partial ratio only falls from 40.6% to 38.8%. The table's gate takes 569 pins a
core cycle (1,024 at 500 of 900 cycles) off every run, and no bench run writes the
table inside its power window. Together they meet the aims of this round in pin-cycle
terms, partial below 36% and idle below 12%.

The table's share of that gain is much smaller in the real netlist. Elaboration finds
no shared enable for the table rows (as the previous record noted), so the script
counts 1,024 pins for them. The flow's synthesis does find it: in the synthesised
netlist of the earlier base run, all 1,024 table flops are clocked from register
gates. Counted with one pin for each of the 32 rows instead, the before column would
read 35.2% for partial load and 3.3% for idle, ring manager only 33.0% and 3.5%, and
after unchanged at 32.8% and 3.2%. So the ring manager's gates are the main gain, and
the table gate mostly removes 32 register gates from the free fabric tree. Since the
same count gave 35.2% where the tree stage measured 43.1%, the pin-cycles leave out
too much (the tree's buffers above all) to predict the tree-stage ratio. Only a tree
stage can tell whether partial load now meets 40%.

Tests after the change
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/unit/run.sh``
     - 393,564 passed, 0 failed (bank arbiter 384,958, self-test 104, AHB registers 195, crossing 8,307)
   * - ``signoff run --only lock,design,bench,coverage``
     - design 14 of 14, bench 16 of 16 (all twelve runs pass), coverage 3 of 3 (lines 98.11%, branches 97.37%); lock not applicable, as the command reported; the bench's note says the runs took 50 s in all against its 40 s guide
   * - bench figures
     - enqueue and dequeue intervals 2.007 and 2.005 (unchanged), one-bank intervals 4.008 and 3.997, enqueue to eligible 7, failover 121 cycles, ``relink_move_cycles`` 11.34
   * - ``make model``
     - run with one thread and the limit at 1,500 s (``make model THREADS=1 LIMIT=1500``), because the Makefile's four threads are over this round's budget and two threads ran past 300 s in the previous round: both models found no error (relink protocol 16,061,824 states in 560 s, pipeline 1,219,154 states in 191 s); neither model reads the RTL
   * - ``signoff run --only mutants``
     - three threads, 28 minutes: 24 of 30 caught over all modules (bar 26, 3 more proved equivalent), the same six survivors as before; 18 of 20 in control logic (17 before, 1 more proved equivalent), with one new survivor, described below
   * - ``scripts/fourstate.sh`` (RTL)
     - passes: no unknown control output in 800 core and 445 fabric cycles after both resets, ``enq_ready`` high from cycle 261
   * - ``scripts/sram_enables.sh``
     - passes: 0 cycles with a macro enable or clock and no access on workload, partial and idle

The new control survivor is ``'b_go && b_write && context_q[m].valid'`` inverted in
the ring contexts' refresh of a cached previous word (``pq_ring.sv``, now in the
``context_next`` logic). The line is the existing refresh, moved into the named next
value and unchanged in function, but the draw reaches it now. With the mutant, a ring
whose previous bucket is the bucket of the controller's last edit takes that edit's
stale word at each edge that the contexts' gate lets through. The bench did not see
this in any run, and we did not trace how the dequeue absorbs the stale link. On a
scratch copy with this mutant, the assertion on the contexts' gate stops eight of the
twelve runs (all but idle, latency, resets and mbist), because the refresh now changes
contexts at edges that the gate skips. The mutant check simulates the RTL without
assertions, so this does not count there. A port-level test for it belongs in the
bench, which is kept apart from the RTL, so none was written here.

Tree stage
----------

The round was taken through synthesis, placement and the tree stage together with the
tree of smaller buffers (record "Clock tree of smaller buffers"), with the flow of commit f670cb7
on three threads beside the block's detailed route, and ``scripts/power_ratio.sh`` ran
on the tree stage's database (placement parasitics, TT)::

   workload standard cells 15.5127 mW (sequential 3.6645, combinational 5.5140, clock 6.3344)
   partial  standard cells 6.3280 mW (sequential 1.4131, combinational 1.8313, clock 3.0836)
   idle     standard cells 1.8744 mW (sequential 0.2799, combinational 0.0688, clock 1.5259)
   POWER_RATIO FAIL: partial 40.8% (limit 40.0%), idle 12.1% (limit 15.0%) of full-load standard-cell power

.. list-table:: Tree stage, TT, placement parasitics
   :header-rows: 1

   * - Run
     - Second round, its tree
     - Second round, smaller buffers
     - Third round, smaller buffers
   * - workload
     - 18.35 mW (clock 9.08)
     - 15.69 mW (clock 6.32)
     - 15.51 mW (clock 6.33)
   * - partial load, share
     - 7.90 mW, 43.1%
     - 6.58 mW, 41.9%
     - 6.33 mW, 40.8%
   * - idle, share
     - 2.56 mW, 14.0%
     - 1.91 mW, 12.1%
     - 1.87 mW, 12.1%
   * - setup after the stage's repair (SS)
     - +0.026 ps
     - -1.06 ps
     - +0.028 ps
   * - hold after the repair, hold buffers
     - +5.0 ps, 4,121
     - +5.0 ps, 4,708
     - +5.0 ps, 1,218
   * - mean core register arrival
     - 599.6 ps
     - 582.4 ps
     - 540.8 ps
   * - clock-pin slew over 60 ps, func
     - not read
     - 0 at TT (worst 49.0 ps), 2 at SS
     - 0 at TT (worst 51.5 ps), 16 at SS (worst 64.1 ps)

The ring manager's gates take 0.25 mW off partial load, far less than the pin count
promised (a drop from 38.8% to 32.8% of the workload's clock pins): idle is the floor of
every run, 1.53 mW of clock that runs in every cycle (the tree above the gates, the free
core clock and the fabric side), and it is now a quarter of partial load. Partial load
misses its bound by 0.8 points, 0.12 mW. Every buffer of the tree above its leaves is a BUFx16f (2,100
of the 2,373 on the second round's trial), because the builder used the root buffer for
them, and the ones above the clock gates switch in every cycle, so a smaller root and
trunk buffer is the next change to try. Hold needed far fewer buffers on this RTL
(1,218 against 4,121); we did not trace which paths no longer need them.

Its global route, with the flow's slew, setup and hold repair, had no overflow (M2 52.7%,
M4 43.1%, M6 36.9% in use) and ended at +0.26 ps of setup with hold met (+5.0 ps) after its hold repair, in 47 minutes on four threads at commit 8cd55a3.

Not run
-------

At the RTL stage: synthesis, the tree stage and ``scripts/power_ratio.sh`` (run since,
above). The gate-level bench, the four-state run on a netlist and the scan shift have
not been run on this RTL; the six new enables met setup at the tree stage with the
rest of the design. The estimate counts clock pins only, as described in the
previous record.
