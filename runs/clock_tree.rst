Clock tree set-up
=================

The tree stage was worked out on the ``final`` placement (RTL 7d76749, 90,947 cells)
with the tree built, the flow's SDC read again with ``clock_tree_built`` set, and the
timing read before any repair (slow corner for setup, both corners for hold). Each trial
took about five minutes, so the settings were judged here and not after routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one before
     - Core latency (ps)
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - A
     - macro gates taken off the clock and hung on a leaf net after the tree
     - 238 to 855
     - -519.2
     - -2,094
     - -265.2
   * - C
     - reset bypass bounded by the shift period in the flow's SDC, gates upsized
       (unit x4, macro x5, register x2, all LVT) and unit gates moved to their sinks
     - 224 to 593
     - -255.2
     - -207
     - -125.8
   * - C + trim
     - delay chains trimmed to the domain's mean arrival (10 buffers)
     - 
     - -204.8
     - -110
     - -102.8
   * - H
     - C + trim, with the macro gates left on the clock for the tree builder
     - 249 to 557
     - -211.1
     - -107
     - -88.7

Trials that changed nothing were also run: ``-balance_levels`` (same tree as C),
``-delay_buffer_derate`` 0.5 and 0 (same 222 delay buffers, it acts on macro sinks only)
and ``-no_insertion_delay`` (no balancing, latency 102 to 549 ps, WNS -281.8 ps).

What the trials showed:

- With ``test_mode`` left free, each reset port reaches every register through the
  synchroniser's bypass, and the functional bound of one period made those paths the
  top of the list (``u_map_arb.entry_addr`` at -492 ps from ``core_rst_n``). The bypass is
  live only in shift, where the period is 10 ns, so the flow's SDC now gives it that bound.
- The ICGs came out of synthesis at the smallest size. An ICGx1 driving a macro's 25 fF
  clock pin had 384 ps of slew and 266 ps of delay, and the unit gates started subtrees of
  hundreds of registers. Sizes are now set before the tree.
- The builder delays each branch with a chain of delay buffers to the deepest gated
  branch, and overshoots on the root's own register tree: its 305 registers sat 45 ps
  later than the core mean, which is where the failover mask paths and the gate enables
  start. ``flow/delay_trim.tcl`` takes buffers off each chain while its registers stay
  later than the domain's mean by more than half a buffer delay.
- Hanging the macro gates on a leaf's input net put them on a long trunk net, 100 ps
  after their write data at the fast corner (hold -94 ps at ``u_link_ram`` write data).
  Left on the clock, the builder treats each gate as a register sink, and the macros are
  clocked 478 to 553 ps against a core mean of 499 ps, with a clock slew of 52 ps at the
  slow corner. H is the set-up taken into the flow.

A repair after trial A without the trim (``repair_timing`` at both corners, hold margin
15 ps) reached a setup WNS of -46.3 ps and TNS of -1.96 ns in about 20 minutes, and then
hold repair had inserted 12,000 buffers (+4.9% area) with -93.6 ps left at the link
macro's write data when it was stopped, because of the late macro clock that H removes.
