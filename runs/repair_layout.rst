Layout of the repaired RTL
==========================

The RTL repairs after route_g3 (the relink controller's walk start, service state, sweep
and grants, the drain window and the AHB-Lite port's first edges after a reset) change
the netlist, so the design is laid out again from synthesis with the flow and outline
of route_g3, in variant ``base`` at ten threads.

First placement
---------------

A first run on the relink repairs alone read -76.7 ps at placement (ideal clocks, SS).
Its worst path was new: the ``mbr_up`` port, through the compare with ``mbr_up_q`` that
opens the relink controller's clock on a change, and on through the controller's whole
wake term into ``relink_on``:

.. code-block:: none

   Startpoint: mbr_up[1] (input port clocked by core_clk)
   Endpoint: relink_on$_SDFF_PN1_
                           550.00  550.00 ^ input external delay
   ... OA22x2, AND5x1, AND4x1, AND5x1, INVx1, OR4x1, OR5x1, OR4x1
                                 1134.02   data arrival time
                                  -76.72   slack (VIOLATED)

Synthesis had merged the change term into the wide OR of the wake, eight gates behind a
port that arrives at 550 ps. The change term now has an enable flop of its own
(``relink_change_on``), ORed with ``relink_on`` at the gate, and the run was restarted
from synthesis with the AHB-Lite repair in.

Run through global routing
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Setup WNS (ps)
     - TNS (ns)
     - Hold
     - Notes
   * - synthesis
     - 4
     - 
     - 
     - 
     - 94,646 cells (92,852 before the repairs)
   * - placement
     - 12
     - -44.6 (ideal clocks)
     - -3.19
     - not read
     - worst ``u_dequeue.d4_grant`` from ``deq_lock_bucket``, the family of the earlier runs
   * - clock tree and repair
     - 15
     - +0.2 (repair's own reading)
     - 
     - +5.0 ps after 2,549 hold buffers
     - 
   * - global route and repair
     - 16
     - -0.9
     - -0.003
     - 0 violations
     - no overflow

The clock-tree stage's final report (``4_cts_final.rpt``) reads -443.9 ps with a TNS of
-193 ns, while the repair in the same stage ended at +0.2 ps and the global route report
reads -0.9 ps; that difference was not traced. Detailed routing then started from the
global route at eight threads (``make route ROUTE_CORES=8 ROUTE_BUDGET_MIN=280``), the
thread count pinned so that the route repeats. Its steps (``flow/route.tcl``):

.. list-table::
   :header-rows: 1

   * - Step (tile, grid offset)
     - Time (s)
     - Violations after
   * - first pass (14, 0)
     - 4,510
     - 16,327
   * - repair (14, 0)
     - 4,430
     - 6,225
   * - repair (14, -4)
     - 2,264
     - 51
   * - repair (14, -2)
     - 669
     - 0

Detailed routing reached zero violations in four steps (about 3 h 20 min on eight
threads). The fill, the final stage and everything after it had not run when this record
was written.

``repair_grt.png`` is the global route's use of track capacity by bin, drawn by
``scripts/layout_view.py`` from ``5_1_grt.odb`` (``-rd overlay=congestion``). Most of the
cell area below the macro row sits at 60 to 70% of capacity, with a few bins over 80%
under the third map and queue banks, where the earlier runs also had their densest
routing; the global router left no overflow.

Not yet run on this layout: the end of detailed routing, both ECO rounds, the final
stage, the whole sign-off run, the own checks and the hand-off views.
