Second gating round (not adopted yet)
=====================================

The tree stage of the second closure trial gave idle standard-cell power at 17.0% and
partial load at 51.0% of full load, against the power-ratio check's 15% and 40%
(record "Second closure trial", section "Power at the tree stage"). A second round of
RTL clock gating went after the two causes found there, and is kept on the branch
``rtl-power2`` until the tree stage has measured it. Main still carries the RTL of
668eca7.

What changed
------------

- The relink sweep stops while the map is known to hold no marker. A count on the free
  clock restarts on any map write that carries a marker and on any engine read other
  than a clean sweep read. Once every entry has been read clean since the last marker
  (1,024 reads plus one for each engine in flight), the sweep's ticks are no longer
  armed. A swept word without a marker frees its engine at once.
- The enqueue and dequeue have four stage gates each instead of one unit gate (skid,
  E3 to E5, insert queue, byte counters; selection, D3 to D5, edit queue, member
  counts). Each bank arbiter follows only the stages that may ask its own bank, and
  its read pipeline has a gate of its own apart from the write buffer.

Every new enable is a flop on the free clock, set a cycle ahead.

RTL-level figures
-----------------

The branch's ``scripts/gate_duty.sh`` counts, in RTL simulation of the bench's
``workload``, ``partial`` and ``idle`` runs, the clock pins behind each gate that an
edge reaches, one pin per flop plus one per register gate that synthesis will add.

.. list-table:: Clock pins reached per core cycle, RTL simulation
   :header-rows: 1

   * - Run
     - RTL of 668eca7
     - Second round
   * - workload
     - 9,990
     - 6,525
   * - partial load
     - 6,814 (68.2% of workload)
     - 2,652 (40.6%)
   * - idle
     - 1,122 (11.2%)
     - 750 (11.5%)

The partial-load share falls by two fifths. The idle share does not move, because the
workload clocks less too, and 587 of the 750 idle pins are on the free fabric clock
(the register file, about 1,150 flops), which this round leaves alone. Scaling only the
clock part of the tree-stage figures by these pin counts gives about 39% and 15.4%, an
estimate and not a measurement, so the fabric side is the next step for idle.

The unit tests (393,564 checks), sign-off's design, bench (12 of 12 runs) and coverage
checks (98.1% of lines, 97.3% of branches), both protocol models (relink 16,061,824
states, pipeline 1,219,154) and the four-state and SRAM-enable checks pass on the
branch. Mutants stay at 24 of 30 with the same six survivors. The enqueue and dequeue
intervals read 2.007 and 2.005 there (2.008 and 2.006 on main).

Tree stage
----------

The branch was taken through synthesis, placement and the tree stage on five threads,
beside the routing trials. Its post-tree setup repair started from -318 ps (main's from
-294 ps) and was held at -60 ps for about 1,500 of its moves, against main's plateau at
-29 ps before it closed at +0.3 ps::

      2496*|  ...  |  -55.038 |  -5293.6 | ... | u_dequeue.d4_grant\[12\]$_DFFE_PP

The worst endpoints during the repair were the map arbiters' entry registers, the ring
manager's lane words and the dequeue's D4 grant, all behind or beside the new gates. The
repair had not ended when this record was written, so neither the tree-stage timing nor
the power ratio of this round is known, and the round is not adopted.
