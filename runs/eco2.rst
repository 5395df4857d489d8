Second ECO round
================

The whole sign-off run on the ECO stage's fifth route (record "Whole sign-off run on the
ECO stage's fifth route") left two closure items open: setup -24.6 ps at SS in func on
184 endpoints, and 24 pins over the 320 ps slew limit at FF, all loads of one net. The
second round (variant ``base_eco2``) starts from that routed database and treats each at
its cause. It has two scripted parts, each reading an extraction of the database it
starts from, made in a session of its own (``flow/eco2_extract.tcl``):

1. ``flow/eco2_slew.tcl`` (``make eco2-slew``) splits wide nets over the slew limit by
   location, legalises only the new buffers, and routes the touched nets again
   (``5_eco2_slew.odb``).
2. ``flow/eco2_vt.tcl`` (``make eco2``) repairs setup by threshold-voltage swaps, which
   change no wire, on the routed database that ``ECO2_FROM`` names, and writes the
   round's ``5_route.odb``; the flow's final stage follows.

The slew part's route turned out to cost about three hours on ten threads (below), more
than the session had left for it and the whole sign-off run behind it. ``make signoff``
therefore runs the setup part on the first round's result (``ECO2_FROM`` at its
default), and the slew part is not yet in that chain.

Causes read before the round
----------------------------

Setup. The first round's repair read +3.1 ps before its route (``5_eco_repaired.rpt``)
and -24.6 ps after it (``5_eco_routed.rpt``). Read stage by stage, the worst endpoint
(``g_bank[0].u_queue_arb.entry_data[1][60]``) lost its margin on wires that came out
longer than their estimate: the OA21x2 ``_088994_`` drove 16.2 fF on the estimate and
22.8 fF routed (slew 92.4 to 130.9 ps), and the launch clock's leaf
``clknet_leaf_12_core_clk``, one of the 1,191 nets that the round routed again, 8.2 and
15.8 fF (the launch at ``deq_lock_bucket[1]`` 9.7 ps later). Any repair that moves or resizes
a cell meets the estimate's error again on the nets it touches. The kit's LVT, RVT and
SLVT cells of one function have the same outline and pins: their LEF macros differ only
in the threshold-voltage layers of OBS (compared over the three cell LEFs with the
suffixes made equal). A swap to the SLVT twin therefore changes no wire, and can be timed
on the extraction of the wires as routed.

Slew. All 24 pins are loads of ``net18897``, a BUFx10 (``place18898``) driving 96 AND2
and AOI21 inputs of the relink controller's entry multiplexer over about 20 x 20 um.
Read at FF on sign-off's parasitics, the driver's output slew is 22 ps, the near loads
see about 60 ps and the far loads up to 331 ps: the wire's resistance sets the slew, so a
larger or faster driver does not help. The same reading at SS gives 95 ps at the driver.
The repair is to split the loads by location, each group behind its own buffer.

The slew part
-------------

A signal net qualifies with more than 24 loads and a load over 90% of the libraries'
320 ps ``max_transition`` at any corner, while its driver stays under half of it (a net
whose driver is slow is a sizing matter and is listed, not split). Each qualifying net
gets a BUFx4f at the centre of every group of at most 24 loads (groups by halving along
the longer side), so that every load gains the same stage. On the first round's result
the rule took five nets, all buffer nets:

.. code-block:: none

   ECO2 start: setup -24.6 ps, hold 0.9 ps, slew violations 24, capacitance violations 0
   ECO2: net net18021 (BUFx10_ASAP7_75t_L), 71 loads, driver 74.4 ps, worst load 318.7 ps, worst setup slack at its loads 89.3 ps
   ECO2: net net22820 reaches 308.2 ps with 302.2 ps at its driver, left as built
   ECO2: net net22920 reaches 316.0 ps with 246.5 ps at its driver, left as built
   ECO2: net net22879 (BUFx10_ASAP7_75t_L), 85 loads, driver 151.4 ps, worst load 294.5 ps, worst setup slack at its loads 1000000000.0 ps
   ECO2: net net19450 (BUFx5_ASAP7_75t_L), 54 loads, driver 151.7 ps, worst load 293.2 ps, worst setup slack at its loads 78.7 ps
   ECO2: net net18897 (BUFx10_ASAP7_75t_L), 96 loads, driver 95.0 ps, worst load 331.0 ps, worst setup slack at its loads 1.1 ps
   ECO2: net net17763 (BUFx6f_ASAP7_75t_L), 48 loads, driver 128.8 ps, worst load 317.2 ps, worst setup slack at its loads 114.1 ps
   ECO2: 5 nets split with 18 buffers
   ECO2 split, before routing (start SPEF, placement estimate on changed nets): setup -24.6 ps, hold 0.9 ps, slew violations 0, capacitance violations 0

(``net22879``'s loads lie on no timed path in func; the 1e9 is the timer's "none".)

The first start of the part listed 912 nets to route again. It had taken the first
round's rule, which routes every net of a changed cell, and the 354 reconnected loads
each brought their outputs and other inputs, among them 30 clock leaf nets of flops among
the loads. A cell that neither moved nor changed master keeps its other pins' wires where
they end, so the part now routes only the old and the new net of a reconnected pin, and
every net of a new or moved cell: 23 nets (the five split nets and the 18 new ones). That
start was stopped before routing.

The route runs as in the first round: one incremental pass, then repair steps on shifted
grids, with a DRT-1231 stop logged and passed. Its cost is the incremental pass, which
works through every tile of the die whatever it routes: on four threads it reached 10% in
about ten minutes, and it was restarted on ten (``ECO2_CORES``, pinned so that the route
repeats), where each tenth took about seven minutes.

The route took about 2 h 14 min of steps on ten threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Violations after
   * - incremental pass
     - 4,734
     - 129
   * - repair, grid offset -4
     - 2,388
     - stopped on DRT-1231
   * - repair, grid offset -8
     - 903
     - 9
   * - repair, grid offset -12
     - 35
     - 0

The routed database (``5_eco2_slew.odb``) has no violation and no antenna violation.
The setup part was then run on it in a scratch variant at four threads, with the same
script and rule as below:

.. code-block:: none

   ECO2 VT: round 0, 419 path ends under 10.0 ps, 1469 candidates, 1465 swapped
   ECO2 VT: round 1, 11 further cells swapped; hold guard restored 3
   ECO2 VT: 1473 cells SLVT (2.42%)
   ECO2 VT after: setup 12.3 ps, hold 0.7 ps, slew violations 0, capacitance violations 0

That result (slew part, then setup part) has not been through the final stage or a
sign-off run. Its slew reading is the round's own, on its own extraction.

The setup part
--------------

A cell is swapped to its SLVT twin when it drives a data net (not a clock net) of a path
under a 10 ps setup margin at any corner, and the hold slack at its output pin is at
least 8 ps. Rounds repeat until no path is under the margin. Hold paths that the swaps
take under the start's worst hold (at most 2 ps) then get their swapped cells back. The
swaps are listed in ``5_eco2_vt_swaps.txt`` of the stage's reports.

The part was first run on the first round's result directly (without the slew part),
on the start SPEF, and its database was read again in a fresh session with the same
SPEF:

.. code-block:: none

   ECO2 VT start: setup -24.6 ps, hold 0.9 ps, slew violations 24, capacitance violations 0
   ECO2 VT: round 0, 421 path ends under 10.0 ps, 1487 candidates, 1483 swapped, 4 held by the hold guard, setup 7.6 ps
   ECO2 VT: round 1, 1 path ends under 10.0 ps, 11 candidates, 11 swapped, 0 held by the hold guard, setup 12.3 ps
   ECO2 VT: round 2, 0 path ends under 10.0 ps, 0 candidates, 0 swapped, 0 held by the hold guard, setup 12.3 ps
   ECO2 VT: hold round 0, 3 path ends under 0.9 ps, 3 cells restored
   ECO2 VT: hold round 1, 2 path ends under 0.9 ps, 0 cells restored
   ECO2 VT: 1491 cells swapped to SLVT (3 restored for hold); SLVT 2378 of 97607 core cells (2.44%)
   ECO2 VT after: setup 12.3 ps, hold 0.7 ps, slew violations 23, capacitance violations 0
   fresh session on the written database: worst slack max 12.3, worst slack min 0.7, tns max 0.0

The two hold paths left at 0.7 ps carry no swapped cell on their data path; where their
0.2 ps went was not traced.

Whole sign-off run
------------------

``make signoff SIGNOFF_JOBS=10`` then ran on the tree of commit 291a74c, with the setup
part on the first round's result (the chain above without the slew part). Verdict::

  SIGNOFF FAIL pondweed_qm (not signed off): 24 passed; failed: slack;
  open: mutants, electrical, goals

Slack failed only on its pending row: that row listed the first round's setup miss, and
with nothing under ``pondweed_qm:slack:*`` failing, the command asks for the row to go.
Without the row the verdict is SIGNOFF OPEN. The figures:

.. list-table::
   :header-rows: 1

   * - Item
     - First round (record "Whole sign-off run on the ECO stage's fifth route")
     - Second round
   * - setup, SS, func
     - -24.6 ps on 184 endpoints
     - +12.288 ps (``bist_active`` to bank 3's map macro ``wd_in[27]``)
   * - setup, TT / FF
     - pass
     - +170.0 / +243.9 ps
   * - hold, FF / TT / SS
     - +0.9 ps at FF
     - +0.703 / +5.687 / +13.597 ps
   * - shift mode, pulse width
     - pass
     - pass
   * - port skew (SS / TT / FF)
     - pass
     - 43.6 / 34.3 / 29.1 ps, pass
   * - slew at FF, both modes
     - 24 pins over, worst 331 ps
     - 23 pins over, worst ``_119322_/B`` 329.5 ps
   * - power
     - 45.806 mW
     - 45.862 mW
   * - mutants
     - 24 of 30
     - 24 of 30
   * - enqueue / dequeue interval
     - 2.007 / 2.005
     - 2.007 / 2.005

Routing, DRC, LVS, IR and the gate-level runs passed. The project's own checks on the
same result: four-state PASS, SRAM enables PASS, SLVT share PASS (2.43%, 2,378 of
97,664), scan shift PASS (16 chains, 15,246 flops, 388 lockup latches, 1,127 cycles),
clock slew PASS at all six corner and mode pairs, power ratio FAIL (partial load 41.4%
against 40%, idle 12.9% against 15%). The hand-off that ``make signoff`` runs last was
cut off before it ended, and its result was lost with the build folder,
so no hand-off of this result was read back.

What stayed open: the slew miss, which the slew part removes on its own reading but
which has not been signed off; the power ratio; the mutant bar; the two intervals.
