Third release run
=================

The third release run builds the frozen RTL (4fcef90) on the frozen outline of 370 x
92.5 um with the flow of commit 5fdb900, in the build folder of the second run. It is the
first run to reach a routed database, a GDS and a whole sign-off run. Synthesis to global
routing ran on eleven to fourteen threads and detailed routing on fifteen. Against the
second release run (record "Second release run") three things changed (cell counts below leave out
the 4,836 taps):

- OA211x2, AO221x1, AO222x2 and AO32x1 are kept out of synthesis and repair
  (``DONT_USE_CELLS``), because the cropped routing trials put a third of the first
  pass's markers on their pin access.
- Slew, setup and hold are repaired with global-route parasitics before detailed routing
  (``SKIP_INCREMENTAL_REPAIR = 0``).
- Detailed routing stops after its first pass (``DETAILED_ROUTE_END_ITERATION = 0``), so
  that the routed database, its GDS and the sign-off run fit in one working day.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 7 min
     - 93,027 cells (93,616 before), none of the four cells
   * - floorplan, scan swap, macros, taps, power grid
     - 4 min
     - 15,196 scan flops, 335 clock gates, 49% of the core before the swap's growth
   * - placement and stitching
     - 23 min
     - 90,824 cells (13,282 um2), WNS -95.2 ps, TNS -3.3 ns with ideal clocks
   * - clock tree and repair at both corners
     - 35 min
     - 102,111 cells (15,074 um2), setup +0.1 ps, the 15 ps hold margin met with 7,466 buffers
   * - global routing and repair
     - 92 min
     - no overflow, 105,174 cells (15,371 um2); see below
   * - detailed routing, first pass
     - 127 min
     - 43,846 violations, 943,532 um, 1,340,193 vias

Placement
---------

Without the four cells synthesis gave 0.6% fewer cells, but placed timing came out 37 ps
worse than in the second run (-95.2 against -58.1 ps), well past the placement target of
about -55 ps. The tree's setup repair still met setup (+0.1 ps over 2,883 endpoints with
placement parasitics), and hold repair took 4,591 endpoints to the 15 ps margin.

Global routing
--------------

A first attempt derated M2 to 0.60, M3 to 0.45, M4 to 0.35 and M5 to M7 to 0.15 in place
of the platform's 0.25 everywhere, which on cropped window A had cut the first pass's
violations from 2,445 to 1,946. On the whole block it left 2,546 horizontally overflowing
gcells after ten of global routing's extra iterations, falling by about a tenth every
five, so it was stopped and the platform's derating restored. The crop had kept only
the nets inside its window, so it had far less horizontal demand than the block.

With the platform's derating global routing needed 18 extra iterations and converged::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              740548        441528           59.62%             0 /  0 /  0
  M3             1035989        533381           51.49%             0 /  0 /  0
  M4              800688        335417           41.89%             0 /  0 /  0
  M5              804141        141982           17.66%             0 /  0 /  0
  M6              556977        141410           25.39%             0 /  0 /  0
  M7              561799         13321            2.37%             0 /  0 /  0
  Total          4500142       1607039           35.71%             0 /  0 /  0

The repair that followed took 81 minutes of the stage's 92:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``repair_design``
     - 13 min
     - 336 slew violations repaired, 529 buffers
   * - ``repair_timing``, setup
     - 56 min with hold
     - -244.8 ps to -47.4 ps (541 endpoints), the worst on the address of bank 1's map macro
   * - ``repair_timing``, hold
     -
     - 1,227 endpoints, 135 buffers, worst -173.8 ps left on the enqueue's skid registers
   * - detailed placement and incremental global route
     - 1 min
     -

The stage's own report, after the closing legalisation and reroute, then read -699.3 ps
of setup slack (TNS -143.7 ns) and -140.7 ps of hold. A timing run on the saved database
(``5_1_grt.odb``, global-route parasitics) shows why. The worst path enters at
``enq_desc[3]`` and passes ten hold buffers, which stand
alternately in the two channels either side of bank 1's map macro (x 156 to 158 and
176 to 177 um), so each one drives 22 to 28 fF across the macro. The enqueue's
descriptor and skid registers sit in the same channels, near the north pins in the
macro row's centre gap, and their clock pins see 480 to 725 ps of slew against the
320 ps limit. The channels are full, the hold buffers that the ports need were legalised
wherever a site was free, and the global router detours around the macros. The next run
has to leave room in those channels, or keep the port logic out of them.

Detailed routing
----------------

The first pass took 127 minutes on fifteen threads (29.3 CPU hours, 36.6 GB at its peak)
and left 43,846 violations::

  [INFO DRT-0199]   Number of violations = 43846.
  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0      0    400      0    527      0     52      0
  EOL                  0      0   1816      0    565      0    305      0     27      0     13
  Metal Spacing      128      0   1002      0   2152      0    376      0    983      0     97
  Recheck             35      0   6133      0   4325      0   1555      0    503      0    113
  Rect Only            0      0      0      0      0      0      0      0   2181      0     33
  Short                0      1   4879    196   1278     35    530     46    549     11    154
  eolKeepOut           0      0   9258      0   1834      0   1394      0    234      0     52

.. list-table::
   :header-rows: 1

   * - First pass
     - Second release run
     - Third release run
   * - violations
     - 45,606
     - 43,846
   * - M2 end-of-line keep-outs
     - 13,893
     - 9,258
   * - M2 shorts
     - 4,970
     - 4,879
   * - M5 rect-only
     - 1,610
     - 2,181
   * - wire length
     - 875,121 um
     - 943,532 um
   * - time
     - 104 min on 15 threads
     - 127 min on 15 threads

Keeping the four cells out cut M2 end-of-line keep-outs by a third, as the crops had
shown, but the total fell by only 4%. The shorts on M2 and the checks that the router
left for a recheck hardly moved, so the remaining cause is not these cells' pins. The
repair at global routing added 3,063 cells to the 102,111 left by the tree, and the
wire grew by 8%. The pass stopped
there, as set, so the routed database carries every one of these violations into the
GDS and into sign-off.

Sign-off
--------

The whole ``signoff run signoff/pondweed_qm.toml -j 8 --record`` ran on the tree of
commit ebbc060 against the routed database and its GDS, with the project's own checks
(``make own-checks``) beside it. It took 59 minutes and the own checks 41. Its verdict
was SIGNOFF FAIL, and every failing check
is now in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, design, bench, coverage, crossings, equiv, grid, parasitics, corners, constrained, sdc, exceptions
     - pass
   * - antenna, frozen, rebuilt
     - N/A (no antenna rules in the kit, nothing frozen, no rebuilt views)
   * - slack
     - 30 of 42 items; setup -783.3 ps at SS (1,867 endpoints), -313.7 ps at TT, -66.1 ps at FF; hold -122.2 ps at FF, -75.9 at TT, -14.2 at SS; pulse width -161.3 ps on 14 clock pins
   * - clocks
     - 11 of 16; port skew 112.8 ps (limit 55.6), clock slew 667 ps (limit 60) on 502 pins
   * - electrical
     - 0 of 13; 612 pins over the slew limit at SS (worst 715 ps), one over its capacitance limit
   * - routing
     - 4 of 47; corner spacing, cut shorts and cut spacing on M2 to V6
   * - drc
     - 3 of 21, on 74 of the die's 370 windows; spacing, bends and widths on M2 to M6
   * - lvs
     - 6 of 7; 2,386 shorts
   * - power, ir
     - stopped: the configuration named the workload ``test=workload`` without its seed; after the fix (bbf46d6) a run of their own passed, 50.6 mW at TT and 1.58% drop on VDD
   * - gatesim, rtl, mutants, macros
     - pass; the bench passes on the synthesised and on the routed netlist from three random starts and from all ones (24 of 24), and the mutant check catches 26 of 30 and 17 of 20
   * - goals
     - open, the two throughput intervals already pending
   * - record, levels, faults
     - N/A; the run wrote its 27 main figures to ``runs/signoff.csv``, there are no hardened blocks and no project faults

The worst items fall on the cells named under Global routing above: the worst setup
path enters at ``enq_desc[3]``, the worst hold and pulse-width endpoints are the
enqueue's skid registers, and the worst slews are their clock pins and the queue write
data beside bank 1's and bank 2's map macros. At TT 22 endpoints miss setup and at FF 2,
against 1,867 at SS, so most of the SS misses are paths that the slow corner alone
breaks; they were not read one by one.

The own checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (RTL and synthesised netlist)
     - pass
   * - SRAM enables (workload, partial, idle)
     - pass, no enable or macro clock without an access
   * - power ratios, routed netlist and SPEF, TT
     - fail: idle 34.5% (limit 15%), partial 57.8% (limit 40%) of full-load standard-cell power
   * - SLVT share
     - pass, 2.01% (2,116 of 105,174 cells)
   * - scan shift
     - pass, 16 chains, 15,196 flops, each pattern out after exactly its length

Idle standard-cell power is 7.3 mW, of which 5.4 mW is clock, and partial load 12.2 mW
(7.4 mW clock). The clock tree drives the bank arbiters and ``pq_cdc`` from the free
clock, and the ring manager's gate opens on every relink wake, which in the idle run
is 12 of every 16 cycles. The earlier figures of 9.6% and 39.4% came from a placement
without a clock tree.

Not checked: a second whole run after the pending list was written, the hand-off
views (``make handoff``) and a timing ECO (``make eco``).

