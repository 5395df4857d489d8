Hand-off views of route_g3
==========================

``make handoff`` built the views from the routed third gating round (route_g3), on the
tree of commit 262d4fc, with sign-off's extraction from the whole sign-off run on the
same database (``SIGNOFF_OUT=build/signoff_base``) and the power-ratio check's reports
of that database. The final stage was up to date, so no flow stage ran again::

  make handoff FINAL_RESULTS=build/flow/results/asap7/pondweed_qm/base \
    HANDOFF=build/handoff/base SIGNOFF_OUT=build/signoff_base NUM_CORES=2

It ran at nice 19 on two threads beside the ECO stage's detailed routing and took 28
minutes (17:14 to 17:42), 18 of them for the six SDC and three model sessions. Its
read-back (``make handoff-check``, which the target runs at its end) printed:

.. code-block:: text

  LEF: outline (0.0, 0.0, 370.0, 92.5), database (0.0, 0.0, 370.0, 92.5)
  LEF: obstructions on M1, M2, M3, M4, M5, M6, M7
  LEF: 840 of 840 pin shapes of the database found, 768 of 768 pins labelled, 33 shapes beyond the database's (on M8)
  LEF: 33 M8 supply pin shapes, 74 M9 supply pin shapes
  GDS: die area (0.0, 0.0, 370.0, 92.5), extent of all shapes (0.0, 0.0, 370.0, 92.5), database (0.0, 0.0, 370.0, 92.5)
  GDS: 840 of 840 pin shapes of the database found, 768 of 768 pins labelled, 0 shapes beyond the database's

  ports          arc (ps)              SS netlist  SS model  TT netlist  TT model  FF netlist  FF model
  ahb_in         hold                       217.1     217.1       163.8     163.8       137.4     137.4
  ahb_in         setup                      308.9     308.9       190.5     190.5       123.2     123.2
  ahb_out        clock_to_output_max       1145.1    1144.0       833.6     833.1       656.7     656.2
  ahb_out        clock_to_output_min        408.4     529.1       300.9     379.4       238.7     294.9 (model: late only)
  completion     hold                       412.1     412.1       312.8     312.8       260.7     260.7
  completion     setup                     -271.8    -271.8      -219.8    -219.8      -190.0    -190.0
  dequeue        clock_to_output_max       1020.6    1020.4       742.9     742.6       589.7     589.5
  dequeue        clock_to_output_min        536.2     561.6       396.3     414.1       317.5     330.8 (model: late only)
  dequeue_ready  hold                       373.3     373.3       283.9     283.9       240.7     240.7
  dequeue_ready  setup                       -1.1      -1.1        -4.1      -4.1        -6.9      -6.9
  enqueue        hold                       362.8     362.8       282.1     282.1       240.8     240.8
  enqueue        setup                     -115.4    -115.4      -105.4    -105.4       -95.9     -95.9
  enqueue_ready  clock_to_output_max        701.1     700.5       517.3     516.8       413.9     413.5
  enqueue_ready  clock_to_output_min        654.1     696.9       485.0     516.2       388.9     412.7 (model: late only)

  Arcs compared within 5.0 ps. The models' earliest clock-to-output is up to 120.7 ps later than the netlist's, so hold at the block's outputs must be timed with the netlist and SPEF.

  func slack (ps)      corner       sta  sign-off
  setup_slack          SS         -41.6     -41.6
  hold_slack           SS          11.8      11.8
  setup_slack          TT         158.0     158.0
  hold_slack           TT           1.8       1.8
  setup_slack          FF         242.5     242.5
  hold_slack           FF          -7.9      -7.9
  HANDOFF_CHECK PASS

What agrees: the LEF and GDS outline and every pin shape against the database; each
model's setup, hold and latest clock-to-output arcs against the netlist with SPEF at
its corner, within 0.1 to 1.1 ps; and the netlist with SPEF and the written functional
SDC against sign-off's setup and hold slack at every corner. What does not: each
model's earliest clock-to-output, which ``write_timing_model`` gives the latest delay
for, up to 120.7 ps late. The integration notes tell the top to time hold at the
block's outputs with the netlist and SPEF for that reason. The negative setup arcs of
the completion, dequeue-ready and enqueue inputs are the time that the pins may see
their data after the clock at the pin, since the block's clock arrives late inside.

The views show a block that is not signed off: setup -41.6 ps at SS and hold -7.9 ps
at FF, as in the whole sign-off run on route_g3. They are built again from the ECO
stage's database once it is routed.
