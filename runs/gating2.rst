Gate duty at RTL
================

On the second closure trial the tree stage still gave idle standard-cell power at
17.0% and partial load at 51.0% of full load, against the power-ratio check's 15% and
40%, and the clock was most of it (record "Second closure trial", section "Power at
the tree stage"). This round of RTL changes goes after the two causes found there. The
relink sweep kept the relink controller and engine 0 clocked at idle, and the enqueue,
dequeue and bank arbiters were gated per unit, so their whole register sets clocked
while any one stage held work. The round was measured in RTL simulation, ahead of the
flow, with ``scripts/gate_duty.sh``.

Measurement
-----------

The script elaborates the RTL (``read_slang``, ``proc``, ``flatten``, ``memory``,
``opt_dff``, with the gate cell and the macros as black boxes) and traces every
flip-flop to the gate or clock port that drives it. It then runs the bench's
``workload``, ``partial`` and ``idle`` runs with a probe bound into every
``pq_clock_gate``, once to find the power window that the bench prints and once to
count, inside that window, the core edges and the edges each gate lets through. A gate
reaches two kinds of clock pin: flip-flops of its own, and the register gates that
synthesis puts ahead of every eight or more flip-flops with a shared enable. The script
gives both the flip-flops a core cycle and the pins a core cycle (flip-flops outside
register gates, plus one pin per register gate), summed over all gates and the free
clocks. The fabric clock's edges count at their own rate, 500 of every 900 core
cycles.

With a run that design.json does not list, the script stops before it builds anything::

   $ scripts/gate_duty.sh workload bogus
   GATE_DUTY FAIL: design.json has no +test=bogus run

Cause and fix
-------------

At idle every 16-cycle sweep tick woke the controller and kept an engine busy for
about 11 cycles, although the map held no marker to clear. The sweep now stops while
the map is known to be clean. A count on the free clock restarts on any map write that
carries a marker (the ring manager's lanes show every map write) and on every engine
read other than a sweep read that finds none, which it counts. Once it reaches 1,024
plus the number of engines with no sweep in flight, the map is clean and the timer's
ticks are no longer armed. A reset clear writes no marker, so the map starts clean.
Independently, a swept word that arrives without a marker now frees its engine at
once instead of going through the shared member choice.

The enqueue and dequeue each have four stage gates instead of their unit gate: skid
buffer, E3 to E5, insert queue and byte counters, and selection (D0 to D2), D3 to D5,
edit queue and member counts. Each enable is a flop in its unit on the free clock, set
a cycle ahead by the work that can reach that group. A bank arbiter now follows only
the stages that may ask its own bank at the next edge instead of both units' wakes, and
its read pipeline has a gate of its own. D3's link read learns its bank only from the
queue word it reads, so it wakes the read side of all four link banks, and the write
buffer, which holds most of an arbiter's flip-flops, stays closed for it.

Results
-------

Duty of each gate in percent of the core cycles (fabric clock: of its own cycles),
before (RTL of 3cf70f5) and after (RTL of 6dd6264, whose later edits change no
function), both with the script of 0913256. Arbiters, engines and member schedulers are
averaged over their instances, weighted by flip-flops.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flip-flops (pins)
     - Workload
     - Partial
     - Idle
   * - relink controller
     - 821 (424)
     - 82.8 to 33.8
     - 77.1 to 8.9
     - 75.1 to 0
   * - engine 0
     - 88 (27)
     - 69.1 to 2.8
     - 68.5 to 0
     - 68.8 to 0
   * - enqueue unit, before
     - 1,105 (837)
     - 98.1
     - 55.5
     - 0
   * - enqueue skid buffer, after
     - 119 (119)
     - 87.5
     - 33.0
     - 0
   * - enqueue E3 to E5, after
     - 278 (6)
     - 87.3
     - 32.9
     - 0
   * - enqueue insert queue, after
     - 192 (192)
     - 87.4
     - 33.0
     - 0
   * - enqueue byte counters, after
     - 512 (512)
     - 35.0
     - 9.1
     - 0
   * - dequeue unit, before
     - 1,120 (861)
     - 96.1
     - 59.5
     - 0
   * - dequeue selection, after
     - 70 (57)
     - 93.3
     - 46.6
     - 0
   * - dequeue D3 to D5, after
     - 278 (24)
     - 87.9
     - 38.2
     - 0
   * - dequeue edit queue, after
     - 348 (348)
     - 76.8
     - 25.1
     - 0
   * - dequeue member counts, after
     - 416 (416)
     - 64.3
     - 23.8
     - 0
   * - map arbiters, before
     - 4 x 416 (300)
     - 100
     - 84.8
     - 4.7
   * - map arbiters, write buffer and read pipeline, after
     - 4 x 375 (297) and 4 x 41 (3)
     - 45.4 and 44.9
     - 12.0 and 13.6
     - 0 and 0
   * - queue arbiters, before
     - 4 x 438 (316)
     - 100
     - 80.2
     - 0
   * - queue arbiters, write buffer and read pipeline, after
     - 4 x 395 (313) and 4 x 43 (3)
     - 44.8 and 43.6
     - 13.2 and 13.6
     - 0 and 0
   * - link arbiters, before
     - 4 x 759 (562)
     - 100
     - 79.8
     - 0
   * - link arbiters, write buffer and read pipeline, after
     - 4 x 687 (553) and 4 x 72 (9)
     - 38.6 and 44.0
     - 10.7 and 12.9
     - 0 and 0
   * - ring manager, unchanged
     - 1,794 (879)
     - 97.6 to 98.0
     - 51.3 to 51.4
     - 0
   * - member schedulers, unchanged
     - 16 x 169 (138)
     - 75.6 to 77.8
     - 22.0
     - 0
   * - free core clock
     - 490 (142) to 521 (163)
     - 100
     - 100
     - 100
   * - free fabric clock
     - 1,144 (1,056)
     - 100
     - 100
     - 100

The free core clock gained 31 flip-flops: the enables of the 12 read gates and the 8
stage gates, less the 2 unit enables removed, and the sweep's count, clean flag and
arming flop (13).

.. code-block:: none

   before:
   workload: 3448 core cycles, 49262114 clocked flop-cycles, 34447151 pin-cycles, 14287 flops and 9990 pins a core cycle
   partial: 4000 core cycles, 39417898 clocked flop-cycles, 27256437 pin-cycles, 9854 flops and 6814 pins a core cycle
   idle: 3000 core cycles, 5643012 clocked flop-cycles, 3366911 pin-cycles, 1881 flops and 1122 pins a core cycle
   GATE_DUTY partial/workload: 69.0% of the clocked flop-cycles and 68.2% of the pin-cycles a core cycle
   GATE_DUTY idle/workload: 13.2% of the clocked flop-cycles and 11.2% of the pin-cycles a core cycle
   after:
   workload: 3448 core cycles, 33022515 clocked flop-cycles, 22497262 pin-cycles, 9577 flops and 6525 pins a core cycle
   partial: 4000 core cycles, 16316397 clocked flop-cycles, 10607864 pin-cycles, 4079 flops and 2652 pins a core cycle
   idle: 3000 core cycles, 3471192 clocked flop-cycles, 2250408 pin-cycles, 1157 flops and 750 pins a core cycle
   GATE_DUTY partial/workload: 42.6% of the clocked flop-cycles and 40.6% of the pin-cycles a core cycle
   GATE_DUTY idle/workload: 12.1% of the clocked flop-cycles and 11.5% of the pin-cycles a core cycle

.. list-table:: Clocked pins a core cycle
   :header-rows: 1

   * - Run
     - Before
     - After
     - Ratio to workload, before
     - Ratio to workload, after
   * - workload
     - 9,990
     - 6,525
     -
     -
   * - partial
     - 6,814
     - 2,652
     - 68.2%
     - 40.6%
   * - idle
     - 1,122
     - 750
     - 11.2%
     - 11.5%

Partial load lost 61% of its clocked pins, and idle lost every gated one. The idle
ratio barely moves, because the workload itself lost 35% of its clocked pins: the
arbiters, the enqueue and dequeue stages and the stopped sweep (the workload run makes
no planned move, so its map holds no marker either) clock less at full load too. What
idle still clocks is the free clocks alone, and 587 of its 750 pins a core cycle are
the fabric side (register file, fabric table copy and the fabric half of ``pq_cdc``,
1,144 flip-flops on the free fabric clock).

As a rough guide only, scaling the clock part of the second closure trial's tree-stage
figures by the pin-cycles and keeping the rest gives about 15.5 mW at full load, 6.1 mW
(39%) at partial load and 2.4 mW (15.4%) at idle. This leaves out the flip-flops'
own clock-pin power (in the sequential part), the tree's buffers, which do not scale
with the pins, and every change in data activity, so it does not replace the tree
stage.

Tests after the change
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/unit/run.sh``
     - 393,564 passed, 0 failed (bank arbiter 384,958, self-test 104, AHB registers 195, crossing 8,307)
   * - ``signoff run --only lock,design,bench,coverage``
     - design 14 of 14, bench 16 of 16 (all twelve runs pass), coverage 3 of 3 (lines 98.07%, branches 97.34%); lock not applicable, as the command reported
   * - bench figures
     - enqueue and dequeue intervals 2.007 and 2.005 (2.008 and 2.006 before), one-bank intervals 4.008 and 3.997, enqueue to eligible 7, failover 121 cycles, ``relink_move_cycles`` 11.34
   * - ``make model``
     - relink protocol model timed out at the Makefile's 300 s limit on two threads; with one thread and the limit at 1,500 s both models found no error (16,061,824 states in 562 s, 1,219,154 states in 201 s)
   * - ``signoff run --only mutants``
     - 24 of 30 caught over all modules (bar 26), 17 of 20 in control logic; the six survivors are those already listed as pending, none in the logic of this round
   * - ``scripts/fourstate.sh`` (RTL)
     - passes: no unknown control output in 800 core and 445 fabric cycles after both resets
   * - ``scripts/sram_enables.sh``
     - passes: 0 cycles with a macro enable or clock and no access on workload, partial and idle

Tree stage
----------

The round was then taken through synthesis, placement and the tree stage with the flow of
commit 3cf70f5 on five threads, beside the routing trials, and ``scripts/power_ratio.sh``
ran on the tree stage's database (wires estimated from placement, TT)::

   workload standard cells 18.3475 mW (sequential 3.7077, combinational 5.5619, clock 9.0784)
   partial  standard cells 7.9040 mW (sequential 1.5168, combinational 1.8545, clock 4.5328)
   idle     standard cells 2.5648 mW (sequential 0.2788, combinational 0.0732, clock 2.2129)
   POWER_RATIO FAIL: partial 43.1% (limit 40.0%), idle 14.0% (limit 15.0%) of full-load standard-cell power

.. list-table:: Tree stage, the first gating round (second closure trial) against this one
   :header-rows: 1

   * - Figure
     - First round (RTL of 668eca7)
     - Second round
   * - partial load, share of full load
     - 51.0% (clock 5.66 mW)
     - 43.1% (clock 4.53 mW)
   * - idle, share of full load
     - 17.0% (clock 2.38 mW)
     - 14.0% (clock 2.21 mW)
   * - full load
     - 18.68 mW (clock 9.22)
     - 18.35 mW (clock 9.08)
   * - setup after the tree's repair
     - +0.3 ps (third closure trial's tree)
     - +0.03 ps
   * - hold at the 5 ps margin, hold buffers
     - +3.7 ps, 3,624
     - +5.0 ps, 4,121

Idle now meets the 15% limit at the tree stage, with 1 point of margin where the aim of
13% would leave 2 for routing and the ECO. Partial load still misses 40% by
3.1 points, less than the RTL pin count promised, because the tree's own buffers and the
ring manager (left alone) clock in every run. The round was adopted on these figures:
both ratios improved and the tree stage met setup and hold. Gating the ring manager by
stage and the fabric side at idle are the next steps.

The same run went on to global routing (38 minutes, NUM_CORES 12): no overflow, M2 at
53.3% and M6 at 38.1% of their tracks, and the stage's repair ended at +0.05 ps of setup
and +5.0 ps of hold at the margin, with 139 hold buffers. That global route has not been
detail-routed.

The estimate earlier in this record came before this run and is kept as written.

Not measured
------------

The tree stage above replaces the estimate for the two ratios; neither has been read on
a routed design. The estimate counts
edges at clock pins only. It leaves out the clock tree's buffers and wires, the data
activity of sequential and combinational cells, and the register gates that the flow's
synthesis really adds, which ``opt_dff`` at elaboration only approximates (it finds
no shared enable for the byte counters, the member counts or the fabric table copy, for
example). The ring manager (open 51% of the cycles under partial load) and the member
schedulers were left as they were, and so was the free-running fabric side, which is
now the largest term at idle.
