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
