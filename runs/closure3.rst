Third closure trial
===================

The third closure trial takes the second trial's placement (RTL 668eca7, the same
databases copied into flow variant ``base``) through the tree stage again, now with
every clock wire longer than 40 um buffered after the tree (``flow/post_cts.tcl``), the
step that the second trial's tree had called for. It ran on four threads with the flow
of commit 939d0b0, beside other work on the machine, and went on to global routing.

.. code-block:: none

   Clock port buffer core_clk_port_buffer22456 beside core_clk
   [INFO RSZ-0047] Found 104 long wires.
   [INFO RSZ-0048] Inserted 201 buffers in 104 nets.
   core_clk: 37 delay buffers taken out, mean register arrival 586.0 ps
       final |      13 |    1486 |      120 |      9 |    49 |    +0.1% |    0.280 |    -3276.6 |        0.0 |      0 |
   [INFO RSZ-0046] Found 1716 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
       final |       0 |       0 |            0 |    +1.4% |   3.677 |   0.000 | u_relink_ctrl.v1_held$_DFFE_PP_/D

The clock slew check (``scripts/clock_slew.tcl`` with placement parasitics) on the tree
stage's database:

.. code-block:: none

   clock slew func SS: 22977 pins, 1 over 60 ps, worst 60.1 ps at clkbuf_leaf_28_u_cdc.table_clk/A
   clock slew func TT: 22977 pins, 0 over 60 ps, worst 50.8 ps at clkbuf_leaf_28_u_cdc.table_clk/A
   clock slew shift SS: 22977 pins, 1 over 60 ps, worst 60.1 ps at clkbuf_leaf_28_u_cdc.table_clk/A

.. list-table:: The tree stage of the second and third closure trials, same placement
   :header-rows: 1

   * - Figure
     - Second closure trial
     - Third closure trial
   * - clock pins over 60 ps at SS (placement parasitics)
     - 145, worst 135 ps
     - 1, worst 60.1 ps
   * - clock pins over 60 ps at TT
     - 95, worst 133 ps
     - 0, worst 50.8 ps
   * - mean core register arrival
     - 499.4 ps
     - 586.0 ps
   * - hold buffers of the tree stage
     - 2,472
     - 3,624 (26 onto scan inputs)
   * - hold slack left at the 5 ps margin
     - met
     - +3.7 ps (RSZ-0064), met without the margin
   * - WNS after the tree's repair
     - +0.2 ps
     - +0.3 ps
   * - cells (taps excluded)
     - 97,737
     - 99,110

The buffering meets the clock-pin slew at the typical corner, where sign-off reads it,
and misses the flow's own slow-corner target on one pin by 0.1 ps. It costs 87 ps of
insertion delay, and the skew it adds between branches took 1,150 more hold buffers.
Routing and extraction will move these figures, so the check runs again on the routed
design in ``make signoff``.

Global routing had no overflow (M2 53.2%, M4 43.9%, M6 37.9% in use), and its repair
took setup from -47.5 ps on 292 endpoints and met hold with 101 buffers:

.. code-block:: none

   M2              526848        280294           53.20%             0 /  0 /  0
   [INFO RSZ-0094] Found 292 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 101 hold buffers.
   tns max -1.30
   wns max -0.57

This global route, at -0.6 ps with hold met and no overflow, is where the next full run
starts its detailed routing. Not run on this trial: detailed routing, extraction and the
sign-off checks.

