Detailed routing convergence
============================

The release runs stopped the router after its first pass, because that pass alone took
about two hours on fifteen threads. To find out how the router converges after it, and
whether its work can be split into stages that each start from a saved database, cropped
windows were routed with every iteration of the router's schedule
(``scripts/route_trials/route_full.tcl``, the flow's layer settings from
``flow/fastroute.tcl``). Window A is x 150 to 210 um, y 4 to 39 um, in the band of
logic under the macro row.

Iterations
----------

.. list-table::
   :header-rows: 1

   * - Window and database
     - Instances
     - First pass
     - Iteration 1
   * - A, third release run's global route
     - 8,284
     - 1,944 violations, 29 min on three threads (84 CPU minutes)
     - 238 violations, 18 min (54 CPU minutes)
   * - A, first closure trial's global route
     - 8,848
     - 2,055 violations, 33 min on three threads (96 CPU minutes)
     - 282 violations, 15 min; 186 after iteration 2 (30 min, with the machine shared), 12 after iteration 3, the first repair iteration
   * - small window (x 150 to 168, y 4 to 18 um), first closure trial
     - 1,032
     - 145 violations
     - 6 violations, then 0 after iteration 2 (10 min on two threads in all)

The first pass leaves about a quarter of a violation per instance in both placements
(in the first closure trial's window 725 of the 2,055 are rechecks). The router's next iterations remove most of them fast: window A
of the third release run fell from 1,944 to 238 in one iteration. The third release run
was therefore stopped at its worst point, and the pending routing, DRC and LVS rows
describe the first pass rather than a converged route.

The cost is the schedule's first three iterations, which rip up and reroute every net in
each worker. From the windows, iteration 1 takes about 0.65 of the first pass, so the
block needs about 29 CPU hours for the first pass and about 19 for each of the next two,
before the repair iterations that only work around markers (iteration 3 of the first
closure trial's window took 90 s and left 12 violations). That is about five hours on
fifteen threads, beyond one run of a few hours.

Stages
------

Three ways to resume the router from a saved database were tried on the small window
and on window A, and none continues the schedule:

- A second ``detailed_route`` on a routed database starts the schedule again from
  iteration 0. On window A of the second release run's global route (with M2 to M4
  derated harder) it took 23 minutes on four threads and went from 1,946 to 1,090
  violations, the work of a first pass.
- ``detailed_route -single_step_dr`` followed by ``drt::step_dr`` with the schedule's
  repair settings (rip-up mode DRC) returns at once and routes nothing, because a
  reloaded database carries no markers for the workers to repair.
- The same with a rip-up-all step first, to rebuild the markers, stops the tool:

.. code-block:: none

   init wall 28.786 s
   Signal 6 received

So the block's detailed route runs as one run to zero violations, which at this size
needs about five hours with the machine to itself, and a stop loses the whole stage. The
next full run starts it from a global route that meets timing, with nothing else on the
machine.

Not run: the full schedule on window A to zero violations (the first closure trial's
window was in its repair iterations when this record was written), and detailed routing
of the whole block.

The markers that never cleared
------------------------------

The full schedule on window A of the first closure trial did not reach zero. After
iteration 3 it held 12 violations through iterations 4 to 11, and every one of them was
the same kind::

  [INFO DRT-0199]   Number of violations = 12.
  Viol/Layer          M5
  Rect Only           12
  [INFO DRT-0267] cpu time = 01:32:07, elapsed time = 00:31:12, memory = 5926.44 (MB), peak = 6559.91 (MB)

That is iteration 6, a stubborn-tiles iteration, 31 minutes on three threads for no gain.
The run was stopped in iteration 11. M5 is a rect-only layer in the kit, and the markers
of the small window's first pass name only clock trunk nets, at the ends of M5 wires
(``clknet_0__086215_``, ``clknet_1_0__leaf__086185_``,
``clknet_3_0_0_dequeue_clk_regs``, boxes 24 to 36 nm across). The tree stage gives the
trunk a rule of twice the width and twice the spacing on M5 to M7, and a 48 nm M5 wire
with a 24 nm via landing at its end is not a rectangle. The third release run's first
pass had 2,181 such markers on M5 and 33 on M6, and window A went 176, 24, 18, 12 over
iterations 0 to 3, then stayed. Scaled by area, the block would have kept about two
hundred of them, and the router would have spent its remaining iterations on them.

The fix (``flow/pre_route.tcl``) runs before detailed routing: each layer of the trunk
rule goes back to the layer's own width and keeps the double spacing. The tree was
estimated with default-width M5 wire (``set_wire_rc -clock -layer M5``), so its
parasitics assumed that width already. The rule is changed after the global route rather
than in the tree stage, so that the third closure trial's tree and global route, which
meet timing, are routed as they are.

The small window (x 150 to 168, y 4 to 18 um) of the third closure trial's global route,
every iteration of the schedule on four threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Rule as built
     - Default widths, double spacing
   * - 0
     - 216 (22 M5 rect-only)
     - 185 (none rect-only)
   * - 1
     - 42 (8 M5 rect-only)
     - 31 (none)
   * - 2
     - 6
     - 7 (recheck only)
   * - end
     - 0, 628 s
     - 0, 648 s

The small window clears even with the wide rule, so the decisive case is the block.

Routing again after an ECO
--------------------------

The ECO stage (``flow/eco.tcl``) was written on the assumption that the router would
route only the nets whose cells changed. Two trials on the small window show it does
not:

- A new session on the routed window, five BUFx2 cells swapped to BUFx4 and their nets'
  wires removed, then ``global_route -end_incremental`` and ``detailed_route`` on one
  thread: iteration 0 worked through every tile for 11 minutes (the window's whole first
  pass had taken 8 CPU minutes) and left 7 violations, which later iterations cleared.
- The same change in the session that had just routed the window, on fourteen threads:
  the second ``detailed_route`` repeated pin access for all 939 instances, read every
  guide again and ran the schedule over every tile, 384 s against the first route's
  516 s.

So a repair after detailed routing costs about as much as the detailed route itself,
in or out of the routing session. The ECO stage now first times the routed database with
extracted parasitics at both corners and keeps it as routed when setup, hold, slew and
capacitance are met; only a design that misses goes through the repair and the second
route.

Whole block
-----------

The block's detailed route was started from the third closure trial's global route
(record "Third closure trial") at commit 3cf70f5, on fifteen threads with nothing else on the
machine. A start twenty minutes earlier, without the rule change, was stopped during pin
access once the cause above was found. The first pass left no rect-only marker::

  [INFO DRT-0199]   Number of violations = 38842.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
  CutSpcTbl            0      0      0      0    330      0    413      0    947      0    394      0
  EOL                  0    983      0    235      0    400      0    221      0    150      0     48
  Metal Spacing      148    439      0   1626      0    581      0    894      0   3059      0    363
  Recheck             29   5829      0   3746      0   1329      0    692      0    349      0     33
  Short                0   1305     57    430      7    771     97    305    120   2063     19    149
  eolKeepOut           0   5838      0    798      0   1733      0    969      0    777      0    165
  [INFO DRT-0267] cpu time = 27:44:59, elapsed time = 02:11:50, memory = 31589.72 (MB), peak = 36156.52 (MB)

.. list-table:: First pass of the block
   :header-rows: 1

   * - Figure
     - Third release run
     - Third closure trial
   * - violations
     - 43,846
     - 38,842
   * - M2 end-of-line keep-outs, M2 shorts
     - 9,258, 4,879
     - 5,838, 1,305
   * - M5 rect-only
     - 2,181
     - 0
   * - M6 metal spacing, M6 shorts
     - 97, 154
     - 3,059, 2,063
   * - wire length
     - 943,532 um
     - 874,371 um
   * - time on fifteen threads
     - 127 min (29.3 CPU hours)
     - 132 min (27.7 CPU hours)

M2 is far cleaner than on the third release run, and the markers have moved up to M6,
where the global route now puts more of the long nets (M6 derated by 0.05 against the
earlier settings, and resistance-aware layer assignment). The next iteration, which rips
up and reroutes every net again, had reached 10% after 18 minutes, twice as slow as the
first pass, which puts it near four hours. With a third rip-up iteration to follow, the
schedule would take well over seven hours in one run, and the run was stopped
there to use the machine for the trials below.

Where the time goes
-------------------

A rip-up mode that routes only unrouted nets (``drt::step_dr`` with rip-up mode
incremental) was tried on the small window after the ECO change above, in a new session
on one thread: it took 656 s and left 7 violations, as long as the full pass that routes
every net, and one repair step then cleared the 7 in 84 s. Each tile of the router costs
about the same whether it has one net to route or all of them, so the cost of an
iteration follows the number of tiles it visits. Iterations 0 to 2 visit every tile, and
the repair iterations visit only the tiles around markers.

That suggests skipping the two later rip-up-all iterations and repairing straight after
the first pass. Window A of the third closure trial's global route was routed both ways
side by side (``drt::step_dr`` with the schedule's own arguments, the trunk rule at default
widths):

.. list-table:: Window A of the third closure trial (8,929 instances), violations after each step
   :header-rows: 1

   * - Step
     - Default schedule, four threads
     - First pass, then repair steps only, five threads
   * - first pass (rip-up all, guides followed)
     - 1,873, 22 min, 1.5 CPU h
     - 1,873, 18 min, 1.5 CPU h
   * - second step
     - 263 (rip-up all), 42 min, 2.7 CPU h
     - 337 (repair), 40 min, 3.3 CPU h
   * - third step
     - 101 (rip-up all), 25 min, 1.5 CPU h
     - 4 (repair), 14 min, 1.1 CPU h
   * - fourth step
     - 55 at 60% of the first repair iteration, when it was stopped
     - 1 (repair), 1.4 min
   * - fifth step
     - not run
     - 0 (repair), 13 min, 0.9 CPU h
   * - in all
     - 5.7 CPU h to 101 violations
     - 6.8 CPU h to zero

The repair-only schedule reached zero in five steps and 87 minutes; the default schedule
was at 101 violations after the same CPU time and had its repair iterations still to run
(on the first closure trial's window they took it from 186 to 12 and then stalled on the
rect-only markers). The saving is the third rip-up iteration and the repair iterations it
leaves behind, not a cheaper step: a repair step over 1,873 markers visits nearly every
tile and cost more CPU than the rip-up iteration it replaced. Scaled by the first pass
(27.7 CPU hours on the block against 1.5 on the window), the block would need roughly
125 CPU hours either way, about eight hours on fifteen threads, so neither schedule fits
in one run of the length this machine allows, and the block needs a first pass with far
fewer markers. The first pass's markers on M6 (5,122 spacing and short markers, none on
the third release run) are the first place to look.

Where a router tile spends its time
-----------------------------------

The small window's first pass (third closure trial's global route, one thread, 519 s)
was sampled with ``perf record --call-graph dwarf`` for 90 s of its first pass. The
router's own share splits as follows:

.. list-table::
   :header-rows: 1

   * - Function (with what it calls)
     - Share of samples
   * - ``FlexDRWorker::init``
     - 82%
   * - of which ``initMazeCost_fixedObj``
     - 66%
   * - of which ``frLayer::getMinSpacingValue``
     - 20%
   * - ``FlexDRWorker::route_queue`` (the maze routing itself)
     - 17%

So a tile spends four fifths of its time building the costs of the fixed shapes around
it before it routes anything, which is why a tile costs about the same whatever it
routes. The power grid is not the cause: with the grid's vias from M2 to M5, its M1 to
M2 vias, its M2 rails, or its M5 and M6 straps taken out of the window, the same pass
took 465 to 527 s against 519 s. The fixed shapes are the cells' own pins.

Two consequences follow. The cost of the first pass is set by the number of tiles and
their overlap, and a repair step costs the tiles that still hold markers, each of them
a whole tile's set-up. A schedule is therefore cheapest when the first pass leaves
markers in few tiles.

Larger tiles in the first pass
------------------------------

Window A of the third closure trial (8,929 instances, five threads each, side by side)
with the first pass changed and nothing else:

.. list-table::
   :header-rows: 1

   * - First pass (``drt::step_dr`` arguments)
     - Violations
     - CPU
     - Wall
     - Peak memory
   * - schedule's iteration 0, tiles of 7 gcells, 3 maze iterations (``7 0 3 8 0 8 0.95 1 true``)
     - 1,873
     - 1 h 28 min
     - 18 min
     - 4.5 GB
   * - tiles of 7, 8 maze iterations, marker cost 32 (``7 0 8 8 32 8 0.95 1 true``)
     - 1,220
     - 2 h 4 min
     - 26 min
     - 4.5 GB
   * - tiles of 14, 8 maze iterations, marker cost 32 (``14 0 8 8 32 8 0.95 1 true``)
     - 660
     - 1 h 38 min
     - 26 min
     - 4.0 GB

Tiles of 14 gcells (8 um) left a third of the markers for a tenth more CPU. A tile
overlaps its neighbours, and with four times the area the overlap is a smaller share,
so less of the set-up is repeated and fewer markers sit on tile edges (402 of the 660
are rechecks on the edges). The wall time is longer on this window only because it has
few large tiles for five threads; on the block there are about 550. The runs were
stopped after their first passes to free the machine for the block, so the repair steps
after the larger first pass were not measured.

The routing stage
-----------------

``flow/route.tcl`` replaces the flow's detailed routing stage in ``make route``. It runs
the first pass on tiles of 14 gcells with the repair iterations' effort, then repair
steps only (tiles of 7, offsets 0 to -6, costs rising twice), and stops at the first
step that leaves no marker. If the next step would pass ``ROUTE_BUDGET_MIN`` minutes,
it stops after the current one and writes ``5_2_route_partial.odb``, and the next
``make route`` goes on from that database. A new global route deletes it. The router
keeps no markers between sessions, so a resumed stage first routes the nets without
wires in one incremental pass, which rebuilds the markers and costs about a first pass.

The stage was tried on the small window with a two-minute budget: the first pass left
155 violations in 283 s on two threads and the stage stopped, wrote the partial
database and failed as intended. The next run resumed from it, the incremental pass
left 28 in 473 s and one repair step cleared them in 231 s, after which the antenna
and routing checks passed and ``5_2_route.odb`` was written.

The block with this stage
-------------------------

The stage ran on the global route of the second gating round (record "Gate duty at RTL") on
twelve threads with a budget of 330 minutes, at commit ca241ec. The machine was shared
with a tree trial, the third gating round's flow and the bench runs (load average 15 to
21 on 15 cores). The first pass::

  [INFO DRT-0199]   Number of violations = 20915.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    217      0    289      0    578      0    292      0
  EOL                  0    161      0     54      0    203      0    133      0     90      0     25
  Metal Spacing       84     93      0    642      0    242      0    750      0   1769      0    257
  Recheck             24   3506      0   2529      0   1537      0    528      0    177      0     22
  Short                0    388     16    169     31    479     45    383     50   1132     13    115
  eolKeepOut           0    786      0    267      0   1235      0    920      0    576      0    105
  [INFO DRT-0267] cpu time = 35:29:52, elapsed time = 03:30:16, memory = 16878.81 (MB), peak = 22091.58 (MB)
  route: step {14 0 8 8 32 8 0.95 1 true} left 20915 violations in 12617 s
  route: stopping with 20915 violations after 214 min, the next step would pass the budget of 330 min

.. list-table:: First pass of the block
   :header-rows: 1

   * - Figure
     - Third closure trial, tiles of 7
     - Second gating round, tiles of 14
   * - violations
     - 38,842
     - 20,915
   * - M2 end-of-line keep-outs and shorts
     - 5,838 and 1,305
     - 786 and 388
   * - M6 spacing and shorts
     - 3,059 and 2,063
     - 1,769 and 1,132
   * - CPU, wall, threads
     - 27.7 h, 132 min, 15
     - 35.5 h, 210 min, 12 on a shared machine
   * - peak memory
     - 36.2 GB
     - 22.1 GB

The larger tiles halved the markers, less than on window A (a third), for 28% more CPU,
part of which is the shared machine. M6 keeps a tenth of the markers. The stage stopped
as designed and wrote ``5_2_route_partial.odb``. It was not resumed: the resumed stage's
first step routes no net and still costs a tile's set-up everywhere (473 s against 283
s for the first pass on the small window), and by then the third gating round had
replaced this design, so the partial route was set aside and the third round's global
route follows. No repair step has yet run on the block, so the repair cost on the block
is still an estimate from the windows.

Larger tiles in the repair steps
--------------------------------

Window A was routed again to zero with the 14-gcell first pass followed by repair steps
on tiles of 14 (offsets 0, -4, -8 and -12 gcells), on five threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Tiles of 7 throughout (above)
     - Tiles of 14 throughout
   * - first pass
     - 1,873, 1 h 28 min CPU
     - 660, 1 h 17 min CPU
   * - repair steps
     - 337, 4, 1, 0
     - 87, 1, 1, 0
   * - CPU in all, wall
     - 6.8 h, 87 min
     - 4.0 h, 66 min
   * - peak memory
     - 15.8 GB
     - 11.0 GB

The routing stage and the ECO stage now use tiles of 14 in the repair steps too. The
same first pass followed by repair steps on tiles of 7 was started beside it and stopped
in its first repair step to free the machine, so the two repair tile sizes have not been
compared after the same first pass. Scaled by the block's first pass (about 25 times the
window's), the block needs about 100 CPU hours, about seven hours on fifteen threads.

The third gating round, routed to zero
--------------------------------------

The stage ran on the third gating round's global route (no overflow, record "Gate duty at RTL, third round")
with the flow and RTL of commit aa2b359 and the routing stage of 7433497, on fifteen
threads with the machine to itself and a budget of 425 minutes. It reached zero
violations in 4 h 49 min and 57.5 CPU hours, peak 26.3 GB::

  route: step {14 0 8 8 32 8 0.95 1 true} left 16539 violations in 6489 s
  route: step {14 0 8 8 32 16 0.95 0 false} left 5980 violations in 6988 s
  route: step {14 -4 8 8 32 16 0.95 0 false} left 107 violations in 2826 s
  route: step {14 -8 8 8 32 16 0.95 0 false} left 4 violations in 692 s
  route: step {14 -12 8 8 32 16 0.95 0 false} left 0 violations in 53 s
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.
  Design area 18747 um^2 57% utilization.

.. list-table:: Steps of the block's detailed route
   :header-rows: 1

   * - Step
     - Tile offset (gcells)
     - Violations left
     - M6 spacing and shorts
     - Wall
     - CPU
   * - first pass
     - 0
     - 16,539
     - 947 and 848
     - 108 min
     - 21.6 h
   * - repair
     - 0
     - 5,980
     - 779 and 691
     - 116 min
     - 24.3 h
   * - repair
     - -4
     - 107
     - 8 and 1
     - 47 min
     - 10.3 h
   * - repair
     - -8
     - 4
     - not read
     - 12 min
     - 1.2 h
   * - repair
     - -12
     - 0
     -
     - 1 min
     - 0.01 h

The first pass left a fifth fewer markers than the second gating round's (20,915) in
half the wall time, on three more threads and an unshared machine. The first repair step
was the longest and the least effective: it used the first pass's tile grid again and
took M6 down by only a fifth, while the next step, with the grid shifted by four gcells,
took 5,980 to 107. On the second gating round's first pass, 2,642 of 3,744 M6 markers had
a clock net as one source, 1,460 of them leaf nets, and those nets are routed on M4 to M7
only (``flow/fastroute.tcl``). We read this as clock wires and their neighbours stuck on
the boundaries of the first pass's tiles, which a repair step on the same grid cannot
reach, and a later stage should start its repairs on a shifted grid. That order has not
been run, so the stage keeps its schedule for now: changing it would make the routed
database stale against the committed flow.

The routed design went on to fill and the ECO stage in the same session.

``route_g3.png`` is the routed database drawn by ``scripts/layout_view.py`` (cell density
in 5 um bins, the macros, the enqueue pins in red on the north edge, the member pins in
blue on the south edge and the bus pins in green on the west edge)::

  klayout -zz -r scripts/layout_view.py -rd odb=build/flow/results/asap7/pondweed_qm/base/5_route.odb \
    -rd png=runs/route_g3.png -rd title="Third gating round, routed to zero violations (route_g3)" -rd width=1200
