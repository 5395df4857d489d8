Second closure trial
====================

The second closure trial is the first run on the RTL with the new clock gates (the
round of RTL changes made for the power-ratio check, specification section Clocks,
resets and scan) and with the scan chains stitched by clock gate
(record "Scan chains stitched by clock gate"). It ran from synthesis to global routing as flow variant
``t2`` on six threads, with the floorplan of the first closure trial and three changes to
the tree: x8 macro gates beside their macro's clock pin, trunk buffers every 60 um, and a
buffer beside each clock pin. The flow is that of commit 3672503, and the RTL that of
668eca7.

The channels stay empty after placement and the gap holds only the enqueue's port logic,
while the cells now reach the ends of the die (compare ``release3_placed.png``). Global
routing uses most of its tracks in the band under the macro row and at the west end,
where the register file, ``pq_cdc`` and the self-test controller sit. Both pictures are
drawn by ``scripts/layout_view.py`` from the trial's databases.

.. image:: closure2_placed.png
.. image:: closure2_congestion.png

Power at the tree stage
-----------------------

``scripts/power_ratio.sh`` ran on the tree stage's database of both trials, with wires
estimated from placement, at the typical corner, on the testbench's own workload,
partial-load and idle runs simulated on each netlist:

.. code-block:: none

   workload standard cells 18.6805 mW (sequential 3.9787, combinational 5.4829, clock 9.2193)
   partial  standard cells 9.5276 mW (sequential 1.9449, combinational 1.9219, clock 5.6609)
   idle     standard cells 3.1717 mW (sequential 0.5355, combinational 0.2527, clock 2.3835)
   POWER_RATIO FAIL: partial 51.0% (limit 40.0%), idle 17.0% (limit 15.0%) of full-load standard-cell power

.. list-table:: Standard-cell power at the tree stage, TT
   :header-rows: 1

   * - Run
     - First closure trial (RTL 4fcef90)
     - Second closure trial (new clock gates)
   * - workload
     - 18.42 mW (clock 8.87)
     - 18.68 mW (clock 9.22)
   * - partial load
     - 10.46 mW (clock 5.99), 56.8%
     - 9.53 mW (clock 5.66), 51.0%
   * - idle
     - 6.13 mW (clock 4.26), 33.3%
     - 3.17 mW (clock 2.38), 17.0%

Idle power fell by half, because the bank arbiters, the core half of ``pq_cdc`` and the
ring manager no longer clock with nothing to do. Both ratios still miss. At idle the
relink controller stays open for about 75% of the cycles and engine 0 for 69%, because
each 16-cycle sweep keeps an engine busy for about 11 cycles, and the fabric side (the
register file, about 1,150 flops) runs on the free fabric clock. Under partial load the
enqueue and dequeue units are open for 55 to 60% of the cycles and the bank arbiters,
which follow the units' wakes, for about 80%, so their whole clock trees run most of
the time while the work is a fraction of full load. Gating the sweep apart from the
walker and command queue, and gating the pipelines by stage instead of by unit, are the
next steps. Neither is in this round.

Timing and hold buffers
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First closure trial
     - Second closure trial
   * - WNS and TNS after placement (ideal clocks)
     - -89.2 ps, -1.7 ns
     - -66.4 ps, -12.0 ns
   * - scan lockup latches, clock-gate changes along the chains
     - 0, 2,765
     - 368, 369 (one through a gate that the tree stage cloned)
   * - mean core register arrival after the tree
     - 550.2 ps
     - 499.4 ps
   * - hold buffers of the tree stage (onto scan inputs)
     - 4,281 (867)
     - 2,472 (16)
   * - WNS after the tree (placement parasitics)
     - +0.1 ps
     - +0.2 ps
   * - clock pins over 60 ps at SS after the tree (placement parasitics)
     - 215 of 21,886, worst 180 ps
     - 145 of 22,587, worst 135 ps
   * - global-route overflow, M2 in use
     - 0, 53.7%
     - 0, 53.0%
   * - WNS and TNS at global route after the repair
     - -3.2 ps, -13.9 ps
     - -1.0 ps, -1.1 ps
   * - hold buffers of the global-route repair
     - 404
     - 93
   * - cells (taps excluded) at global route
     - 99,176
     - 98,115

The larger TNS after placement was not traced; its worst path runs from the enqueue's
bucket-lock register into ``u_enqueue.fifo_target``, as on earlier runs. The tree stage's
repair met setup from -183.8 ps and 2,926 endpoints. The remaining clock slews sit on upper and leaf nets of 60 to 160 um behind
one buffer, which the builder's spacing does not break up. A trial on this tree's
database buffered every clock wire longer than 40 um (201 buffers) and left 13 pins over
60 ps, the worst 70 ps, so that step now follows the tree (``flow/post_cts.tcl``) and
takes effect from the next run.

Not run on this trial: detailed routing (about five hours on fifteen threads, see the
record "Detailed routing convergence"), the sign-off checks and the own checks other
than the power ratio and the clock slew.
