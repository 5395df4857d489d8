Release run on the ECO result
=============================

``signoff run signoff/pondweed_qm.toml -D variant=base_eco --release --out
build/signoff_release -j 6`` was run once on route_g3 after the ECO stage's fifth route
(the database of record "Whole sign-off run on the ECO stage's fifth route"), with the tree of commit 5774c9e. At a
release every pending row counts as a failure and the extra benches do not count. It took
4,726 s of wall time (mutants last) at six jobs.

Verdict::

  SIGNOFF FAIL pondweed_qm (not signed off): 25 passed; failed: mutants, slack, electrical, goals;
  not applicable: frozen, antenna, rebuilt, levels, faults

The four failed checks are the four pending rows of that tree, with the same figures as
the whole run of record "Whole sign-off run on the ECO stage's fifth route"; nothing else failed:

.. code-block:: none

   FAIL  electrical   11 of 13 items passed, 917 s
           fail slew/func/FF: 24 pins over; worst _119322_/B 0.331 ns (at most 0.32), _119324_/B 0.331 ns (at most 0.32)
           fail slew/shift/FF: 24 pins over; worst _119322_/B 0.331 ns (at most 0.32), _119324_/B 0.331 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed, 922 s
           fail setup/func/SS: -0.024562 ns (at least 0), deq_lock_bucket[1]$_DFFE_PP_/QN to g_bank[0].u_queue_arb.entry_data[1][60]$_DFFE_PP_/D; 184 of 32224 endpoints miss, by 1.584 ns in all
   FAIL  mutants      1 of 2 items passed, 4710 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   FAIL  goals        3 of 5 items passed, 0 s
           fail bench_enqueue_interval_cycles: 2.007 (at most 2)
           fail bench_dequeue_interval_cycles: 2.005 (at most 2)

Passed: lock, size, structure, design, placement, grid, crossings, bench, lvs,
parasitics, corners, coverage, power, equiv, macros, exceptions, constrained, clocks,
sdc, ir, routing, drc, gatesim, rtl and record. The figures line gives setup
-0.024562 ns, hold +0.000928 ns, 45.806 mW, 14,587 um2 of cells on the 34,225 um2 die and
92,852 cells in the synthesised netlist.
