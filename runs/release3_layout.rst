Third release run, layout
=========================

This record reads the layout of the third release run (RTL 4fcef90, the run of
record "Third release run") to find where its router markers, its congestion and its hold buffers
are, and what they serve. The next floorplan is designed from it. Nothing in the flow was
run again. We read the run's own databases, ``3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb`` and ``5_route.odb``, the router's marker report ``5_route_drc.rpt``,
the global router's ``congestion.rpt`` and the logs of the tree and global-routing
stages, and we ran scratch OpenROAD sessions on copies of them.

.. image:: release3_placed.png
.. image:: release3_routed.png
.. image:: release3_congestion.png

The pictures are drawn by ``scripts/layout_view.py`` from the databases named in their
titles (placed cell area, the router's DRC markers kept in ``5_route.odb``, and the
global router's grid in ``5_1_grt.odb``).

Location classes
----------------

The classes are found from the macro instances in the database. The macro row runs from
x 81.70 to 288.67 um and down to y 48.72 um (the link macros stop at 57.12 um). A gap
wider than 1 um between neighbouring macros is a channel (six of 14.05 um) or, for the
widest one, the centre gap (175.17 to 195.21 um, between map1 and map2). Points are
binned by the centre of the marker, cell or gcell.

.. list-table::
   :header-rows: 1

   * - Class
     - Where
     - Area (um2)
     - Placeable (um2)
   * - macro
     - inside a macro
     - 4,024
     - 0
   * - channel
     - between two macros, above y 48.72
     - 3,688
     - 3,062
   * - centre gap
     - between map1 and map2, above y 48.72
     - 876
     - 756
   * - under link macro
     - below a link macro, above y 48.72
     - 478
     - 234
   * - band under row
     - x 81.70 to 288.67, below y 48.72
     - 10,081
     - 9,772
   * - west end
     - x below 81.70
     - 7,557
     - 7,187
   * - east end
     - x above 288.67
     - 7,520
     - 7,151

Placeable area is the part inside the core and outside the macros' 1 um halo.

Router markers
--------------

The report holds 38,385 of the pass's 43,846 markers, because it keeps at most 10,000
end-of-line keep-outs (of 12,772) and 10,000 rechecks (of 12,664). Every other type is
complete, and the kept share of the two capped types is 73 to 81% on every layer, so
their spread over the classes should be close to the true one. The same 38,385 are in
the database's DRC category.

.. list-table::
   :header-rows: 1

   * - Class
     - Markers
     - Share
     - Per 100 um2
     - M2 shorts
     - M2 shorts per 100 um2
   * - macro
     - 329
     - 0.9%
     - 8.2
     - 0
     - 0
   * - channel
     - 4,418
     - 11.5%
     - 119.8
     - 412
     - 11.2
   * - centre gap
     - 1,945
     - 5.1%
     - 222.0
     - 172
     - 19.6
   * - under link macro
     - 252
     - 0.7%
     - 52.7
     - 32
     - 6.7
   * - band under row
     - 17,462
     - 45.5%
     - 173.2
     - 2,197
     - 21.8
   * - west end
     - 8,428
     - 22.0%
     - 111.5
     - 1,123
     - 14.9
   * - east end
     - 5,551
     - 14.5%
     - 73.8
     - 943
     - 12.5
   * - die
     - 38,385
     -
     - 112.2
     - 4,879
     - 14.3

Most markers are in the band under the row, and the centre gap is the densest class. The
channels next to the bank 1 and bank 2 map macros and the gap carry twice the markers of
the outer channels:

.. list-table::
   :header-rows: 1

   * - Gap
     - x (um)
     - Markers
     - Per 100 um2
   * - link0 | queue0
     - 90.1 to 104.1
     - 439
     - 71.6
   * - map0 | link1
     - 121.4 to 135.5
     - 537
     - 87.0
   * - queue1 | map1
     - 152.8 to 166.8
     - 924
     - 150.7
   * - map1 | map2 (centre gap)
     - 175.2 to 195.2
     - 1,945
     - 222.0
   * - map2 | queue2
     - 203.6 to 217.6
     - 982
     - 160.1
   * - link2 | map3
     - 234.9 to 249.0
     - 650
     - 105.2
   * - queue3 | link3
     - 266.3 to 280.3
     - 886
     - 144.5

By layer the channels differ from the rest. Of their 4,418 markers 1,296 are on M5 to
M7 (569 rect-only on M5), where the row's wires cross over the macros, while the band
and the ends are dominated by M2 (8,851 of 17,462 in the band). Over the macros there
are only 329 markers, 254 of them over map3, queue3 and link3. Within 5 um of the pin
edges we count 1,752 markers along the south edge (94.7 per 100 um2), 109 along the west
pins (32.0) and 89 at the north pins in the gap (68.2), so the pin edges are not worse
than the core.

Of the 4,879 M2 shorts, 2,012 (41%) involve a clock net (``clknet_*``): 1,185 against
a net made by repair (``netN``, the hold and repair buffers' nets), 448 between two
clock nets and 379 against the same clock net's own shapes. Another 1,095 are between a
repair net and a synthesis net. The flops (``SDFHx1``) sit under 30% of the shorts
against 36% of the cell area, so no cell type stands out, and 42% of the shorts lie
between cells, in the padding sites. The M2 end-of-line keep-outs still gather on the
complex cells that remain: per unit of cell area AO221x2 has 10.8 times its share,
OA222x2 4.8, AO32 3.8, AND3 2.8, AO21 2.6 and OR3 2.5.

Global routing
--------------

The stage's own table (``5_1_grt.log``, after 18 extra iterations) shows no overflow
and 59.6% of M2, 51.5% of M3 and 41.9% of M4 used. ``congestion.rpt``, written by the
stage's incremental reroute after repair, lists 15 gcells with one track of horizontal
overflow, one in the centre gap and 14 in the band under the row (x 169 to 259 um).

The grid saved in ``5_1_grt.odb`` counts wires, vias and blockages (the macros' M1 to
M4 obstructions, rails and the layer derating) against the raw track capacity, so its
ratios are higher than the stage's usage but show where the use is. The mean per class,
with the share of gcells at 0.9 or more:

.. list-table::
   :header-rows: 1

   * - Class
     - M2
     - M3
     - M4
     - M5
     - M6
   * - channel
     - 0.70 (23%)
     - 0.73 (20%)
     - 0.44 (5%)
     - 0.57 (13%)
     - 0.59 (2%)
   * - centre gap
     - 0.77 (35%)
     - 0.83 (40%)
     - 0.55 (4%)
     - 0.77 (32%)
     - 0.60 (4%)
   * - band under row
     - 0.85 (43%)
     - 0.66 (10%)
     - 0.74 (23%)
     - 0.46 (4%)
     - 0.70 (11%)
   * - west end
     - 0.77 (28%)
     - 0.62 (6%)
     - 0.54 (5%)
     - 0.36 (0%)
     - 0.46 (2%)
   * - east end
     - 0.72 (26%)
     - 0.59 (7%)
     - 0.48 (4%)
     - 0.35 (1%)
     - 0.46 (2%)

Vertical use (M3, M5) peaks in the centre gap and the two channels beside it (queue1 |
map1 at 0.80 on M3, map2 | queue2 at 0.78), horizontal use (M2, M4) in the band under
the row, most of all under map1 to map2 and under map3 and queue3. The ends are the
emptiest part of the die on every layer.

Placement density
-----------------

Cell area over placeable area per class, at the three stages (taps included, fillers
left out):

.. list-table::
   :header-rows: 1

   * - Class
     - Placed
     - After the tree
     - After global-route repair
     - Unused at the end (um2)
   * - channel
     - 48.2%
     - 56.8%
     - 59.5%
     - 1,241
   * - centre gap
     - 51.9%
     - 63.5%
     - 68.9%
     - 235
   * - band under row
     - 51.6%
     - 59.4%
     - 60.8%
     - 3,835
   * - west end
     - 47.2%
     - 52.3%
     - 52.6%
     - 3,408
   * - east end
     - 42.3%
     - 46.5%
     - 46.8%
     - 3,802
   * - die
     - 13,423 um2
     - 15,215 um2
     - 15,512 um2
     -

Placement itself was even (42 to 52% in every class). The tree stage and its repair
added 1,792 um2, and they filled the gap by 12 and the channels by 9 points but the ends
by only 4 to 5. After global-route repair the gap stands at 68.9% and the queue3 |
link3 channel at 66.4%, while 7,210 um2 at the two ends are unused. Of that, about
1,100 um2 are bins under 20% (the north-east corner above y 50 um east of x 330 um and
the top row beside the outer macros).

Hold buffers of the tree stage
------------------------------

``4_cts.odb`` holds 7,466 cells named ``hold*`` (all BUFx2_ASAP7_75t_R), the count
that ``repair_timing`` reported. We followed each buffer back through hold and plain
buffers to its launching pin or port and forward through hold buffers and logic to the
register, macro or port pins it feeds. The slack columns come from a scratch session on
``4_cts.odb`` with its SDC, both corners and placement parasitics, before and after
``remove_buffers hold*``. That session reads -58.3 ps of hold slack with the buffers
against the +15 ps of the flow's own repair, so the figures are for comparison only.

.. list-table::
   :header-rows: 1

   * - Served endpoints
     - Buffers
     - Endpoints
     - Worst before (ps)
     - Median before (ps)
     - Worst after (ps)
   * - scan shift (SI of a scan flop)
     - 3,895
     - 3,551
     - -149.2
     - 10.2
     - -58.3
   * - register to register (D)
     - 2,016
     - 2,589
     - -89.8
     - 24.3
     - -37.3
   * - macro data and address pins
     - 754
     - 652
     - -46.4
     - 8.5
     - -0.5
   * - port ``enq_desc``
     - 475
     - 62
     - -109.8
     - -93.3
     - 12.4
   * - port ``scan_in``
     - 108
     - 16
     - -178.6
     - -115.0
     - -51.5
   * - AHB and fabric ports
     - 73
     - 805
     - -14.0
     - 41.2
     - 16.6
   * - port ``mbr_up``
     - 48
     - 16
     - -89.8
     - -60.1
     - -34.2
   * - port ``cpl_valid``
     - 34
     - 11
     - -84.3
     - -56.2
     - -15.5
   * - ports ``enq_valid``, ``deq_ready``
     - 2
     - 110
     - -12.2
     - 30.2
     - 1.7
   * - AHB outputs
     - 61
     - 61
     - -6.5
     - 3.6
     - 4.6

Half of the buffers are on scan shift paths, 3,895 on about 2,500 flop-to-flop hops. 3,599
of them are on hops whose two flops hang under different clock gates, and only 284 on hops
within one gate's branch, so they pay for the chains' 3,126 branch changes that remain
after ``flow/scan_reorder.tcl``. The largest crossings go from the ``failover_table``
gate (``u_cdc.u_table_gate.u_icg``) to registers on the root clock (66), from the
relink controller's gates ``_163519_`` and ``clone_1__163514_`` to the
``failover_table`` gate (85), and from the enqueue skid gate ``_163378_`` to its stage-3
gate ``_163422_`` (37). Register-to-register buffers go mostly from the
``failover_table`` gate (331) and from logic (361) to registers on the root clock, and
from the ring gate ``u_ring_gate.u_icg`` to the bank 1 map arbiter's entry gates
``_163384_`` and ``_163402_`` (225). The macro buffers feed write data (``wd_in`` 399,
``wdata_in`` 228), addresses (84) and write masks (43), most of them on bank 2 and 3.

Each of the 62 ``enq_desc`` bits takes 7 to 9 buffers (7.7 on average) between the
port and its input buffer, because the ``in_desc`` registers behind them missed hold by
90 ps (median) before repair, and the 105 ps they needed with the margin came to
about 14 ps a buffer.

Where the buffers sit:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Largest groups
   * - channel
     - 1,216
     - macro pins 579, scan 452, register 130
   * - centre gap
     - 734
     - ports 421, scan 182, register 102
   * - band under row
     - 2,911
     - scan 1,857, register 899
   * - west end
     - 1,803
     - register 864, scan 693, ports 185, AHB outputs 61
   * - east end
     - 776
     - scan 696
   * - under link macro
     - 26
     -

The gap holds 734 buffers in 756 um2 of rows, 421 of them on the enqueue port.

Clock of the enqueue port registers
-----------------------------------

The 62 ``in_desc`` registers hang under the gate ``_163404_`` (ICGx2), which drives
``clkbuf_0__086116_`` and then six BUFx24 leaf buffers (``clkbuf_3_2__f__086116_`` to
``clkbuf_3_7__f__086116_``) of 7 to 16 registers each. The skid registers hang under
``_163378_`` and ``_163381_`` (ICGx2, below ``u_enqueue_gate.u_icg``), each with four
BUFx24 leaves of 4 to 19 registers, and ``in_valid`` is on ``clknet_leaf_32_core_clk_regs``.
We read their clock pins at SS (WC Liberty only) on ``5_1_grt.odb``:

.. list-table::
   :header-rows: 1

   * - Leaf net
     - Registers
     - Bounding box (um)
     - Slew, placement parasitics (ps)
     - Slew, global-route parasitics (ps)
   * - ``clknet_3_3__leaf__086116_``
     - 9 ``in_desc``
     - 78.1
     - 69 to 71
     - 474 to 477
   * - ``clknet_2_2_0__086093_``
     - 14 skid
     - 63.3
     - 46 to 56
     - 631 to 717
   * - ``clknet_2_3_0__086093_``
     - 19 skid
     - 64.6
     - 49 to 67
     - 97 to 113
   * - the other 13 leaves
     - 1 to 16
     - 26 to 131
     - 21 to 63
     - 23 to 91

Only two leaves reach the slews of the release record, and only with global-route
parasitics. Both join registers on either side of macros: ``clknet_3_3__leaf__086116_``
has one register at (127.5, 64.5) in the map0 | link1 channel and eight in the centre gap
at y 85 to 90, and ``clknet_2_2_0__086093_`` has two at x 164 (queue1 | map1), ten in
the gap and two at x 205 to 207 (map2 | queue2). The tree builder clusters them by
distance, not by what lies between. The global router then kept both nets on the low
layers, 110 um of M2 and 174 um of M3 guides for the first, and 169 um of M2 and
263 um of M3 with nothing higher for the second, against 78 and 63 um of bounding box.
That detour through the full gap, on the most resistive layers, gives 470 to 720 ps
of slew from a BUFx24, which placement parasitics (21 to 71 ps) never showed.

Causes
------

The markers follow the cell density of the middle of the die rather than any one
structure. The band under the row and the centre gap hold 51% of the markers in 32% of
the area, the ends hold 36% in 44%, and the ends keep 7,210 um2 unused while the gap
reaches 69% and the channels 60%. The channels and the gap are not filled by their own
logic alone. The tree stage's hold buffers put 1,950 cells into them (608 on macro
pins, the rest on scan hops, ports and unrelated registers), and the scan chains still
cross clock gates 3,126 times, which costs 3,599 buffers across the die. The M2 shorts
involve clock leaf nets in 41% of cases, most often against the buffers' nets in the
same dense rows.

For the next floorplan this points at: keeping the enqueue port registers and their
buffers out of the gap, or moving their minimum input delay so they need no buffers;
clock leaves that do not join registers across a macro; scan chains stitched within a
gate's branch; and spreading the band under the row toward the empty ends.

Not checked: the 5,461 markers that the report leaves out, the launching gate of the
register-to-register buffers that start in logic, hold slack with the flow's own
settings, the slews at FF, and the routed (rather than global-route) parasitics of the
two clock leaves. The scripts that made the tables (classification, marker, density,
congestion, hold and slew scripts) were kept outside the repository with the copies
of the databases, because they are specific to this run.
