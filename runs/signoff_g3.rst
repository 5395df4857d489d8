Whole sign-off run on the routed third gating round
===================================================

The routed third gating round (route_g3: flow and RTL of commit aa2b359, routing stage of
commit 7433497, routed to zero violations, record "Detailed routing convergence") went through the
flow's final stage unchanged (``make final``, GDS written) and then through the whole
``signoff run signoff/pondweed_qm.toml -D variant=base -j 3 --record`` on the tree of
commit 1d27770, with the own checks beside it. It is the first whole sign-off run since
the third release run, and the design is the one before its ECO stage, because the ECO
stage's second route did not finish in the same session (record "ECO check of the routed third gating round").

Verdict
-------

::

  SIGNOFF FAIL pondweed_qm (not signed off): 20 passed; failed: routing, drc, lvs; open: mutants, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, DRC and LVS failed only on their pending rows, under which nothing fails any more;
those rows are removed. The run took about 2 h 30 min on three jobs beside other work
(the mutant check ended at 8,901 s). Full-load power is 45.8 mW at TT and static IR drop
1.28% on VDD and 1.29% on VSS at the bump points.

.. list-table:: Sign-off by class, third release run and route_g3
   :header-rows: 1

   * - Check
     - Third release run
     - route_g3
   * - routing
     - first pass only, 43,846 violations
     - passes (its pending row is now stale and was removed)
   * - lvs
     - 2,386 shorts
     - passes (pending row removed)
   * - drc
     - markers on M2 to M6
     - passes on 74 of 370 windows (75,175 markers in 17 rules that stock blocks break too, not judged; pending row removed)
   * - slack
     - setup -783 ps, hold -122 ps, pulse width -161 ps
     - setup -41.6 ps at SS (func, 659 of 32,224 endpoints), hold -7.9 ps at FF (func and shift, 14 endpoints); pulse width and the other corners pass
   * - clocks
     - port skew 113 ps, clock slew up to 667 ps
     - port skew 65.2 ps at SS against 55.6 (150 of 1,730 port registers), clock slew passes
   * - electrical
     - 612 slew pins, one capacitance pin
     - 100 slew pins at SS (63 at TT, 77 at FF), 17 ports without a buffer
   * - power, ir
     - passed in a run of their own
     - pass
   * - gatesim
     - passes
     - passes, 24 of 24 items

The lines from the run::

  FAIL  lvs          7 of 8 items passed, 710 s
          fail pending/shorts: nothing fails under the pending row pondweed_qm:lvs:shorts: remove the row
  OPEN  electrical   6 of 13 items passed, 2058 s
          fail slew/func/SS: 100 pins over; worst g_bank[1].u_queue_arb.entry_data[0][28]$_DFFE_PP_/SI 0.3811 ns (at most 0.32), _161683_/ENA 0.3526 ns (at most 0.32)
          fail slew/func/TT: 63 pins over; worst _118505_/A2 0.349 ns (at most 0.32), _118507_/B 0.3488 ns (at most 0.32)
          fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_in[8], scan_out[0], scan_out[10], scan_out[11], scan_out[12] and 12 more
  OPEN  slack        39 of 42 items passed, 2067 s
          fail setup/func/SS: -0.041633 ns (at least 0), u_relink_ctrl.w2_bucket[1]$_DFFE_PP_/QN to u_relink_ctrl.w3_entry[22]$_DFFE_PP_/D; 659 of 32224 endpoints miss, by 7.339 ns in all
          fail hold/func/FF: -0.007942 ns (at least 0), failover_table[786]$_DFF_P_/QN to failover_table[647]$_DFF_P_/SI; 14 of 31120 endpoints miss, by 0.04217 ns in all
  OPEN  clocks       15 of 16 items passed, 4535 s
          fail port_skew/func/SS/core_clk: 0.065221 ns (at most 0.05555), g_member[10].u_member.entry[0][52]$_DFFE_PP_/CLK at 0.5625, mean 0.4973; 150 of 1730 port registers over
  FAIL  routing      6 of 7 items passed, 4990 s
          fail pending/*: nothing fails under the pending row pondweed_qm:routing:*: remove the row
  FAIL  drc          3 of 4 items passed, 7575 s
          fail pending/*: nothing fails under the pending row pondweed_qm:drc:*: remove the row
          note: the deck ran on 74 of the die's 370 windows; --seed draws others
          note: 75175 markers lie in 17 rules that stock blocks break too, and are not judged

The slack, hold and slew figures are those of the project's own one-corner reading of
the same extraction (record "ECO check of the routed third gating round"), so the flow's constraints and sign-off agree
on this design. Routing, DRC and LVS now pass, so the router's zero and sign-off's reading of
the GDS agree. The routing, DRC and LVS rows are gone from the pending list, since
nothing fails under them.

Causes and next steps
---------------------

- Setup at SS and hold at FF: the repair at global routing met both (setup +0.26 ps,
  hold +5.0 ps), and extraction moved the relink controller's walk stage, the dequeue's
  usable-slot table and the command count back to -41.6 ps. The ECO stage repairs them
  on the routed database.
- Slew: long nets that the global-route parasitics underestimated. The ECO stage's
  slew repair comes first.
- Port buffers: the scan stitching gates each ``scan_out`` with ``test_mode`` by an AND2
  after the flow has buffered the ports, and the hold repair put ``scan_in[8]`` straight
  on a flop's SI. The ECO stage now puts a BUFx2 at each such port. In the next full run
  the stitching itself should leave a buffer at each scan port.
- Port skew: 150 port registers, the worst in the member schedulers' output registers,
  arrive more than 55.6 ps from the mean of 497.3 ps at SS. The tree's spread in the core
  domain is 236 ps at SS (specification, Clock tree), and the flow balances the port
  registers only through the tree builder. Not yet repaired; the ECO stage does not
  touch it.

Own checks on the same database
-------------------------------

::

  FOURSTATE PASS (RTL) and (netlist): 0 unknown samples of enq_ready, deq_valid, HREADYOUT, HRESP, scan_out in 800 core and 445 fabric cycles after both resets (64 ns)
  SRAM_ENABLES PASS: 0 cycles with a macro enable or clock and no access over 12 macros in workload 0, partial 0, idle 0
  POWER_RATIO FAIL: partial 41.4% (limit 40.0%), idle 12.9% (limit 15.0%) of full-load standard-cell power, typical corner (TT, 0.7 V, 25 C), netlist 6_final.v, parasitics SPEF 6_final.spef
  VT_SHARE PASS: 0.84% SLVT (818 of 97549 cells; LVT 30339, RVT 66392; 170263 taps, fill, decap and macros left out), limit 25.0%
  SCAN_SHIFT PASS: 16 chains, 15246 flops and 388 lockup latches, each pattern out after exactly its length in 1127 shift cycles at 100 MHz

The clock slew check (``scripts/clock_slew.tcl``, every pin of the tree, with sign-off's
SPEF of each corner) fails in both modes, on buffer inputs of two trunk nets
(``clknet_0_u_ring.lane_clk`` and the net above the ``u_cdc.table_clk`` leaves)::

  clock slew func SS: 22242 pins, 25 over 60 ps, worst 98.4 ps at clkbuf_4_9__f_u_ring.lane_clk/A
  clock slew func TT: 22242 pins, 17 over 60 ps, worst 93.3 ps at clkbuf_4_9__f_u_ring.lane_clk/A
  clock slew func FF: 22242 pins, 17 over 60 ps, worst 95.1 ps at clkbuf_4_9__f_u_ring.lane_clk/A
  (shift mode: the same counts)

Sign-off's clock slew item, which reads the clock pins of the registers and macros at
TT, passes; the pins over the limit here are inputs of tree buffers.

Not run on this database: ``make handoff``, because the views are to come from the ECO
stage's result.
