ECO check of the routed third gating round
==========================================

The routed third gating round (route_g3, record "Detailed routing convergence") went straight on
to the ECO stage, whose check had never run on the block. It extracted the routed
database but never read the extraction into the timer (the flow's final report writes a
SPEF and reads it back, and the stage did not), so it timed the design on the estimates
of the stage before::

  Before the ECO:
  worst slack max 116.6
  worst slack min -76.6
  ECO check: setup 116.59384615518056, hold -76.55806574862208, slew violations 0, capacitance violations 0
  [INFO RSZ-0046] Found 2348 endpoints with hold violations.

The same extraction, written as a SPEF and read into a session of one corner with the
flow's constraints, which is how sign-off times one corner at a time, gave::

  SS:  worst slack max -41.6   tns max -7348.9   659 endpoints, 100 pins over the 320 ps slew limit (worst 381 ps)
  FF:  worst slack min -7.9    tns min -37.8     14 endpoints

  u_relink_ctrl.w3_entry[22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1566.6 1608.2  -41.6 (VIOLATED)
  u_dequeue.usable_slots[248]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1529.6 1570.5  -41.0 (VIOLATED)
  u_relink_ctrl.cmd_count[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1571.9 1610.9  -38.9 (VIOLATED)
  failover_table[647]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  307.0  299.0   -7.9 (VIOLATED)
  u_enqueue.skid_service[1][0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  326.8  322.1   -4.7 (VIOLATED)

.. list-table:: The routed database as the ECO stage read it and as extracted
   :header-rows: 1

   * - Reading
     - Setup at SS
     - Hold at FF
     - Slew at SS
   * - the stage's check, extraction not read
     - +116.6 ps
     - -76.6 ps, 2,348 endpoints
     - none
   * - extraction read as a SPEF, one corner a session
     - -41.6 ps, 659 endpoints (TNS -7.35 ns)
     - -7.9 ps, 14 endpoints
     - 100 pins, worst 381 ps
   * - the global route's own repair (global-route parasitics, both corners)
     - +0.26 ps
     - +5.0 ps
     - none

The worst setup paths end in the relink controller's walk stage (``w3_entry``), the
dequeue's usable-slot table and the command count, the same logic that bound the core
clock at placement. The fourteen hold misses are one scan shift hop into the failover
table, eight bits of the enqueue's skid service register, two members' ``mbr_up_q`` and
three enqueue queue write data bits.

On the wrong reading the stage began a hold repair over 2,348 endpoints and was stopped.
A second version, with each corner in a session of its own, still read no SPEF; it saw
hold at -56.8 ps on 1,747 endpoints, and its legaliser moved cells all over the block
(3,031 nets to route again) until the incremental global route ended in congestion
(GRT-0116). The stage is now back to one session with both corners. It writes the
extraction as a SPEF and reads it for each corner, repairs slew, setup and hold together,
lets only new and resized cells move in legalisation (the others are locked around it),
and starts the second route's repair steps on a grid shifted from the incremental
pass's. That version was started on the same routed database, and its check, with both
corners in one session and the SPEF read for each, agreed with the one-corner sessions::

  Before the ECO:
  worst slack max -41.6
  worst slack min -7.9
  tns max -7348.9
  ECO check: setup -41.63347461210499, hold -7.941952682814918, slew violations 109, capacitance violations 0

It repaired slew on 13 nets, setup with 90 resized cells and hold with 68 buffers (hold
+5.0 ps in its own reading), and legalisation with the unchanged cells locked left 427
nets to route again, after which the incremental global route passed. Its second
detailed route, the incremental pass of ``-single_step_dr``, reported 1,358,769 markers
a third of the way through (single-net markers on M2 and M3, with "marker bloat"
warnings) and was stopped. The same sequence on routed window A (five BUFx2 swapped to
BUFx4, cells locked around legalisation, wires of the touched nets removed, incremental
global route, then the incremental step) ended with no marker in 757 s on eight threads,
which left the cause on the block open at that point.

Cause of the marker explosion
-----------------------------

The stage was run again with the global router's layer settings sourced and pin swaps
counted as touched (1,019 nets), and the incremental pass again reported 1,345,257
markers at 30%. None of the nets named in its warnings was among the touched nets. They
were buffered nets of earlier repairs, such as ``net22670`` (a BUFx5 driving 55
scan-enable pins), and the markers sat on 18 x 36 nm pads on M2 and M3. Cropped windows of 35 x 34 um
(x 25 to 60 um, y 55 to 89 um) with one incremental step on 7 to 14 threads then
separated the candidates:

.. list-table:: Incremental step on a cropped window (markers more than 2 um inside the window)
   :header-rows: 1

   * - Window cut from
     - Markers in all
     - Inside
   * - the routed database, fill removed
     - 5,761
     - 0
   * - the routed database before fill
     - 5,761
     - 0
   * - the routed database, fill kept
     - 5,761
     - 0
   * - the ECO's repaired database
     - 175,326 at 80%, stopped
     - many
   * - the routed database, extracted in the same session first
     - 138,401 at 60%, stopped
     - many

The 5,761 markers of the clean windows are all Min Area on M1 and M2 at wires cut by the
window's edge. Reloading a routed database, removing fill, the repair's new cells and
the touched nets are therefore not the cause. ``extract_parasitics`` is: it rewrites the
wires it reads, and a detailed route in the same session then finds Min Area markers on
nets that nothing else changed. The ECO stage now extracts in a session of its own
(``flow/eco_extract.tcl``), reads that SPEF, and writes its database before the closing
extraction.

Not run on this database: sign-off's slack check, and a reading in shift mode on its
own (the flow's constraints leave ``scan_en`` and ``test_mode`` free, so shift hops are
timed alongside the functional paths).

The own power-ratio and SLVT checks ran on the routed database before the ECO, with the
extraction's SPEF, at TT::

  workload standard cells 16.7809 mW (sequential 3.7011, combinational 5.7714, clock 7.3086), macros 10.0740 mW left out, 100.0% of pins annotated
  partial  standard cells 6.9510 mW (sequential 1.4309, combinational 1.9122, clock 3.6079), macros 3.6966 mW left out, 100.0% of pins annotated
  idle     standard cells 2.1709 mW (sequential 0.2799, combinational 0.0740, clock 1.8171), macros 1.5468 mW left out, 100.0% of pins annotated
  POWER_RATIO FAIL: partial 41.4% (limit 40.0%), idle 12.9% (limit 15.0%) of full-load standard-cell power, typical corner (TT, 0.7 V, 25 C)
  VT_SHARE PASS: 0.84% SLVT (818 of 97549 cells; LVT 30339, RVT 66392; 170263 taps, fill, decap and macros left out), limit 25.0%

Also on the routed database before the ECO::

  SCAN_SHIFT PASS: 16 chains, 15246 flops and 388 lockup latches, each pattern out after exactly its length in 1127 shift cycles at 100 MHz
  FOURSTATE PASS (netlist build/flow/results/asap7/pondweed_qm/base/1_2_yosys.v): 0 unknown samples of enq_ready, deq_valid, HREADYOUT, HRESP, scan_out in 800 core and 445 fabric cycles after both resets (64 ns), enq_ready high from cycle 261

Second route after the extraction fix
-------------------------------------

With the extraction in its own session, the stage's check read the same figures as
before (setup -41.6 ps, hold -7.9 ps, 109 slew violations). It split the two clock nets
over 60 ps (``clknet_0_u_ring.lane_clk`` at 98.4 ps and
``clknet_2_1__leaf_u_cdc.table_clk`` at 74.7 ps, four BUFx8 each), repaired slew on 13
nets, setup with 129 resized cells and 11 pin swaps (+3.1 ps against the 3 ps margin in
its own reading) and hold with 65 buffers (+5.0 ps), and left 1,146 nets to route again.
The incremental pass then behaved like a routing pass, not like the explosion above::

  Completing 30% with 416 violations.
  [INFO DRT-0199]   Number of violations = 1312.
  ECO route: step {14 0 8 8 32 8 0.95 3 true} left 1312 violations in 3845 s

The first repair step stopped 27 minutes in, after 948 markers at 30%::

  [ERROR DRT-1231] Pin engine_eval_marker\[37\]$_DFFE_PP_/SE does not have access point

That pin's cell was not changed and its net was not touched. A cell legalised or resized
beside it had taken its access point, and the repair step, ripping up near a marker,
needed the pin again. The stage now routes again the nets of every cell within 1 um of a
changed cell in the same rows, which added 1,175 cells and 2,980 nets (4,126 nets in
all).


The whole sign-off run on route_g3 (record "Whole sign-off run on the routed third gating round") then found 17 ports that meet
logic without a buffer: the sixteen ``scan_out`` ports, each driven by the AND2 that
gates it with ``test_mode``, and ``scan_in[8]``, which the hold repair left on a flop's
SI pin. The stage now puts a BUFx2 at each such port before its repair. A dry run of that
step on route_g3's final database (no write) buffered exactly those 17 ports. The stage
with both additions has not yet run to the end on the block.

Third route: port registers, port buffers and the neighbour rule
----------------------------------------------------------------

The next ECO run took in the step that takes delay buffers of the tree out above late
port registers (specification, Clock tree). A start of the stage without that step (port
buffers and neighbour rule only) was stopped 31 minutes in, during its incremental pass,
to take it in; it decided nothing. The run with it read the same check as before and then::

  ECO: 2 clock nets split with 8 buffers
  ECO: 1730 core_clk port registers, mean arrival 532.5 ps, 192 outside 55.6 ps
  ECO: delaybuf_166_core_clk taken out above g_member\[10\].u_member.entry\[0\]\[52\]$_DFFE_PP_ (604.0 ps), 3 loads to delaynet_165_core_clk
  ECO: delaybuf_29_core_clk taken out above g_member\[12\].u_member.entry\[1\]\[2\]$_DFFE_PP_ (579.7 ps), 2 loads to clknet_leaf_11_core_clk
  ECO: delaybuf_165_core_clk taken out above g_member\[10\].u_member.entry\[0\]\[52\]$_DFFE_PP_ (577.4 ps), 3 loads to clknet_leaf_12_core_clk
  ECO: 3 delay buffers taken out; mean arrival 523.4 ps, 488.4 to 575.0 ps, 0 outside 55.6 ps
  ECO: 17 ports buffered
  [INFO RSZ-0038] Inserted 13 buffers in 13 nets.
  [INFO RSZ-0051] Resized 152 instances: 18 up, 0 up match, 0 down, 134 VT
  [INFO RSZ-0043] Swapped pins on 11 instances.
  [INFO RSZ-0032] Inserted 76 hold buffers.
  ECO: 1366 cells beside changed ones add 3422 nets
  ECO: 4750 nets to route again
  ECO route: step {14 0 8 8 32 8 0.95 3 true} left 5106 violations in 4031 s

The arrivals are the step's own reading, the late arrival at SS, which spreads about 7%
wider than sign-off's mean of the early and late arrival (604.0 against 562.5 ps at
member 10's latest register). The setup repair ended at +3.1 ps against its 3 ps margin
and the hold repair at +5.0 ps, in the stage's reading with the extraction of the routed
database and no parasitics on the changed nets. The incremental pass left 5,106 markers,
four times the 1,312 of the run before it, which routed 1,146 nets against 4,750 here:

.. code-block:: text

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    175      0     51      0     38      0     21      0
  EOL                  0     53      0     58      0     38      0     16      0     11      0      3
  Metal Spacing        0     71      0    137      0     29      0     46      0    132      0     13
  Recheck              7    960      0    631      0    270      0     59      0     36      0      2
  Short                0    235     26    359     10    355      8     28      8    126      1     12
  eolKeepOut           0    348      0    229      0    365      0     78      0     51      0      9

The first repair step (offset -4) then stopped 24 minutes in, exactly as in the run
before the neighbour rule::

  [ERROR DRT-1231] Pin engine_eval_marker\[37\]$_DFFE_PP_/SE does not have access point

The neighbour rule was therefore not the cause. The cell (an SDFHx1 at x 331.668, y
22.95 um) is unchanged, no standard cell within 3 um of it changed (the ECO database
differs from the routed one there only by the removed fill), and none of its five
signal nets is among the 4,750 touched. ``pin_access`` run on the repaired database and
on the routed one (fill removed) gives each of its pins, SE among them, a preferred
access point. In the router's source the error is raised when none of a pin's access
points lies inside the route box of the tile that takes its net, so the pin is met at a
tile edge of the offset -4 grid when a repair rips up its net. The stage now logs a step
that stops on DRT-1231 and goes on with the next step, on another grid; a fourth such
stop or any other error still ends it. The run was stopped at 50% of the failed step.

Fourth route: a step stopped by DRT-1231 and the next going on
---------------------------------------------------------------

The same stage with that rule (commit d97cf4f) repeated the third route's repair and
pass exactly: the same three delay buffers, 13 slew buffers, 152 resized cells, 76 hold
buffers and 4,750 nets, and 5,106 markers after the incremental pass, which took 4,559 s
this time beside a CI run. The first repair step met the same pin and was logged, and the
next step went on from the markers that the stopped one had reached::

  [ERROR DRT-1231] Pin engine_eval_marker\[37\]$_DFFE_PP_/SE does not have access point
  ECO route: step {14 -4 8 8 32 16 0.95 0 false} stopped after 1997 s: DRT-1231
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 10% with 3721 violations.

The second repair step (offset -8) then took the markers from 3,721 to 46::

  ECO route: step {14 -8 8 8 32 16 0.95 0 false} left 46 violations in 3503 s

and the third (offset -12) reached zero, so the stage wrote its routed database::

  ECO route: step {14 -12 8 8 32 16 0.95 0 false} left 0 violations in 276 s
  After the ECO:
  worst slack max -222.6
  worst slack min -2.0
  tns max -1447.9
  ECO after: slew violations 71, capacitance violations 1

That closing reading, from the stage's own extraction of the routed result with both
corners loaded, is far worse than the -41.6 ps it started from, while the repair had
read +3.1 ps before the route. The routed database itself was lost when the final stage
was stopped at the end of that session, before its paths were read, and was not signed
off.

The fourth route's cause, read before routing
---------------------------------------------

The stage's checkpoint before routing (``5_eco_repaired.odb``) was read again at SS
alone, with a placement estimate on every net and the start SPEF read over it
(``openroad`` session of its own, one corner). The same reading of the unrepaired
database gives the SPEF's figures exactly, so the method adds nothing of its own::

  unrepaired (5_eco_start.odb):  worst slack max -41.6   min 11.8   tns max -7348.9
  repaired (5_eco_repaired.odb): worst slack max -225.2  min 13.0   tns max -2938.8

The repaired database was already at -225.2 ps before the route (the route read -222.6),
so the route did not cause the loss. The worst paths::

  scan_lockup_7_15 (DLLx2)        Q    slew 332.6  delay 155.2
  wire26869 (HB1xp67)             Y    slew 343.0  delay 220.3
  wire26868 (HB1xp67)             Y    slew 343.0  delay 221.8
  g_bank[1].u_queue_arb.entry_data[0][28] SI        slack -225.2
  u_relink_ctrl.v1_slot[0] -> eval_target[0] D (432.9 ps slew, wire26859)  slack -154.5
  g_bank[3].u_link_arb.entry_data[0][61] -> scan_out[12]                    slack -123.9
  max slew: eco_portbuf_4/A 974.4 ps (limit 320)

Two faults of the stage, both in its repair:

- ``repair_design`` buffered long wires with HB1xp67 delay cells (``wire26859`` to
  ``wire26869``). Every stage of the flow bars the ``*xp*`` cells with ``set_dont_use``;
  the ECO session did not.
- The resizer had no estimate of its own in the session (``EST-0027 no estimated
  parasitics. Using wire load models``), so it timed the nets that it changed or created
  on wire-load models: it found 13 slew violations where the extraction has 109, read
  hold at -17.6 ps where the timer read -7.9, and saw none of the above.

A third, smaller one: the port buffer of ``scan_out[12]`` was placed at the pin, so its
AND2 kept driving the whole wire, now into the buffer (974 ps of slew).

The stage now bars the flow's dont-use cells before repairing, makes a placement
estimate before it reads the SPEF (so that every changed net has an estimate and every
other net keeps its extraction), places an output's buffer at the cell that drives the
port, and writes the worst paths of each corner with the slew and capacitance violators
before the route (``5_eco_repaired.rpt``) and after it (``5_eco_routed.rpt``). Two more
changes follow from the routes:

- The neighbour rule did not prevent the stop and took the nets to route again from
  1,146 to 4,750 and the markers after the incremental pass from 1,312 to 5,106. With the
  stop now handled, it is taken out again.
- The stage keeps no routing between sessions. A resumed route must rebuild its markers
  with a pass that costs about as much as the first, as in the routing stage, so the
  repair and the whole route need one session of about three hours on fifteen threads.

Fifth route: the repair on the flow's cells and a placement estimate
--------------------------------------------------------------------

The stage with those fixes (commits 127dde6, aaa57e9 and 60fdb3c) first stopped
twice before routing. A placement estimate made before the edits left their nets pending,
and ``repair_design`` stopped on ``EST-0104 inconsistent parasitics state``; the estimate
is now made after the edits and the SPEF read over it again. With that view the setup
repair buffered too, and after 8 inserted buffers one move stopped inside the
incremental global route (``GRT-0703 No segment was found in the routing that connects
to the pin position``); setup is now repaired by sizing, threshold-voltage swaps and pin
swaps only, as the wire-load run before had done of its own accord. The third start ran
through, with the same clock split (2 nets, 8 buffers), delay-buffer step (the same three
buffers out, none of the 1,730 port registers left outside) and 17 port buffers::

  [INFO RSZ-0034] Found 14 slew violations.
  [INFO RSZ-0038] Inserted 16 buffers in 13 nets.
  final |  0 |  95 |  0 |  0 |  6 |  +0.0% |  3.126 | ...   (setup, margin 3 ps)
  [INFO RSZ-0051] Resized 95 instances: 16 up, 0 up match, 0 down, 79 VT
  [INFO RSZ-0032] Inserted 77 hold buffers.             (hold, margin 5 ps)
  ECO: 1191 nets on changed cells

``repair_design`` buffered 13 nets, as many as carry the 100 pins over the slew limit
in the start SPEF at SS (read in a session of its own: two BUFx10 nets of 96 and 80
loads, a BUFx6f net of 78, the long wires of two scan lockup latches, and eight nets
driven by a gate, a flop or a BUFx3 with 1 to 10 loads); which nets it buffered was not
listed. Its report before routing (``5_eco_repaired.rpt``, start SPEF with a
placement estimate on the changed nets) reads::

  WC max  +3.1    WC min  +22.5    BC max  +163.8    BC min  +5.0
  slew and capacitance violators: none

The route's steps took 2 h 38 min on fourteen threads: the incremental pass left 1,493 markers
(3,674 s), the first repair step stopped on DRT-1231 at the same SE pin of
``engine_eval_marker[37]`` after 1,802 s at 1,091 markers and was logged, and the next
steps went on to zero::

  ECO route: step {14 0 8 8 32 8 0.95 3 true} left 1493 violations in 3674 s
  ECO route: step {14 -4 8 8 32 16 0.95 0 false} stopped after 1802 s: DRT-1231
  ECO route: step {14 -8 8 8 32 16 0.95 0 false} left 33 violations in 3590 s
  ECO route: step {14 -12 8 8 32 16 0.95 0 false} left 2 violations in 75 s
  ECO route: step {14 0 8 8 32 16 0.95 0 false} left 2 violations in 0 s
  ECO route: step {14 -2 8 8 32 16 0.95 0 false} left 0 violations in 328 s
  After the ECO:
  worst slack max -24.6
  worst slack min 0.9
  tns max -1588.6
  ECO after: slew violations 24, capacitance violations 0

Against its start (-41.6 ps setup, -7.9 ps hold, 109 slew violations) the stage's own
reading after the route gives setup -24.6 ps, hold +0.9 ps and 24 slew violations. From
its report (``5_eco_routed.rpt``):

- Setup at WC: the ten worst endpoints are bank 0's queue arbiter entry data, from
  ``deq_lock_bucket[1]`` through an XNOR2 compare and 19 more cells, among them
  ``_088994_`` (an OA21x2 driving 22.8 fF at 130.9 ps of slew), to ``g_bank[0].u_queue_arb.entry_data[1][60]``
  (-24.6 ps), and ``u_dequeue.d1_member[0]`` to ``u_relink_ctrl.cmd_count[4]`` (-23.1 ps).
  The repair had read +3.1 ps on these before the route, so about 28 ps is lost between
  the placement estimate of the changed nets and their routed wires.
- Slew: all 24 pins are loads of ``net18897`` (BUFx10, 96 AND2 and AOI21 loads over
  about 20 x 20 um), at up to 331 ps against 320; ``repair_design`` treated the net on
  its estimate and the routed wire is slower at the far loads.
- Hold: +0.9 ps at BC, capacitance: no violation.

``eco_g3.png`` is the final database of this route, drawn by ``scripts/layout_view.py``
(cell density in 5 um bins, the macros, the enqueue pins in red on the north edge, the
member pins in blue on the south edge and the bus pins in green on the west edge)::

  klayout -zz -r scripts/layout_view.py -rd odb=build/flow/results/asap7/pondweed_qm/base_eco/6_final.odb \
    -rd png=runs/eco_g3.png -rd title="route_g3 after the ECO stage's fifth route (final database)" -rd width=1200
