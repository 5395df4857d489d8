Second release run
==================

The second release run builds the frozen RTL (4fcef90) on the frozen outline of 370 x
92.5 um, with the flow of commit 0d1b01a, from an empty build folder on a new machine.
Placement, the tree and global routing ran on twelve threads and detailed routing on
fifteen. Against the first release run (``release.rst``) three things changed: the
outline, cell padding (two sites a side in global placement, one in detailed placement
and in the legalisation after the tree), and a density target of the cells' bound plus
a tenth of the free area instead of a fifth. Stage times from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 9 min
     - 93,616 cells, as in the first run
   * - floorplan, scan swap, macros, taps, power grid
     - 4 min
     - 15,196 scan flops, 335 clock gates, 52% of the core
   * - placement and stitching
     - 20 min
     - 90,532 cells (12,728 um2), WNS -58.1 ps, TNS -10.9 ns with ideal clocks
   * - clock tree and repair at both corners
     - 36 min
     - 101,454 cells (14,473 um2), setup +0.1 ps, the 15 ps hold margin met with 7,144 buffers
   * - global routing
     - 13 min
     - no overflow, 33.46% of the resources, 1,069,180 um
   * - detailed routing
     - 104 min for the first pass
     - 45,606 violations, stopped in the second pass

Placement
---------

With the padding the placer saw the cells at 67% of the free area, and its
timing-driven passes raised the target density from 0.722 to 0.773. Placed timing came
out 14 ps worse than in the first run (-58.1 against -44.2 ps), just past the placement
target of about -55 ps. The tree's setup repair then took it to +0.1 ps over 2,727
endpoints, and hold repair needed 7,144 buffers, 408 fewer than in the first run.

Global routing and its timing
-----------------------------

Global routing needed extra passes for a few overflowing edges under the third and
fourth banks and then converged::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              740709        416437           56.22%             0 /  0 /  0
  M3             1035989        477213           46.06%             0 /  0 /  0
  M4              800688        323682           40.43%             0 /  0 /  0
  M5              804141        111706           13.89%             0 /  0 /  0
  M6              556977        165990           29.80%             0 /  0 /  0
  M7              561799         10947            1.95%             0 /  0 /  0

The stage's report read -255.1 ps WNS and -170 ns TNS with global-route parasitics,
against -60.6 ps and -26.6 ns with placement parasitics on the same database. The worst
path runs through placement buffers whose nets carry 27 to 43 fF and reach 300 ps of
slew, which the placement estimate does not see. A trial on that database (three
threads, not saved) showed what the repair that the flow had skipped would do:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - WNS (ps)
     - TNS (ns)
   * - as routed globally
     -
     - -255.1
     - -170.1
   * - ``repair_design`` (54 slew violations, 84 buffers)
     - 63 s
     - -114.8
     - -99.3
   * - ``repair_timing -setup`` (2,715 endpoints)
     - 35 min
     - +0.1
     - 0.0

Hold then read -36.9 ps, and the design area (cells, taps and macros) had grown by
32 um2 to 18,675 um2, 57% of the core.
So the flow now repairs with global-route parasitics before detailed routing
(``SKIP_INCREMENTAL_REPAIR = 0``), which has not run in the flow yet.

Detailed routing
----------------

The padding did not make the first pass much cleaner, and it made it no faster::

  [INFO DRT-0199]   Number of violations = 45606.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0    341      0    415      0     44      0
  EOL                  0   2768      0    476      0    244      0     16      0      8
  Metal Spacing      124   1036      0   2083      0    340      0    636      0     49
  Recheck             36   6114      0   3951      0   1054      0    183      0     21
  Rect Only            0      0      0      0      0      0      0   1610      0     12
  Short                0   4970    161   1104     43    423     33    423      6    141
  eolKeepOut           0  13893      0   1556      0   1099      0    141      0     25
  [INFO DRT-0267] cpu time = 24:42:39, elapsed time = 01:43:58, memory = 31765.18 (MB), peak = 35115.50 (MB)
  Total number of vias = 1266493.

.. list-table::
   :header-rows: 1

   * - First pass
     - First release run
     - Second release run
   * - violations
     - 51,990
     - 45,606
   * - M2 end-of-line keep-outs
     - 15,354
     - 13,893
   * - M2 shorts
     - 5,758
     - 4,970
   * - wire length
     - 812,581 um
     - 875,121 um
   * - time
     - 62 min on 10 threads
     - 104 min on 15 threads

The run had been started with the router's iterations limited to one, so as to reach a
routed database and a GDS for sign-off in the session's time, but the router ran a
second pass all the same, which would have ended too late for sign-off, and it was
stopped there. The limit was taken out of the flow again.

So the violations sit where the cells' M1 pins are reached from M2 and M3, and a site
of padding a side changed them by a tenth. Nearly three fifths of the vias are V2. Cropped
routing experiments on this database are the next step to find which cells and which
structures the markers sit on (scan flops, hold buffers, the grid's via stacks, the
macro channels).

Not reached in this run: a routed database, the final report, GDS, sign-off and the
hand-off views.
