Layout of the repaired RTL
==========================

The RTL repairs after route_g3 (the relink controller's walk start, service state, sweep
and grants, the drain window and the AHB-Lite port's first edges after a reset) change
the netlist, so the design is laid out again from synthesis with the flow and outline
of route_g3, in variant ``base`` at ten threads.

First placement
---------------

A first run on the relink repairs alone read -76.7 ps at placement (ideal clocks, SS).
Its worst path was new: the ``mbr_up`` port, through the compare with ``mbr_up_q`` that
opens the relink controller's clock on a change, and on through the controller's whole
wake term into ``relink_on``:

.. code-block:: none

   Startpoint: mbr_up[1] (input port clocked by core_clk)
   Endpoint: relink_on$_SDFF_PN1_
                           550.00  550.00 ^ input external delay
   ... OA22x2, AND5x1, AND4x1, AND5x1, INVx1, OR4x1, OR5x1, OR4x1
                                 1134.02   data arrival time
                                  -76.72   slack (VIOLATED)

Synthesis had merged the change term into the wide OR of the wake, eight gates behind a
port that arrives at 550 ps. The change term now has an enable flop of its own
(``relink_change_on``), ORed with ``relink_on`` at the gate, and the run was restarted
from synthesis with the AHB-Lite repair in.

Run through global routing
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Setup WNS (ps)
     - TNS (ns)
     - Hold
     - Notes
   * - synthesis
     - 4
     - 
     - 
     - 
     - 94,646 cells (92,852 before the repairs)
   * - placement
     - 12
     - -44.6 (ideal clocks)
     - -3.19
     - not read
     - worst ``u_dequeue.d4_grant`` from ``deq_lock_bucket``, the family of the earlier runs
   * - clock tree and repair
     - 15
     - +0.2 (repair's own reading)
     - 
     - +5.0 ps after 2,549 hold buffers
     - 
   * - global route and repair
     - 16
     - -0.9
     - -0.003
     - 0 violations
     - no overflow

The clock-tree stage's final report (``4_cts_final.rpt``) reads -443.9 ps with a TNS of
-193 ns, while the repair in the same stage ended at +0.2 ps and the global route report
reads -0.9 ps; that difference was not traced. Detailed routing then started from the
global route at eight threads (``make route ROUTE_CORES=8 ROUTE_BUDGET_MIN=280``), the
thread count pinned so that the route repeats. Its steps (``flow/route.tcl``):

.. list-table::
   :header-rows: 1

   * - Step (tile, grid offset)
     - Time (s)
     - Violations after
   * - first pass (14, 0)
     - 4,510
     - 16,327
   * - repair (14, 0)
     - 4,430
     - 6,225
   * - repair (14, -4)
     - 2,264
     - 51
   * - repair (14, -8)
     - 597
     - 6
   * - repair (14, -12)
     - 9
     - 6
   * - repair (14, -2)
     - 669
     - 0

Detailed routing reached zero violations in six steps (about 3 h 30 min on eight
threads, ``5_2_route.log``).

Fill and final stage
--------------------

The fill (``5_3_fillcell``, 18 s) and the final stage (``make final``, report 7 min 22 s at
eight threads) then ran on the routed database. The final report (``6_finish.rpt``, the
flow's extraction) reads setup -62.1 ps at SS with a TNS of -17.5 ns on 1,004 endpoints,
18 hold violations (worst -4.8 ps), 35 slew violations and no capacitance violation; the
global route had read -0.9 ps. The worst path:

.. code-block:: none

   Startpoint: bist_active$_SDFF_PN0_ (clocked by core_clk)
   Endpoint: u_relink_ctrl.edit_mask[2]$_SDFFE_PN0P_ (clocked by core_clk)
     557.22 ^ bist_active$_SDFF_PN0_/CLK        (behind u_mbist_gate and 14 delay buffers)
     660.19 v bist_active$_SDFF_PN0_/QN
     794.78 v place22652/A                       (85.0 ps of wire, slew 260.3 ps)
    1084.76 ^ _100910_/Y (NAND2x2, 38.7 fF)     (slew 314.2 ps)
    1532.49 ^ place19825/Y                       (four buffers to 102 loads)
    1576.59   data arrival time
    1514.51   data required time (capture clock at 441.5 ps, relink_clk_regs)
     -62.09   slack (VIOLATED)

The launch clock reaches ``bist_active`` 116 ps after the capture clock reaches the
edit register, and the NAND2x2 that takes the test state into the relink controller's
hold terms drives 38.7 fF at 314 ps of slew. The routed wires came out longer than the
global route's estimate on the long nets of this family.

Sign-off's timing and electrical checks on the same database (``signoff run
signoff/pondweed_qm.toml -D variant=base --only slack,clocks,electrical -j 2``) agree:
setup -62.1 ps at SS in func (1,004 of 32,300 endpoints, -17.54 ns in all), hold -4.8 ps at
FF in both modes (15 endpoints, worst the ``mbr_up[14]`` input to its member's register),
35 pins over the 320 ps slew limit at SS in both modes (worst
``u_enqueue.e5_valid$_SDFF_PN0_/SI`` 372.7 ps) and nothing over it at FF, and 16
``scan_out`` ports without a buffer (the scan stitch gates them after the flow buffers
its ports; the ECO round buffers them).

ECO rounds
----------

The first round (``make eco NUM_CORES=12``, ``flow/eco.tcl``, variant ``base_eco``) starts
from the routed database and its own extraction (setup -62.1 ps, hold -4.4 ps, 35 slew
violations). It split two wide nets over the slew limit with eight buffers (``net22829``,
52 loads, and ``net19132``, 65 loads; ``net22809`` and ``net23018`` were left, their
drivers already slow), split one clock net (``clknet_0_u_ring.lane_clk``, four BUFx8),
read the 1,731 ``core_clk`` port registers at a mean arrival of 566.5 ps with none outside
55.6 ps and took one delay buffer out, and buffered the 16 ``scan_out`` ports. Then
``repair_design`` (12 slew violations, 19 buffers), ``repair_timing`` for setup (161 cells
resized, 30 up and 131 to a faster threshold voltage, 11 pin swaps) and for hold (92
endpoints, 58 hold buffers). The 721 nets on changed cells were routed again:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Violations after
   * - incremental (14, 0)
     - 1,449
     - 938
   * - repair (14, -4)
     - 329
     - stopped (DRT-1231)
   * - repair (14, -8)
     - 1,339
     - 0

On the round's extraction of the routed result: setup -18.5 ps, TNS -2.85 ns, hold
+0.9 ps, one slew violation and no capacitance violation. The slew violation was the
port buffer of ``scan_out[6]``, a BUFx2 (RVT) driving 45.4 fF over about 200 um of wire to
its port (377.3 ps at SS). The worst setup paths ran from ``enq_lock_bucket[3]`` and
``[6]`` into the bank queue arbiter's entry data and the queue SRAM's clock gate.

The second round first looks for wide nets to split on the first round's result
(``make eco2-slew``, ``flow/eco2_slew.tcl``): none qualified (``net22809`` and
``net23018`` reach 312.9 and 304.1 ps, under the limit), so the database was kept as
routed and no route ran. Its threshold-voltage step (``make eco2``,
``flow/eco2_vt.tcl``, on the first round's extraction, since the swaps change no wire)
swapped the ``scan_out[6]`` port buffer to its SLVT twin (no pin over the limit after),
then 2,052 cells on the 773 path ends under 10 ps to SLVT and restored three for hold:
2,049 kept for setup and one for slew, SLVT 2,816 of 98,886 core cells (2.85%).
After it: setup +10.2 ps, hold +1.1 ps, no slew or capacitance violation.

The final stage on that database (``6_finish.rpt``, the flow's own extraction) reads
setup +10.24 ps, TNS 0, no slew or capacitance violation, and one hold violation at BC:
-0.89 ps from ``g_bank[0].u_map_arb.entry_addr[0][2]`` to the address pin of
``g_bank[0].u_map_ram.u_macro`` (the SRAM model's 50 ps hold time).

Whole sign-off run
------------------

``make signoff SIGNOFF_JOBS=10`` on the tree of commit aac1e1c found every flow stage
up to date and ran the whole ``signoff run`` on the second round's result (variant
``base_eco2``, 2,287 s), the own checks beside it, the clock-slew check and the hand-off
views. The verdict was SIGNOFF FAIL, and its only failed items were the two pending rows
of slew at FF, under which nothing failed any more:

.. code-block:: none

   FAIL  electrical   13 of 15 items passed, 483 s
           fail pending/slew/func/FF: nothing fails under the pending row ...: remove the row
   PASS  slack        42 of 42 items passed, 488 s
   OPEN  mutants      1 of 2 items passed, 2226 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
   OPEN  goals        3 of 5 items passed, 0 s
   SIGNOFF FAIL pondweed_qm (not signed off): 25 passed; failed: electrical; open: mutants, goals

The rows were removed, and the electrical check run again alone on the same database
(``--only electrical -j 3``) passed 13 of 13 items. With the present pending list the
verdict on these results would be SIGNOFF OPEN (mutants and the two interval goals).

.. list-table::
   :header-rows: 1

   * - Check
     - First ECO round's start
     - Sign-off on the second round's result
   * - setup, func, SS
     - -62.1 ps (1,004 endpoints)
     - +10.2 ps (``release_member[3]`` to a clock gate's enable); TT +179.4, FF +256.0
   * - hold, FF
     - -4.8 ps (15 endpoints)
     - +1.1 ps (``enq_queue_wr_data[6]`` to bank 3's queue arbiter); SS +13.0, TT +8.9
   * - slew
     - 35 pins over 320 ps at SS
     - none; worst 313 ps at SS, 273 ps at FF
   * - capacitance
     - none
     - none; worst 15.35 fF against 23.04
   * - ``scan_out`` port buffers
     - 16 missing
     - none missing
   * - port registers of ``core_clk``
     - 
     - within 34.5 ps of the mean at SS (limit 55.6)
   * - static IR drop at full load
     - 
     - 1.28% VDD, 1.29% VSS (limit 2.4%)
   * - power at full load, TT
     - 
     - 46.0 mW (30.1 mW of it the SRAM models)

Routing, DRC, LVS, equivalence (563 outputs and 15,774 registers), crossings, the
gate-level bench (all twelve runs on the synthesised and the final netlist), coverage
(lines 98.6%, branches 97.9%), clocks, grid, IR and power passed. The flow's own
final-stage report had one hold violation at BC (-0.89 ps, see above); on its own
extraction sign-off reads no hold violation at FF (worst +1.1 ps), and sign-off's
reading stands.

The own checks on the same results: four-state reset, SRAM enables, SLVT share
(2.85%), scan shift (16 chains, 15,284 flops, 387 lockup latches) and the clock-slew
check at all six corner and mode pairs passed. The power ratio failed, as on the last
layout:

.. code-block:: none

   workload standard cells 16.9919 mW (sequential 3.6650, combinational 5.9312, clock 7.3960)
   partial  standard cells 6.9452 mW (sequential 1.4114, combinational 1.9743, clock 3.5594)
   idle     standard cells 2.1362 mW (sequential 0.2827, combinational 0.1063, clock 1.7473)
   POWER_RATIO FAIL: partial 40.9% (limit 40.0%), idle 12.6% (limit 15.0%)

The hand-off views were built into ``build/handoff/base_eco2``, each corner's timing
model in a session of its own, and read back with ``HANDOFF_CHECK PASS``: LEF and GDS
outlines and all 768 pins match the database, the models' arcs agree with the netlist
and SPEF within 5 ps except the earliest clock-to-output (up to 136.3 ps late, which the
integration notes state), and sta on the written views gives the same slack as sign-off
at every corner.

Sign-off with smaller clock delay buffers
-----------------------------------------

The power ratio's miss led to the clock tree's delay buffers (record "Clock delay
buffers"). The first ECO round now swaps them to BUFx6f, and both rounds and
``make signoff SIGNOFF_JOBS=10`` ran again on commit 6a38556. The verdict is SIGNOFF OPEN
(26 passed; open: mutants at 23 of 30, and the two interval goals), and the own checks
all pass, the power ratio among them (partial load 39.3%, idle 10.3%).

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off on commit aac1e1c
     - Sign-off on commit 6a38556
   * - setup, func
     - +10.2 ps SS, +179.4 TT, +256.0 FF
     - +10.2 ps SS (``engine_bucket[1]`` to ``relink_edit_word[10]``), +179.8 TT, +249.6 FF
   * - hold, func and shift
     - +1.1 ps FF, +8.9 TT, +13.0 SS
     - +2.9 ps FF (``lane_word[78]`` to bank 2's map arbiter), +11.6 TT, +22.5 SS
   * - slew, worst pin
     - 313 ps SS
     - 312 ps SS
   * - port registers of ``core_clk`` from their mean, SS
     - 34.5 ps
     - 38.6 ps
   * - static IR drop at full load
     - 1.28% VDD, 1.29% VSS
     - 1.28% VDD, 1.28% VSS
   * - power at full load, TT
     - 46.0 mW
     - 45.0 mW
   * - power ratio, partial and idle
     - 40.9% (fails), 12.6%
     - 39.3%, 10.3%

Routing, DRC, LVS, equivalence, crossings, the gate-level bench, coverage, clocks, grid,
IR and power passed again. The hand-off views were built again from this result and read
back (``HANDOFF_CHECK PASS``). ``repair_signoff.png`` is drawn from this result.

``repair_grt.png`` is the global route's use of track capacity by bin, drawn by
``scripts/layout_view.py`` from ``5_1_grt.odb`` (``-rd overlay=congestion``). Most of the
cell area below the macro row sits at 60 to 70% of capacity, with a few bins over 80%
under the third map and queue banks, where the earlier runs also had their densest
routing; the global router left no overflow.

``repair_route.png`` is the routed database (``6_final.odb``), drawn the same way with
cell density in 5 um bins.
