Release run
===========

The release run builds the frozen RTL (4fcef90) from a clean clone with ``make final`` on
ten threads, with the flow of commit 1ee225e (the clock-tree repair's closing
``global_connect`` came after it). Stage times from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min
     - 93,616 cells
   * - floorplan, scan swap, power grid
     - 2 min
     - 53.8% of the core
   * - placement and stitching
     - 11 min
     - 90,165 cells, WNS -44.2 ps, TNS -3.0 ns
   * - clock tree and repair
     - 16 min
     - 101,480 cells, WNS -1.1 ps, hold +2.0 ps at FF
   * - global routing
     - 10 min
     - no overflow, 1,006,498 um

The first attempt stopped in the clock-tree stage on its new scan step::

  Error: cts.tcl, 90 scan chain 4 does not end on scan_out_gate_4

Placement had put a buffer on one chain's wire, and the restitch followed a chain only
from scan input to scan input. It now follows chains through buffers and drops those
that the new order leaves without a load, and the run went on from the clock tree.

Clock tree
----------

The tree followed record "Clock tree set-up". The restitch by clock branch cut the chains'
branch changes from 10,681 to 3,082, and the trim took 26 delay buffers out of the core
tree, which left a mean register arrival of 498.8 ps::

  Scan chains stitched again by clock branch: 10681 branch changes along the chains before, 3082 after
  core_clk: 26 delay buffers taken out, mean register arrival 498.8 ps
  [INFO RSZ-0094] Found 2842 endpoints with setup violations.
      final |  ...  |    0.014 |  ...  | g_bank\[1\].u_queue_arb.wr_room\[1\]$_SDFF_...
  [INFO RSZ-0046] Found 4855 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 7552 hold buffers.

Against the first trial (``final`` placement, tree without the restitch) hold repair
found 4,855 failing endpoints instead of 11,176, and its area went up 3.0% instead of
4.5% when that trial was stopped.

Global routing
--------------

Global routing converged with no overflow (33.07% of the resources in use). A first
attempt with the repair after global routing spent 953 s in ``repair_design`` and then
repaired setup at about 50 endpoints a minute from -59 ps over 3,250 endpoints, so it
was stopped and the repair left out (``SKIP_INCREMENTAL_REPAIR``). Without that repair
the stage's report reads -253.1 ps WNS and -214.4 ns TNS with global-route parasitics,
so the slews and loads of the long nets that the design repair would have fixed are
still in the routed design, for the ECO stage to take up.

Detailed routing
----------------

Detailed routing ran on ten threads at up to 33 GB. Its first pass took 62 minutes and
left 51,990 violations, most of them on M2 and M3, where the cells' pins are reached::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  EOL                  0   2971      0    654      0    371      0     31      0      8
  Metal Spacing      130   1297      0   2440      0    440      0    743      0     75
  Recheck             34   6113      0   4319      0   1334      0    331      0     53
  Rect Only            0      0      0      0      0      0      0   1693      0     15
  Short                0   5758    168   1395     38    590     44    446      4    153
  eolKeepOut           0  15354      0   2110      0   1657      0    171      0     31
  Total wire length = 812581 um, vias 1,284,595

The second pass had brought the count to 28,758 at 70% of the die after 70 minutes, so
this run gives no routed database in the time it had. Global routing saw no overflow at 33% use, which
did not predict this: the uniform 0.25 adjustment leaves M2 as open to global routes as
M7, while M2 also carries the pin access of 101,480 abutted cells (no placement padding,
59% of the core after the tree and hold repair).

Routability trial
-----------------

One trial (``route2``) took the release netlist through the floorplan again with three
changes aimed at the M2 and M3 violations: the outline that 52% gives (370 x 92.5 um,
50.8% after placement), global-route adjustments of 0.5 on M2 and 0.35 on M3 (0.25 above),
and one site of padding on each side in detailed placement. Placement came out at
-74.0 ps WNS and -5.6 ns TNS. Global routing then saw the derated resources below and
ran its overflow passes for 27 minutes, taking the trunk rule off clock nets to make
room, without converging, and it was stopped there::

  Layer     Direction    Resources     Resources    Reduction (%)
  M2         Horizontal    1030472        491631          52.29%
  M3         Vertical      1395275        863524          38.11%
  M4         Horizontal    1076328        800688          25.61%
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_leaf_0_ring_clk_regs

So the wiring that the release run's global routing placed on M2 and M3 does not fit
in the share of those layers that pin access leaves. The next attempts aim at fewer
low-layer wires and more room for pin access rather than tighter adjustments: cell
padding and a lower placement density at the platform's adjustments, and fewer of the
7,552 hold buffers.

A second trial (``route3``) kept the 360 x 90 um die and the platform's adjustments and
padded every cell by one site on each side in both global and detailed placement.
Placement came out at -36.5 ps WNS and -4.4 ns TNS with 90,327 cells (53.5%), the tree
added 7,187 hold buffers, and global routing converged with no overflow at 34.45% in
use. Its detailed routing was in its first pass when the machine that held the run
was replaced, and that pass's counts were lost with the run's folder.

Not reached in this run: a routed database, the final report, GDS, sign-off and the
hand-off views.
