Clock tree of smaller buffers
=============================

The second gating round's tree stage (record "Gate duty at RTL") spent 9.08 of its 18.35 mW at
full load in the clock, and at partial load and idle the clock was most of what was left.
Its tree had 3,579 cells: the builder, left to choose, made every one of its 2,373 clock
buffers a BUFx24, and it added 1,206 dummy load cells (BUFx2 to BUFx4f, INVx2 to INVx13
and CKINVDC cells) to even out branch delays. All of them switch with the clock.

The trial rebuilt the tree on the same placement (RTL of the second gating round, flow of
commit 7c1ba04) with the builder's buffer list set to BUFx4, BUFx8 and BUFx12f, a BUFx16f
root, and no dummy loads (``CTS_ARGS`` in ``flow/config.mk``, branch ``cts-power``,
commit fdd1b6a), and ran the tree stage's repair and the power ratio on it as before
(placement parasitics, TT, the bench's own three runs on the tree stage's netlist).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second gating round's tree
     - Smaller buffers, no loads
   * - clock tree cells
     - 3,579 (2,373 BUFx24, 1,206 loads)
     - 2,373 (2,100 BUFx16f, 58 BUFx12f, 215 BUFx8 leaf buffers, no loads)
   * - delay buffers the builder inserted
     - 289
     - 357
   * - mean core register arrival after the trim
     - 599.6 ps
     - 582.4 ps
   * - setup after the stage's repair (SS)
     - +0.026 ps
     - -1.06 ps, 6 endpoints
   * - hold after the stage's repair, hold buffers
     - +5.0 ps, 4,121
     - +5.0 ps, 4,708
   * - clock-pin slew, placement parasitics (func)
     - not read on this tree
     - 0 of 22,190 pins over 60 ps at TT (worst 49.0 ps), 2 over at SS (62.7 ps)
   * - full-load standard-cell power (clock)
     - 18.35 mW (9.08)
     - 15.69 mW (6.32)
   * - partial load (clock), share of full load
     - 7.90 mW (4.53), 43.1%
     - 6.58 mW (3.16), 41.9%
   * - idle (clock), share of full load
     - 2.56 mW (2.21), 14.0%
     - 1.91 mW (1.54), 12.1%

The clock's power fell by 30% at full load and by a third at idle, and both ratios
improved, because the part of the tree that runs in every cycle shrank with the rest.
Without the dummy loads the tree is less even: the repair left 6 setup endpoints at
-1 ps, and hold took 587 more buffers. Partial load still misses 40% with the second
round's RTL, so the tree goes with the third gating round (record "Gate duty at RTL, third round").

The power ratio first failed on this tree with ``could not read workload.vcd: stoll``.
The tree's new nets shifted the simulator's VCD identifiers, and a real-valued testbench
variable got one that begins with ``#``, which OpenSTA's VCD reader takes for a
timestamp. A VCD cut after 100,000 value lines read cleanly and one cut after 2,000,000
did not; with the real values taken out, the latter read cleanly.
``scripts/power_ratio.sh`` now takes them out, since every real variable belongs to the
testbench and lies outside the design's scope. The figures above are from the same
simulations with that filter.
