Clock delay buffers
===================

The whole sign-off run on the repaired RTL's second ECO round (record "Layout of the
repaired RTL") left the power ratio at 40.9% for partial load against 40%, with 3.56 of
the 6.95 mW of standard-cell power in the clock. We split the clock's share by cell
group with OpenSTA on the power check's own inputs (the final netlist, its SPEF and the
three VCDs of ``scripts/power_ratio.sh``, TT), using ``report_power -instances`` in a
scratch session:

.. list-table:: Power of clock-tree cell groups (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Full load
     - Partial load
     - Idle
   * - tree buffers (``clkbuf_*``)
     - 2,388
     - 4.61
     - 1.80
     - 0.51
   * - delay buffers (``delaybuf_*``)
     - 296
     - 1.84
     - 1.23
     - 0.92
   * - wire buffers on tree nets (``wire*``)
     - 196
     - 0.39
     - 0.24
     - 0.17

The tree builder makes its delay chains of its root buffer, so all 296 delay buffers are
BUFx16f, each driving one more BUFx16f or a tree buffer of 2.44 fF of input capacitance.
Most sit above the clock gates and switch in every cycle, which is why they cost almost
as much at idle as at partial load. Earlier attempts on the ratio changed the gates and
the tree buffers (records "Gate duty at RTL, third round" and "Clock tree of smaller
buffers"), and the delay chains stayed BUFx16f in all of them.

A smaller buffer in a chain changes its delay, so we timed candidates in place on the
second round's routed database and its extraction (both corners, a scratch session of
the flow): every delay buffer swapped to one master, the registers' clock arrivals
compared with the routed tree, then swapped back.

.. list-table::
   :header-rows: 1

   * - Master
     - Late arrival change (ps)
     - Early arrival change (ps)
     - Setup (ps)
     - Hold (ps)
   * - BUFx16f (as routed)
     - 
     - 
     - +10.2
     - +1.1
   * - BUFx2
     - -14.1 to +221.9
     - -11.7 to +60.9
     - -146.1
     - -128.7
   * - BUFx4
     - -14.1 to +200.2
     - -6.0 to +77.9
     - -100.8
     - -81.8
   * - BUFx4f
     - -22.8 to +64.9
     - -27.9 to +3.5
     - -30.0
     - -15.7
   * - BUFx6f
     - -50.2 to +1.9
     - -38.5 to 0.0
     - -4.9
     - -5.9
   * - BUFx8
     - -11.6 to +98.2
     - -4.8 to +40.6
     - -34.8
     - -26.1
   * - BUFx12f
     - -48.8 to 0.0
     - -28.0 to +0.5
     - -3.4
     - -1.9

BUFx2, BUFx4 and BUFx8 made some chains up to 98 to 222 ps slower. BUFx6f kept every
arrival within about 50 ps, and its misses are small enough for the round's repair. BUFx12f
times as well but has the input capacitance of BUFx16f, so it saves little. With the same activity and parasitics, the power check's session gave
with every delay buffer a BUFx6f:

.. list-table:: Standard-cell power, delay buffers swapped in place (mW)
   :header-rows: 1

   * - Workload
     - BUFx16f
     - BUFx6f
   * - full load
     - 16.99
     - 15.98
   * - partial load
     - 6.95 (40.9%)
     - 6.28 (39.3%)
   * - idle
     - 2.14 (12.6%)
     - 1.65 (10.3%)

This estimate leaves out the repair that the swap needs. The first ECO round now swaps
every ``delaybuf_*`` BUFx16f to a BUFx6f before it reads the port registers' arrivals and
repairs, so that its one route serves the swap as well (``flow/eco.tcl``, "Delay buffers
of the clock tree").

Result
------

The first ECO round ran again with the swap (``make eco NUM_CORES=8`` on commit
6a38556), then the second round and ``make signoff`` on its result. The round swapped 297
delay buffers (one more than the final count, because the round's port-register step
took one out in the earlier run; this time it took none out, with the port registers of
``core_clk`` between 502.9 and 586.9 ps about a mean of 547.9 ps). Its repair resized 185
cells, inserted 113 hold buffers and 19 slew buffers, and 1,226 nets were routed again:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Violations after
   * - incremental (14, 0)
     - 2,410
     - 1,466
   * - repair (14, -4)
     - 534
     - stopped (DRT-1231)
   * - repair (14, -8)
     - 2,330
     - 25
   * - repair (14, -12)
     - 97
     - 0

On the round's own extraction setup read -38.0 ps after the route, against -18.5 ps
without the swap. The worst paths capture in bank 2's queue arbiter at the end of an
eight-buffer delay chain (``delaybuf_82`` to ``delaybuf_89``), whose BUFx6f stages take
14.6 ps each at SS. The second round's slew step found no net to split, and its
threshold-voltage step swapped 2,248 cells to SLVT (setup +10.2 ps, hold +2.9 ps, no slew
violation).

.. list-table::
   :header-rows: 1

   * - Figure
     - BUFx16f delay buffers (commit aac1e1c)
     - BUFx6f delay buffers (commit 6a38556)
   * - setup, SS (sign-off)
     - +10.2 ps
     - +10.2 ps
   * - hold, FF (sign-off)
     - +1.1 ps
     - +2.9 ps
   * - full-load standard-cell power (clock)
     - 16.99 mW (7.40)
     - 16.00 mW (6.39)
   * - partial load (clock), share of full load
     - 6.95 mW (3.56), 40.9%
     - 6.29 mW (2.90), 39.3%
   * - idle (clock), share of full load
     - 2.14 mW (1.75), 12.6%
     - 1.65 mW (1.26), 10.3%
   * - power at full load with the SRAM models (sign-off)
     - 46.0 mW
     - 45.0 mW
   * - SLVT share
     - 2.85%
     - 3.06%
   * - sign-off verdict
     - SIGNOFF FAIL (two stale rows)
     - SIGNOFF OPEN (mutants, goals)

The power ratio check passes, and its row is taken out of the pending list. The route of this round took 90 minutes on eight
threads, against 52 minutes on twelve for the round without the swap.
