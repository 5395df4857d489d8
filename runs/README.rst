Runs
====

Each row is one flow run on the full design at 900 MHz, read at the slow corner with
the functional constraints (5% OCV, 30 ps setup uncertainty, scan flops and clock
gates in). Placement rows use placement parasitics and ideal clocks. The records
beside this file give the cause and fix for the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Outline (um)
     - Stage reached
     - Cells placed
     - core_clk WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
   * - place2
     - 05:29 tree
     - 300 x 75
     - placement
     - 88,803
     - -250.1
     - -575.7
     - -9.0 (ideal)
     - not run
     - not run
     - 10,920 (synthesis)
   * - place3
     - 05:49 tree
     - 300 x 75
     - placement
     - 85,702
     - -185.1
     - -389.9
     - -7.7 (ideal)
     - not run
     - not run
     - 12,516 (placed)
   * - place4 (ci)
     - 06:39 tree
     - 300 x 75
     - placement
     - 82,268
     - -110.5
     - -175.9
     - -8.3 (ideal)
     - not run
     - not run
     - not read
   * - cts0
     - place4
     - 300 x 75
     - clock tree, no repair
     - 82,268 + tree
     - -537.1
     - not read
     - not read
     - not run
     - not run
     - not read
   * - abc
     - 06:57 tree
     - 360 x 90
     - placement
     - 87,718
     - -133.3
     - -158.8
     - not read
     - not run
     - not run
     - 11,066 (synthesis)
   * - route1
     - abc
     - 360 x 90
     - detailed route, first pass at 70%, ended out of memory
     - 87,718 + tree
     - -544.3 (after the tree, no repair)
     - not read
     - not read
     - 0 (global)
     - 18,966 (first pass, unfinished)
     - not read
   * - base
     - 07:33 tree
     - 360 x 90
     - placement
     - 93,767
     - -111.2
     - -52.5
     - not read
     - not run
     - not run
     - not read
   * - final
     - 7d76749 (6 engines)
     - 360 x 90
     - placement
     - 90,947
     - -110.7
     - -15.9
     - +12.0 (ideal)
     - not run
     - not run
     - 12,712 (placed)
   * - rtl1
     - dc2ca3b
     - 360 x 90
     - placement
     - 90,609
     - -44.7
     - -6.9
     - +12.0 (ideal)
     - not run
     - not run
     - 12,730 (placed)
   * - rtl2
     - bcfe7f9
     - 360 x 90
     - stopped in synthesis
     - not placed
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - rtl3
     - 2325a14
     - 360 x 90
     - placement
     - 90,295
     - -43.9
     - -0.8
     - +12.0 (ideal)
     - not run
     - not run
     - 12,757 (placed)
   * - rtl4
     - 81f6bbf
     - 360 x 90
     - placement
     - 91,155
     - -121.2
     - -12.0
     - +11.9 (ideal)
     - not run
     - not run
     - 12,765 (placed)
   * - rtl5
     - 8a49ded
     - 360 x 90
     - stopped in synthesis
     - not placed
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - rtl6
     - 4fcef90
     - 360 x 90
     - placement
     - 90,165
     - -44.2
     - -3.0
     - +12.0 (ideal)
     - not run
     - not run
     - 12,693 (placed)
   * - base (release)
     - 4fcef90
     - 360 x 90
     - placement
     - 90,165
     - -44.2
     - -3.0
     - +12.0 (ideal)
     - not run
     - not run
     - 12,693 (placed)
   * - base (release)
     - 4fcef90
     - 360 x 90
     - clock tree and repair at both corners (placement parasitics)
     - 101,480
     - -1.1
     - -0.002
     - +2.0 (FF, propagated)
     - not run
     - not run
     - 14,469
   * - base (release)
     - 4fcef90
     - 360 x 90
     - global route, no repair after it
     - 101,480
     - -253.1 (global-route parasitics)
     - -214.4
     - not read
     - 0
     - not run
     - 14,469
   * - base (release)
     - 4fcef90
     - 360 x 90
     - detailed route, second pass at 70%, not converging
     - 101,480
     - not read
     - not read
     - not read
     - 0 (global)
     - 51,990 after the first pass, 28,758 at 70% of the second
     - 14,469
   * - route2
     - 4fcef90
     - 370 x 92.5
     - global route with M2 0.5 and M3 0.35, stopped in its overflow passes
     - 90,361 placed
     - -74.0 (placement)
     - -5.6
     - not read
     - not converged
     - not run
     - 12,707 (placed)
   * - route3
     - 4fcef90
     - 360 x 90
     - detailed route, first pass, cut off with the machine
     - 90,327 placed
     - -36.5 (placement)
     - -4.4
     - not read
     - 0 (global, 34.45% in use)
     - lost with the machine
     - not read
   * - release2
     - 4fcef90
     - 370 x 92.5
     - placement, one site of padding
     - 90,532
     - -58.1
     - -10.9
     - not read
     - not run
     - not run
     - 12,728
   * - release2
     - 4fcef90
     - 370 x 92.5
     - clock tree and repair at both corners (placement parasitics)
     - 101,454
     - +0.1
     - 0.0
     - 15 ps margin met (FF)
     - not run
     - not run
     - 14,473
   * - release2
     - 4fcef90
     - 370 x 92.5
     - global route, no repair after it
     - 101,454
     - -255.1 (global-route parasitics)
     - -170.1
     - not read
     - 0 (33.46% in use)
     - not run
     - 14,473
   * - release2 trial
     - 4fcef90
     - 370 x 92.5
     - slew and setup repair on the global route, not saved
     - not read
     - +0.1 (global-route parasitics)
     - 0.0
     - -36.9 (FF)
     - not rerouted
     - not run
     - 14,505 (14,473 and the 32 um2 the repair added)
   * - release2
     - 4fcef90
     - 370 x 92.5
     - detailed route, first pass in 104 min, stopped in the second
     - 101,454
     - not read
     - not read
     - not read
     - 0 (global)
     - 45,606 after the first pass
     - 14,473
   * - release3
     - 4fcef90
     - 370 x 92.5
     - placement, four cells kept out of mapping
     - 90,824
     - -95.2
     - -3.3
     - not read
     - not run
     - not run
     - 13,282
   * - release3
     - 4fcef90
     - 370 x 92.5
     - clock tree and repair at both corners (placement parasitics)
     - 102,111
     - +0.1
     - 0.0
     - 15 ps margin met (FF)
     - not run
     - not run
     - 15,074
   * - release3
     - 4fcef90
     - 370 x 92.5
     - global route with slew, setup and hold repair
     - 105,174
     - -699.3 (global-route parasitics, after the closing legalisation)
     - -143.7
     - -140.7 (FF)
     - 0 (35.71% in use)
     - not run
     - 15,371
   * - release3
     - 4fcef90
     - 370 x 92.5
     - detailed route, first pass only (127 min), fill, final report, GDS
     - 105,174
     - -815.8 (flow's final report, extracted)
     - -197.7
     - -119.8 (FF)
     - 0 (global)
     - 43,846 after the first pass
     - 15,371
   * - closure1
     - 4fcef90
     - 370 x 92.5
     - placement, soft blockages over the channels, 28 um gap, density 5% over the bound
     - 90,872
     - -89.2
     - -1.7
     - not read
     - 0.38% of tiles (placer's estimate)
     - not run
     - 13,282
   * - closure1
     - 4fcef90
     - 370 x 92.5
     - clock tree and repair at both corners (placement parasitics), 5 ps hold margin
     - 98,707
     - +0.1
     - 0.0
     - 5 ps margin met (FF)
     - not run
     - not run
     - 14,778
   * - closure1
     - 4fcef90
     - 370 x 92.5
     - global route with M2 derated and M4, M6 given back, slew, setup and hold repair
     - 99,176
     - -3.2 (global-route parasitics, after the closing legalisation)
     - -0.01
     - met (FF)
     - 0 (31.72% in use)
     - not run
     - 14,817
   * - closure2
     - 668eca7
     - 370 x 92.5
     - placement, new clock gates, scan stitched by clock gate with 368 lockup latches
     - 91,557
     - -66.4
     - -12.0
     - not read
     - 0.49% of tiles (placer's estimate)
     - not run
     - 13,414
   * - closure2
     - 668eca7
     - 370 x 92.5
     - clock tree with x8 macro gates, 60 um trunk spacing and port buffers, repair at both corners
     - 97,737
     - +0.2
     - 0.0
     - 5 ps margin met (FF)
     - not run
     - not run
     - 14,818
   * - closure2
     - 668eca7
     - 370 x 92.5
     - global route with slew, setup and hold repair
     - 98,115
     - -1.0 (global-route parasitics, after the closing legalisation)
     - -0.001
     - met (FF)
     - 0 (32.91% in use)
     - not run
     - 14,854
   * - closure3
     - 668eca7
     - 370 x 92.5
     - clock tree of the second trial's placement with clock wires over 40 um buffered, repair at both corners
     - 99,110
     - +0.3
     - 0.0
     - +3.7 (FF, margin 5 ps not reached)
     - not run
     - not run
     - 14,934
   * - closure3
     - 668eca7
     - 370 x 92.5
     - global route with slew, setup and hold repair
     - not read
     - -0.6 (global-route parasitics, after the closing legalisation)
     - -0.001
     - met (FF)
     - 0 (32.93% in use)
     - not run
     - not read
   * - closure3
     - 668eca7
     - 370 x 92.5
     - detailed route, first pass complete, stopped 10% into iteration 1 (the trunk rule at default widths)
     - not read
     - not read
     - not read
     - not read
     - 0 (global)
     - 38,842 (first pass)
     - not read
   * - gating2
     - second gating round
     - 370 x 92.5
     - clock tree with repair at both corners, power ratio read (partial 43.1%, idle 14.0%)
     - not read
     - +0.03
     - 0.0
     - +5.0 (FF, 4,121 hold buffers)
     - not run
     - not run
     - not read
   * - gating2
     - second gating round
     - 370 x 92.5
     - global route with slew, setup and hold repair
     - not read
     - +0.05 (global-route parasitics, before the closing legalisation)
     - 0.0
     - +5.0 (FF, 139 hold buffers)
     - 0 (M2 53.3%, M6 38.1%)
     - not run
     - not read
   * - route_g2
     - second gating round
     - 370 x 92.5
     - detailed route of the gating2 global route (``flow/route.tcl``), first pass on 14-gcell tiles, stopped at its time budget into a partial database
     - not read
     - not read
     - not read
     - not read
     - 0 (global)
     - 20,915 (first pass, 3 h 30 min on 12 threads, 35.5 CPU h)
     - not read
   * - cts_small
     - second gating round
     - 370 x 92.5
     - clock tree of BUFx4 to BUFx16f without dummy loads, repair at both corners, power ratio read (partial 41.9%, idle 12.1%)
     - not read
     - -1.06 (6 endpoints)
     - -0.0023
     - +5.0 (FF, 4,708 hold buffers)
     - not run
     - not run
     - not read
   * - gating3
     - third gating round (ring manager by group, failover table gate)
     - 370 x 92.5
     - clock tree of smaller buffers with repair at both corners, power ratio read (partial 40.8%, idle 12.1%)
     - not read
     - +0.03
     - 0.0
     - +5.0 (FF, 1,218 hold buffers)
     - not run
     - not run
     - not read
   * - gating3
     - third gating round
     - 370 x 92.5
     - global route with slew, setup and hold repair (47 min on four threads)
     - not read
     - +0.26 (global-route parasitics)
     - 0.0
     - +5.0 (FF)
     - 0 (M2 52.7%, M6 36.9%)
     - not run
     - not read
   * - route_g3
     - third gating round
     - 370 x 92.5
     - detailed route to zero violations in five steps (4 h 49 min, 57.5 CPU h, 15 threads), fill, final stage and GDS, whole sign-off run (SIGNOFF FAIL on three stale pending rows, record "Whole sign-off run on the routed third gating round"); ECO stage not finished (record "ECO check of the routed third gating round")
     - 97,549
     - -41.6 (SS, sign-off, 659 endpoints)
     - -7.35
     - -7.9 (FF, 14 endpoints, extracted)
     - 0 (global)
     - 0 (router); sign-off: routing, DRC (74 windows) and LVS pass (record "Whole sign-off run on the routed third gating round")
     - 18,747 with the macros (57% of the core)
   * - eco_g3
     - third gating round
     - 370 x 92.5
     - ECO stage on route_g3 (commit 60fdb3c: clock split, three delay buffers out, 17 port buffers, slew, setup and hold repair, 1,191 nets routed again to zero violations in 2 h 38 min on 14 threads), final stage and GDS, whole sign-off run (SIGNOFF FAIL on the stale clocks row only, record "Whole sign-off run on the ECO stage's fifth route"; record "ECO check of the routed third gating round")
     - 97,664
     - -24.6 (SS, sign-off, 184 endpoints)
     - -1.58
     - +0.9 (FF, extracted)
     - 0 (incremental)
     - 0 (router); sign-off: routing, DRC and LVS pass
     - 14,587 (cells, sign-off)
   * - eco2
     - third gating round
     - 370 x 92.5
     - second ECO round on the ECO result (commit 291a74c): 1,491 SLVT swaps for setup, no wire changed, final stage and GDS, whole sign-off run (SIGNOFF FAIL on the stale slack row only; record "Second ECO round")
     - 97,664
     - +12.3 (SS, sign-off)
     - 0
     - +0.7 (FF, sign-off)
     - 0 (ECO result's)
     - 0 (router); sign-off: routing, DRC and LVS pass
     - not read
   * - eco2 slew
     - third gating round
     - 370 x 92.5
     - slew step of the second round on the ECO result (``make eco2-slew``): 5 nets split with 18 buffers, 23 nets routed again to zero violations in 2 h 14 min of steps on 10 threads; setup step on it in a scratch variant; not through the final stage or sign-off (record "Second ECO round")
     - 97,682
     - +12.3 (SS, own extraction)
     - 0
     - +0.7 (own extraction)
     - 0 (incremental)
     - 0 (router)
     - not read
   * - repair_place
     - repaired RTL, relink repairs only
     - 370 x 92.5
     - placement, stopped: the new ``mbr_up`` wake path through the controller's wake term (record "Layout of the repaired RTL")
     - 94,554
     - -76.7
     - -1.97
     - not read
     - not run
     - not run
     - not read
   * - repair
     - repaired RTL
     - 370 x 92.5
     - global route with its repair (zero overflow); detailed routing at eight threads to zero violations in six steps (record "Layout of the repaired RTL")
     - 94,646 (synthesis)
     - -0.9 (global route)
     - -0.003
     - 0 violations (global route)
     - 0
     - 0 (router)
     - not read
   * - repair final
     - repaired RTL
     - 370 x 92.5
     - fill and final stage on the routed database (``6_finish.rpt``, the flow's extraction; sign-off's timing and electrical subset on it: 35 slew pins at SS, 16 unbuffered ``scan_out`` ports) (record "Layout of the repaired RTL")
     - 94,646 (synthesis)
     - -62.1 (SS, sign-off subset, 1,004 endpoints)
     - -17.54
     - -4.8 (FF, sign-off subset)
     - 0
     - 0 (router)
     - not read
   * - repair_eco
     - repaired RTL
     - 370 x 92.5
     - first ECO round (commit 0fbd42f): 2 wide nets split, 1 clock net split, 1 delay buffer out, 16 port buffers, slew, setup and hold repair, 721 nets routed again to zero violations in three steps on 12 threads (record "Layout of the repaired RTL")
     - 94,646 (synthesis)
     - -18.5 (SS, own extraction)
     - -2.85
     - +0.9 (own extraction)
     - 0 (incremental)
     - 0 (router)
     - not read
   * - repair_eco2
     - repaired RTL
     - 370 x 92.5
     - second ECO round (commit aac1e1c): slew step found no net to split; 2,049 SLVT swaps for setup and 1 for slew, no wire changed; final stage and GDS; whole sign-off run (SIGNOFF FAIL on the two stale slew rows only, electrical passes alone after their removal), own checks (power ratio fails at 40.9%), hand-off views read back (record "Layout of the repaired RTL")
     - 94,634 (synthesis, sign-off)
     - +10.2 (SS, sign-off)
     - 0
     - +1.1 (FF, sign-off)
     - 0 (ECO result's)
     - 0 (router); sign-off: routing, DRC and LVS pass
     - 14,717 (cells, sign-off)
   * - repair_eco, delay buffers
     - repaired RTL
     - 370 x 92.5
     - first ECO round again with the clock tree's 297 BUFx16f delay buffers swapped to BUFx6f (commit 6a38556), 1,226 nets routed again to zero violations in four steps on 8 threads (record "Clock delay buffers")
     - 94,646 (synthesis)
     - -38.0 (SS, own extraction)
     - -7.59
     - +2.9 (own extraction)
     - 0 (incremental)
     - 0 (router)
     - not read
   * - repair_eco2, delay buffers
     - repaired RTL
     - 370 x 92.5
     - second ECO round on it: no net to split, 2,248 SLVT swaps for setup and 1 for slew; final stage and GDS; whole sign-off run SIGNOFF OPEN (mutants, goals), own checks pass (power ratio 39.3%), hand-off views read back (records "Clock delay buffers" and "Layout of the repaired RTL")
     - 94,634 (synthesis, sign-off)
     - +10.2 (SS, sign-off)
     - 0
     - +2.9 (FF, sign-off)
     - 0 (ECO result's)
     - 0 (router); sign-off: routing, DRC and LVS pass
     - 14,668 (cells, sign-off)

``signoff.csv`` holds the main figures of the last whole sign-off run, written by
``signoff run --record`` (the repaired RTL's second ECO round with the smaller delay
buffers, the records "Clock delay buffers" and "Layout of the repaired RTL"),
which later whole runs are compared with. The RTL column names the working tree at that time, because the RTL changed under the
runs during the trial. Synthesis counts and the engine sizing are in
record "Cell count and RELINK_ENGINES". The picture in the README is the repaired RTL's second ECO round (``repair_signoff.png``); ``route_g3.png`` is route_g3's routed database; ``eco_g3.png`` is its ECO result's final database; ``release3.png`` is the third release run's GDS; ``placement.png`` is the ``final`` run's placement. Its worst path is the
failover mask lookup into ``u_enqueue.e4_mask`` (785 failing endpoints). The ``rtl`` runs that
closed the core clock at placement are described in the record "Core clock closure at placement".

The record "Hand-off views of the third release run" covers the views that ``make handoff``
built from that run's routed database and how each of them read back, and the record
"Hand-off views of route_g3" the same for route_g3 (``HANDOFF_CHECK PASS``).

The record "Gate duty at RTL" is not a flow run. It gives each clock gate's duty in RTL
simulation before and after the stage gates and the stopped sweep, from
``scripts/gate_duty.sh``.
