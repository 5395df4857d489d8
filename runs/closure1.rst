First closure trial
===================

The first closure trial took the third release run's synthesised netlist (RTL 4fcef90)
through a new floorplan, placement, clock tree and global route, to judge the floorplan
and routing set-up at global routing before any of it goes into a full run. It ran as
flow variant ``t1`` on six threads, with the flow of commits 44e84a4 to 4cc805a. The
causes it acts on are in the record of the third release run's layout: the placer
filled the channels and the centre gap, the enqueue's hold buffers and two clock leaves
were legalised across the map macros, the ends of the die stayed half empty, and M2
carried most of the routing.

What changed
------------

- The centre gap of the macro row is 28 um instead of 20. Each channel has a soft
  placement blockage over the row's height, and the gap a 35% partial blockage during
  global placement.
- The density target is the cells' bound plus 5% of the free area instead of 10%.
- Global routing derates M2 to 0.45 and M4 and M6 to 0.10 and 0.05 (0.25 everywhere
  before), and routes long and critical nets on the upper layers first.
- Leaf clusters of at most 20 sinks within 25 um, and a clock-path slew limit of 60 ps
  in the flow's SDC.
- The hold margin is 5 ps instead of 15.

The first attempt stopped in detailed placement:

.. code-block:: none

   [WARNING DPL-0004] Placed in rows check failed (391).
    PHY_EDGE_ROW_176_5_Left_1093
   [ERROR DPL-0033] detailed placement checks failed.

All 391 cells were the taps and row ends inside the gap (x 172 to 198 um): the detailed
placer takes a partial blockage for a hard one. The blockage now comes off after global
placement (``flow/global_place_post.tcl``), and the trial went on from the saved global
placement with the blockage removed.

Results
-------

Global placement kept the gap at 16.5% and the channels at 1.6% of their area, and the
west end filled to 55%, the same as the band under the row.

.. code-block:: none

   [INFO GPL-0019] Utilization:                    77.641 %
   [INFO GPL-0063] New Target Density:             0.8661
   [INFO GPL-0042] Number of overflowed tiles: 395 (0.38%)

The tree stage met setup and inserted 4,281 hold buffers:

.. code-block:: none

   Scan chains stitched again by clock branch: 10904 branch changes along the chains before, 3091 after
   core_clk: 12 delay buffers taken out, mean register arrival 550.2 ps
       final |      12 |     583 |      125 |      1 |    29 |    +0.1% |    0.102 |    -3202.6 |        0.0 |      0 |
   [INFO RSZ-0046] Found 2221 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4281 hold buffers.

Global routing had no overflow, and the repair after it met setup and hold. The closing
legalisation moved cells by 4.6 um at most, against the third release run's, which had
taken the worst slack from -47 to -699 ps:

.. code-block:: none

   M2              528016        283719           53.73%             0 /  0 /  0
   M3              954427        391871           41.06%             0 /  0 /  0
   M4              901038        397868           44.16%             0 /  0 /  0
   M5              898538        103137           11.48%             0 /  0 /  0
   M6              720444        276800           38.42%             0 /  0 /  0
   M7              731235         48041            6.57%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 404 hold buffers.
   max displacement            4.6 u
   wns max -3.17
   tns max -13.92

.. list-table:: Third release run and first closure trial, both on RTL 4fcef90
   :header-rows: 1

   * - Figure
     - Third release run
     - First closure trial
   * - WNS after placement (ideal clocks)
     - -95.2 ps
     - -89.2 ps
   * - hold buffers of the tree stage
     - 7,466 (2,575 onto scan inputs)
     - 4,281 (867 onto scan inputs)
   * - WNS after the tree (placement parasitics)
     - +0.1 ps
     - +0.1 ps
   * - global-route overflow
     - 0
     - 0
   * - M2 / M4 / M6 in use at global route
     - 59.6% / 41.9% / 25%
     - 53.7% / 44.2% / 38.4%
   * - WNS and TNS at global route, after the repair and closing legalisation
     - -699.3 ps, -143.7 ns
     - -3.2 ps, -13.9 ps
   * - hold at global route
     - -140.7 ps (FF)
     - met, no violating endpoint
   * - cells (taps excluded) at global route
     - 105,174
     - 99,176
   * - standard-cell area at global route
     - 15,371 um2
     - 14,817 um2

The clock slew check on the tree stage's database, with placement parasitics, found 215
of 21,886 clock-tree pins over 60 ps at SS, the worst 180 ps. They sit on three upper nets
of the core register tree, each 165 um long behind one buffer, on the macro gates' nets
(70 to 86 ps behind x5 gates) and on the two clock port nets (about 70 ps from the board's
driver to a root buffer 60 um away). The next run places a buffer every 60 um on the
trunk, puts x8 macro gates beside their macro's clock pin, and adds a buffer beside each
clock pin.

Not run: detailed routing of the whole trial. Its first pass on the third release run
took two hours on fifteen threads, so routing is judged on a cropped window instead
(below). The sign-off checks were not run on this trial.
