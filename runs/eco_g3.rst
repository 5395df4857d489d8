ECO check of the routed third gating round
==========================================

The routed third gating round (route_g3, ``runs/route_convergence.rst``) went straight on
to the ECO stage. Its check at the time loaded both corners in one session, as the flow's
stages do, and read the routed database with extracted parasitics and the flow's
constraints::

  Before the ECO:
  worst slack max 116.6
  worst slack min -76.6
  tns max 0.0
  ECO check: setup 116.59384615518056, hold -76.55806574862208, slew violations 0, capacitance violations 0
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 2348 endpoints with hold violations.

The worst of those endpoints were port inputs and macro inputs (``mbr_up_q`` of member 1
at -76.6 ps, queue and link macro address and data pins at -38 to -48 ps), where the
global route's repair had left every endpoint at +5 ps or better. The same database,
timed in a session with the fast corner alone (``read_spef`` of the same extraction, the
flow's constraints sourced again, which is how sign-off reads one corner at a time), gave
another picture::

  worst slack min -7.9
  tns min -37.8
  hold violators 14
  failover_table[647]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  307.0  299.0   -7.9 (VIOLATED)
  u_enqueue.skid_service[1][0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  326.8  322.1   -4.7 (VIOLATED)
  g_member[1].u_member.mbr_up_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  338.6  336.4   -2.3 (VIOLATED)
  g_bank[2].u_queue_ram.u_macro/wd_in[5] (fakeram7_256x34)  410.5  412.9    2.4 (MET)

.. list-table:: Hold at the fast corner on the routed database
   :header-rows: 1

   * - Session
     - Worst
     - Endpoints missing
     - Total
   * - both corners loaded (the ECO stage's check)
     - -76.6 ps
     - 2,348
     - -20.8 ns
   * - the fast corner alone
     - -7.9 ps
     - 14
     - -37.8 ps

The fourteen are one scan shift hop into the failover table, eight bits of the enqueue's
skid service register, two members' ``mbr_up_q`` and three enqueue queue write data
bits. A session with both corners mixes them in the clock arrivals that the port budgets
and the hold checks count from, and the repair would have put buffers on some 2,300
paths that sign-off does not see missing, which costs power and a larger second route.
The mixed ECO was stopped in its hold repair (960 iterations, WNS down to -13.8 ps, 29
cells resized).

The ECO stage now times each corner in a session of its own: ``flow/eco_check.tcl`` reads
setup, slew and capacitance with the slow corner alone and writes them to
``5_eco_slow.txt``, and ``flow/eco.tcl`` reads that file, times hold, slew and capacitance
with the fast corner alone, keeps a design that meets all of them, repairs hold at the
fast corner otherwise, and stops on a slow-corner miss, which it has no repair for. Its
reading of ``5_eco_slow.txt`` was seen to stop on a missing file, on a line it cannot
read and on a negative setup slack. The second route's repair steps now start on a grid
shifted from the incremental pass's, from the block's routing steps. The new stage was
started on the same routed database; its result is not part of this record.

Not run on this database: sign-off's slack check, and any hold reading in shift mode on
its own (the flow's constraints leave ``scan_en`` and ``test_mode`` free, so shift hops
are timed alongside the functional paths).
