Second release run
==================

The second release run builds the frozen RTL (4fcef90) on the frozen outline of 370 x
92.5 um, with the flow of commit 0d1b01a (97b37b1 for detailed routing), from an empty build folder on a new machine.
Placement, the tree and global routing ran on twelve threads and detailed routing on
fifteen. Against the first release run (record "Release run") three things changed: the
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

The run had been started with ``DETAILED_ROUTE_END_ITERATION = 1`` (commit 97b37b1), to
reach a routed database and a GDS for sign-off within the working day. The router reads
that as the last iteration to run, not as a count, and began a second pass, which would
have ended too late for sign-off, so the run was stopped there. The limit was taken out
of the flow again.

So the violations sit where the cells' M1 pins are reached from M2 and M3, and a site
of padding a side changed them by a tenth. Nearly three fifths of the vias are V2.

Cropped routing trials
----------------------

To find which cells and structures the markers sit on, windows were cut out of the
global-route database and routed alone for the first pass, on four threads
(``scripts/route_trials``). A crop keeps only the nets with two or more pins inside it,
so it sees somewhat fewer violations per instance than the block (0.30 against 0.43).

.. list-table::
   :header-rows: 1

   * - Window
     - Instances
     - Violations
     - Wall time
     - CPU time
   * - A, logic only (x 150 to 210, y 4 to 39 um)
     - 8,108
     - 2,445
     - 17 min
     - 67 min
   * - B, two macro channels and four macro pin edges (x 120 to 180, y 55.7 to 90.7 um)
     - 4,284
     - 1,369
     - 11 min
     - 40 min
   * - A, two sites of padding a side
     - 8,108
     - 2,572
     - not read
     - 69 min
   * - A, M2-to-M5 supply vias taken out
     - 8,108
     - 2,417
     - not read
     - about 67 min
   * - A, OA211x2 and AO221x1 swapped for AOI211x1 and AOI221x1
     - 8,108
     - 2,000
     - not read
     - 68 min

The M2 and M3 markers of window A, counted by the cell they touch:

.. list-table::
   :header-rows: 1

   * - Cell
     - Share of cells
     - Share of pins
     - Share of markers
   * - OA211x2 (RVT)
     - 11.7%
     - 17.1%
     - 28.5%
   * - SDFHx1 (LVT)
     - 12.3%
     - 17.2%
     - 18.6%
   * - AO221x1
     - 0.8%
     - 1.4%
     - 4.5%
   * - AO32x1
     - 0.4%
     - 0.8%
     - 1.9%
   * - NAND2x1
     - 12.7%
     - 11.1%
     - 4.4%

In window B, AO222x2 is 1.7% of the cells and touches 11.9% of the markers. These cells
have three or four short inputs on neighbouring M1 columns, and 97% of the M2
end-of-line keep-out markers lie inside one cell, so the markers come from pin access
inside those cells. The scan flops carry markers in proportion to their pins, although
they hold a third of the cell area. No neighbouring cells abut (the smallest gap is two
sites), hold buffers touch 0.7% of the markers against 7.7% of the cells, and window B
is no worse per instance than window A. The supply via stacks see about twice their
share of markers, mostly M3 spacing, but taking their vias out left the count nearly as
it was. Swapping the two worst cells for their wider inverting twins (only routing was
studied, so the logic change did not matter) cut the violations by 18% and the M2
end-of-line keep-outs by 42%.

The next step is a run that keeps OA211x2, AO221x1, AO222x2 and AO32x1 out of
synthesis and repair (``DONT_USE_CELLS``) and lets routing run through its passes. None of the trials changed the CPU time of the pass, and
at the crops' rate of about 0.5 CPU seconds an instance the block would need about 14
CPU hours against the 24.7 measured, which is not explained yet.

Not reached in this run: a routed database, the final report, GDS, sign-off and the
hand-off views.
