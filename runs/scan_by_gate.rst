Scan chains stitched by clock gate
==================================

The third release run's tree stage inserted 7,466 hold buffers, and 3,895 of them sat on
scan shift hops (Third release run, layout, section Hold buffers of the tree stage). Almost all of those hops joined two flops under
different clock gates. This run stitches the chains by clock gate instead, with a lockup
latch wherever a chain must pass from one gate's registers to another's, and takes the
flow from the floorplan through the tree stage to compare with the closure trial t1.
Both start from the same synthesised netlist (t1's) and use the flow of main at 4cc805a,
so the stitching is the only difference. The run used three threads. The trial used six.

Cause
-----

``flow/scan_insert.tcl`` gave each chain a band of rows and ran it east and back west by
location, with no regard to the clock. On the release run's placement the chains changed
clock gate 9,391 times, and the reorder after the tree (``flow/scan_reorder.tcl``) could
only gather each chain's flops by leaf net. That still left 3,126 leaf groups in the
release run and 3,091 in t1, which is 2,765 changes of clock gate in t1. Each such hop
sees the skew between two gated branches, up to about 150 ps in the core domain, and hold
repair padded it with buffers.

Fix
---

The registers under each clock gate now form a group, and the registers on each
domain's free clock form one more. A synchroniser's two stages stay one unit. The groups
of a domain fill its chains from south to north, whole where the chain stays within 2%
of its share, so only a few large groups are split. Each chain runs east through the
groups of its northern half and back west through those of its southern half. Between
two groups a ``DLLx1`` (open while its clock is low) is clocked from the launching
flop's clock net. The next flop's scan input then moves only at the falling edge, half a
shift cycle after the launch, so the hop holds without buffers. The latch adds no shift
cycle, because it is closed while the launching flop's clock is high.

After the tree, the reorder cuts each chain at its latches and regroups only inside each
stretch by leaf net, with the leaf that clocks the next latch last. The latches are never
moved or bypassed, so no stretch gains a flop of another gate. The shift check and the
floorplan check follow a chain through the latches, and the floorplan check now also
fails on a clock-gate change without a latch (``scan_lockups``). Sign-off lists the
latches under ``[[allow]]`` as latches of the final netlist.

From the logs::

  Scan chains stitched by clock gate with 357 lockup latches, see build/flow/reports/asap7/pondweed_qm/base/scan_chains.txt
  Scan chains stitched again by clock leaf: 358 clock gate changes along the chains, 357 lockup latches, 8086 leaf changes before, 1631 after, 44 chain buffers dropped
  [WARNING FLW-0910] 1 scan hops change clock gate without a lockup latch: {u_relink_ctrl.w3_slot\[1\]$_DFFE_PP_ (_163514_ to 'clone_1__163514_')}

At the start of the setup repair after the tree, against t1::

  this run   0* | ... | -235.747 | -15892.7 | -69066.6 | 2138 | u_dequeue.d4_grant\[12\]$_DFFE_PP_/D
  t1         0* | ... | -234.056 | -17416.3 | -70176.4 | 2171 | u_dequeue.d4_grant\[12\]$_DFFE_PP_/D

Results
-------

Figures of the tree stage, with placement parasitics. The hold buffers that feed a scan
input were counted by following each ``hold*`` buffer forward through buffers. The tree
stage of this run had not finished when this record was written (see Open items), so
its repair figures are missing.

.. list-table::
   :header-rows: 1

   * - Figure
     - t1 (location stitching)
     - This run (clock-gate stitching)
   * - Lockup latches
     - 0
     - 357
   * - Clock-gate changes after the reorder
     - 2,765
     - 358 (357 through a latch)
   * - Leaf net changes after the reorder
     - 3,075
     - 1,631
   * - Setup WNS / TNS before repair (ps)
     - -234.1 / -70,176
     - -235.7 / -69,067
   * - Hold buffers inserted by the tree stage
     - 4,281
     - not finished
   * - Of them feeding a scan input
     - 1,630
     - not finished
   * - Setup WNS / TNS after repair (ps)
     - +0.1 / 0.0
     - not finished
   * - Hold WNS after repair (ps)
     - +5.0
     - not finished

On the release run the same count gave 4,003 of its 7,466 hold buffers feeding a scan
input, and the stitching changed clock gate 9,391 times before the tree.

Chain lengths are 987 to 1,020 flops in the core domain (within 3.4% of each other) and
725 in each fabric chain, against 1,001 to 1,002 and 725 before. Per chain, the changes
of clock gate after the reorder:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops, t1
     - Gate changes, t1
     - Flops, this run
     - Lockup latches
     - Gate changes, this run
   * - 0
     - 1,001
     - 188
     - 1,010
     - 32
     - 32
   * - 1
     - 1,002
     - 264
     - 992
     - 30
     - 30
   * - 2
     - 1,001
     - 232
     - 1,002
     - 41
     - 41
   * - 3
     - 1,002
     - 215
     - 1,020
     - 45
     - 45
   * - 4
     - 1,002
     - 197
     - 998
     - 39
     - 39
   * - 5
     - 1,001
     - 188
     - 987
     - 32
     - 32
   * - 6
     - 1,002
     - 205
     - 992
     - 9
     - 9
   * - 7
     - 1,001
     - 183
     - 1,011
     - 11
     - 11
   * - 8
     - 1,002
     - 207
     - 1,002
     - 16
     - 17
   * - 9
     - 1,002
     - 184
     - 1,003
     - 20
     - 20
   * - 10
     - 1,001
     - 156
     - 1,000
     - 1
     - 1
   * - 11
     - 1,002
     - 153
     - 988
     - 23
     - 23
   * - 12
     - 1,002
     - 100
     - 1,016
     - 22
     - 22
   * - 13
     - 725
     - 76
     - 725
     - 19
     - 19
   * - 14
     - 725
     - 143
     - 725
     - 0
     - 0
   * - 15
     - 725
     - 74
     - 725
     - 17
     - 17
   * - all
     - 15,196
     - 2,765
     - 15,196
     - 357
     - 358

Checks
------

``make ci-checks`` passed in both modes on this run's placed database. ``make
check-floorplan`` passed its scan rules (16 complete chains, 15,196 of 15,196 flops,
357 gate changes, none without a latch) and failed one other rule, the centre gap of
28.036 um against 18 to 24 um, which comes from the 28 um gap of the closure trials and
not from scan. On a copy with ``scan_lockup_3_5`` removed and its two flops joined
directly, ``scan_lockups`` failed as it should.

The shift simulation was run on a copy of the release run's global placement, with its
chains taken off and stitched again by the new script (357 latches, the same count as
here)::

  SCAN_SHIFT PASS: 16 chains, 15196 flops and 357 lockup latches, each pattern out after exactly its length in 1120 shift cycles at 100 MHz (lengths 992 1024 971 1019 996 1022 987 1001 1002 1017 986 989 1015 725 725 725)

With the clock of ``scan_lockup_3_5`` moved to ``scan_en``, which holds the latch shut
in shift, the same check failed on chain 3::

  SCAN_SHIFT chain 3 length 1019 invert 1 mismatches 44 seen -1 0
  SCAN_SHIFT FAIL: 1 of 16 chains did not shift their pattern through (lengths 992 1024 971 1019 996 1022 987 1001 1002 1017 986 989 1015 725 725 725)

Open items
----------

The clone of gate ``_163514_`` that the tree stage makes leaves one hop in chain 8
without a latch. That hop joins two copies of one gate with the same enable, so its skew
is that of two leaves of one tree. The reorder reports such hops (FLW-0910) and goes on.

The groups are assigned to chains by their centre's height, so a chain whose band holds
only groups at the east end starts or ends there. Chain 10 starts at x = 320 um, chain
11 ends at 347 um and chain 12 starts at 321 um, so their scan ports are joined across
the die. No timing path suffers from this, but the wires could be avoided if the
assignment also took account of x.

The tree stage's repair ran on three threads and was still in setup repair (iteration
485 of about 2,100, WNS -38.5 ps) when this record was written, so the hold-buffer count,
the slack after the tree and the shift simulation on ``4_cts.odb`` are still open. The
stage's log gives the count in its line ``Inserted N hold buffers``.

Not run: routing, sign-off (``structure``, ``equiv`` and the shift mode with the latches
in), and the shift simulation on a routed netlist.
