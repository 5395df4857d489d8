Whole sign-off run on the ECO stage's fifth route
=================================================

route_g3 (record "Whole sign-off run on the routed third gating round") went through the ECO stage of commit 60fdb3c (``make
eco``: extraction, repair, fifth route to zero violations, final stage and GDS;
record "ECO check of the routed third gating round"), and then through ``make signoff SIGNOFF_JOBS=11``: the whole
``signoff run signoff/pondweed_qm.toml -D variant=base_eco -j 11 --record`` on the tree of
commit 78d7967, with the own checks beside it, the clock slew check after it and
``make handoff`` last. The sign-off run took 67 minutes.

Verdict
-------

::

  SIGNOFF FAIL pondweed_qm (not signed off): 23 passed; failed: clocks; open: mutants, slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check failed only on its pending row, under which nothing fails any more;
that row is removed, so the next whole run on this database would read SIGNOFF OPEN on
the same results. Full-load power is 45.8 mW at TT and static IR drop 1.28% on VDD and
1.29% on VSS at the bump points.

.. list-table:: Sign-off by class, route_g3 and its ECO result
   :header-rows: 1

   * - Check
     - route_g3
     - route_g3 after the ECO stage
   * - slack
     - setup -41.6 ps at SS (func, 659 of 32,224 endpoints), hold -7.9 ps at FF (14 endpoints)
     - setup -24.6 ps at SS (func, 184 of 32,224 endpoints, 1.584 ns in all); hold +0.9 ps at FF, pulse width, shift and the TT and FF corners pass
   * - clocks
     - port skew 65.2 ps at SS against 55.6 (150 of 1,730 port registers)
     - passes: port skew 43.6 ps at SS (none of 1,730 over), 34.3 ps at TT, 29.1 ps at FF; clock slew 43.4 ps at TT
   * - electrical
     - 100 slew pins at SS (63 at TT, 77 at FF), 17 ports without a buffer
     - 24 slew pins at FF only (all loads of ``net18897``, worst 331 ps against 320; SS and TT pass at 318.8 and 317.9 ps); every port buffered; capacitance passes
   * - routing, drc, lvs
     - pass
     - pass
   * - power, ir, gatesim, crossings, equiv
     - pass
     - pass
   * - mutants, goals
     - 24 of 30; 2.007 and 2.005
     - unchanged (pending)

The lines from the run::

  OPEN  slack        41 of 42 items passed, 846 s
          fail setup/func/SS: -0.024562 ns (at least 0), deq_lock_bucket[1]$_DFFE_PP_/QN to g_bank[0].u_queue_arb.entry_data[1][60]$_DFFE_PP_/D; 184 of 32224 endpoints miss, by 1.584 ns in all
  OPEN  electrical   11 of 13 items passed, 841 s
          fail slew/func/FF: 24 pins over; worst _119322_/B 0.331 ns (at most 0.32), _119324_/B 0.331 ns (at most 0.32)
          fail slew/shift/FF: 24 pins over; worst _119322_/B 0.331 ns (at most 0.32), _119324_/B 0.331 ns (at most 0.32)
  FAIL  clocks       16 of 17 items passed, 2414 s
          fail pending/*: nothing fails under the pending row pondweed_qm:clocks:*: remove the row
  PASS  routing      6 of 6 items passed, 2789 s
  OPEN  mutants      1 of 2 items passed, 3014 s
  OPEN  goals        3 of 5 items passed, 0 s

  clocks port_skew/func/SS/core_clk pass 0.043609 ns (at most 0.05555), g_member[9].u_port_rst_sync.stage2$_DFF_PN0_/CLK at 0.5398, mean 0.4962; 0 of 1730 port registers over
  slack hold/func/FF pass 0.000928 ns (at least 0), ring_cur[130]$_DFFE_PP_/QN to deq_lock_bucket[0]$_DFFE_PP_/D

The own checks on the same results::

  POWER_RATIO FAIL: partial 41.3% (limit 40.0%), idle 12.8% (limit 15.0%) of full-load standard-cell power, typical corner (TT, 0.7 V, 25 C)
  VT_SHARE PASS: 0.91% SLVT (887 of 97664 cells; LVT 30322, RVT 66455; ...)
  SCAN_SHIFT PASS: 16 chains, 15246 flops and 388 lockup latches, each pattern out after exactly its length in 1127 shift cycles at 100 MHz
  SRAM_ENABLES PASS: 0 cycles with a macro enable or clock and no access over 12 macros in workload 0, partial 0, idle 0
  FOURSTATE PASS (RTL) and (netlist)
  clock slew func SS: 22252 pins, 0 over 60 ps, worst 55.0 ps at release_member\[11\]$_SDFF_PN0_/CLK
  clock slew func TT: 22252 pins, 0 over 60 ps, worst 47.7 ps at clkbuf_leaf_5_u_cdc.table_clk/A
  CLOCK_SLEW PASS (func and shift, SS, TT and FF)

What is left, and its cause
---------------------------

- Setup, -24.6 ps at SS on 184 endpoints. The worst are bank 0's queue arbiter entry
  data from ``deq_lock_bucket[1]`` and ``u_dequeue.d1_member[0]`` to
  ``u_relink_ctrl.cmd_count[4]``. The ECO repair read +3.1 ps on them with the start SPEF
  and a placement estimate on the changed nets, so about 28 ps went between that estimate
  and the routed wires of the resized cells' nets. Not yet read: which of the 1,191 nets
  routed again lost it (detour against estimate). A next round would start from this
  database's own extraction, which holds no estimate.
- Slew, 24 loads of ``net18897`` (a BUFx10 driving 96 AND2 and AOI21 inputs over about
  20 x 20 um) at FF, 331 ps against 320; SS and TT pass by 1 to 2 ps. The driver's own
  slew is 92 ps at SS: the far loads are slow through the wire, which ``repair_design``
  judges on its estimate. Splitting the loads by location is the repair at its cause.
- Partial-load power 41.3% (from 41.4%): the ECO does not change the clock that runs in
  every cycle; pending after three attempts (record "Gate duty at RTL, third round").

``make signoff`` ended with status 1, from the sign-off verdict and the power-ratio
check; the clock slew check and the hand-off views (record "Hand-off views of the ECO result") passed.
