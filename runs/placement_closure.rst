Core clock closure at placement
===============================

These runs took the placed core clock from the ``final`` run (RTL 7d76749) to the
specification's placed target of about -55 ps, 5% of the period. Each run is
``make place`` on the 360 x 90 um outline with the flow of the working tree at
the time, which other changes reached during these runs, read on
``3_place.odb`` at the slow corner with ``constraints/func.sdc``, placement
parasitics and ideal clocks. The clock tree, routing and hold at the fast corner
were not run for any of them.

Starting point
--------------

In ``final`` the worst family was the failover lookup. The service state leaves
member 15's port register at the south edge, crosses the block in six buffers and
feeds all 256 lookups of the usable-slot table, whose rotate then ends in the
four choice registers::

  g_member[15].u_member.mbr_up_q$_SDFF_PN0_/QN   62.7
  place19592/Y (BUFx2_ASAP7_75t_L)              488.1   after six buffers
  u_enqueue.e4_mask[7]$_DFFE_PP_/D             1163.4   -110.7 (VIOLATED), 24 levels

The same start reached ``d4_mask`` (-108.5), ``w3_mask`` (-107.0) and ``v1_mask``
(-94.2). The walker's path from the map macro output reached a single
write-buffer room flop (-7.7 ps), and no D0 register was failing. The next
family was the dequeue lock compare into the map write buffers (-42.4 ps, 294
endpoints).

Changes
-------

rtl1 (dc2ca3b) registers the usable-slot table. It follows the service state
one cycle late, which is safe because an insert into a ring that has just gone
out of service arms that member's walk again (see the specification, Data
structures). It also gives each handshake port its own copy of the core reset
synchroniser, and takes the MBIST and fabric snapshot gate enables from flops.

The rtl1 netlist had only four asynchronous-reset flops. Yosys had merged the
seventeen identical port copies and the core synchroniser into
``g_member[0].u_port_rst_sync``, so the port gating was one flop again. The
synchroniser's flops now carry ``keep`` (2325a14), and the rtl3 netlist has all 38.

rtl3 (2325a14) adds, besides ``keep``:

- D1 offers its queue and map reads to the banks without the bucket compare. A
  granted read of a D1 that hits a lock is dropped, and D1 cancels in that cycle
  anyway. The pipeline model takes the bank the same way and finds no error.
- The failover choice is a one-hot grant and an AND-OR of the entry, without the
  adder and 16:1 slot multiplexer.
- The edit register matches this cycle's ring lanes against every engine's
  bucket, and each engine carries the delayed-lane link in its own edit, so the
  compares run beside the engine pick.

rtl4 (81f6bbf) moves the grant into the second stage of each choice, because in
rtl3 it sat after the map word's fan-out (``enq_lock_bucket`` to ``e4_grant``,
-43.9 ps through the E3 bank select). It also compares slot B's write against
every member's cached previous bucket from flops (rtl1 family ``fifo_taken`` to
``u_ring.a_context_q``, -36.8 ps).

That was right for the enqueue and wrong for the dequeue. D4 goes on through the
new map word into the edit queue and, by the bypass, into the ring manager's
stage register, so the grant there put the run back to -121.2 ps::

  -121.2    68  levels  25  deq_lock_bucket -> u_dequeue.edit_new_word
  -119.9    18  levels  25  deq_lock_bucket -> u_ring.a_word_q
   -17.3    12  levels  22  enq_lock_bucket -> u_enqueue.fifo_target

rtl6 (4fcef90) forms the dequeue's grant at D3 again, as in rtl3, and keeps the
enqueue's at E4. It also chooses the engine edit one-hot, with its fields taken
by AND-OR (rtl3 family engine state to ``u_ring.b_context_q``, -28.0 ps). rtl5
had the one-hot change alone and was stopped in synthesis for rtl6.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst family
   * - final
     - 7d76749
     - -110.7
     - -15.9
     - 785
     - ``mbr_up_q`` through the usable-slot table to ``e4_mask``
   * - rtl1
     - dc2ca3b
     - -44.7
     - -6.9
     - 429
     - D1 lock compare to map macro ``we_in`` and the write buffers, 23 to 26 levels
   * - rtl3
     - 2325a14
     - -43.9
     - -0.8
     - 66
     - E3 bank select and member to ``e4_grant`` (9 endpoints), then engine pick to ``u_ring.b_context_q`` (-28.0)
   * - rtl4
     - 81f6bbf
     - -121.2
     - -12.0
     - 609
     - D4 grant into the edit queue and the ring manager's stage register
   * - rtl6
     - 4fcef90
     - -44.2
     - -3.0
     - 272
     - D3 bank select and member to ``d4_grant`` (7 endpoints), then the E1 lock compare into the queue write buffers (-38.4, 173 endpoints)

rtl2 (bcfe7f9) was stopped in synthesis once rtl1 showed the merged
synchronisers, and has no figures. Hold at ideal clocks was +12.0 ps in rtl1
and rtl3 and +11.9 ps in rtl4, as in ``final``. Families that the RTL did not
touch moved by 20 to 25 ps between runs (engine state into the bank write
buffers, for example), which is the placement's own spread.

rtl6 is the RTL as committed. Its worst families read::

   -44.2     7  levels  24  deq_lock_bucket -> u_dequeue.d4_grant
   -38.4   173  levels  24  enq_lock_bucket -> g_bank.u_queue_arb.entry_data
   -34.3    22  levels  19  u_ring.a_op_q -> lane_word

The E1 family was -17.5 ps in rtl3 on the same E1 logic, so part of the TNS
difference between rtl3 and rtl6 is placement spread.

In rtl3 and rtl6 every unit gate enable comes straight from a flop (the MBIST
gate from ``mbist_start``, the snapshot gate from ``fabric_hold``), and the
table copy gate from two gates after ``table_toggle_sync``. The worst
``deq_valid`` paths start at ``mbr_up_q``, no longer at a synchroniser (+65.7 ps
on ``deq_valid[2]`` in rtl6). In rtl6 each port's synchroniser copy reaches its
``deq_valid`` in 165 to 266 ps and ``enq_ready`` in 252 ps, against 581 and
631 ps allowed. None of this was checked with a clock tree.

Open
----

The E1 lock compare into the queue write buffers (-38.4 ps in rtl6) cannot use
the D1 arrangement, because E1 waits on a lock rather than cancelling, and an
offered read would then hold the bank against the engine it waits for. The
dequeue's failover grant sits in D3 after the map word's bank select and
member fan-out, and in D4 it was worse. The map macro gates take their enables
from the grant logic, which the D1 change shortens but does not move to a flop.
The sign-off crossing list names only the core synchroniser as the target of
``core_rst_n``, so its reset entry must also list the seventeen port copies
before the crossings check can pass on this RTL. That check was not run here.
