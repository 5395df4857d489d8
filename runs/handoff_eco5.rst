Hand-off views of the ECO result
================================

``make signoff`` (the record "Whole sign-off run on the ECO stage's fifth route") ended
with ``make handoff`` on route_g3's ECO result, on the tree of commit 78d7967, with
sign-off's extraction from that run and the power-ratio check's reports of the same
database::

  make handoff handoff-check FINAL_RESULTS=build/flow/results/asap7/pondweed_qm/base_eco \
    HANDOFF=build/handoff/base_eco

It took about 25 minutes after the sign-off run and the clock slew check, on fourteen
threads. Its read-back printed:

.. code-block:: text

  LEF: outline (0.0, 0.0, 370.0, 92.5), database (0.0, 0.0, 370.0, 92.5)
  LEF: obstructions on M1, M2, M3, M4, M5, M6, M7
  LEF: 840 of 840 pin shapes of the database found, 768 of 768 pins labelled, 33 shapes beyond the database's (on M8)
  LEF: 33 M8 supply pin shapes, 74 M9 supply pin shapes
  GDS: die area (0.0, 0.0, 370.0, 92.5), extent of all shapes (0.0, 0.0, 370.0, 92.5), database (0.0, 0.0, 370.0, 92.5)
  GDS: 840 of 840 pin shapes of the database found, 768 of 768 pins labelled, 0 shapes beyond the database's
  
  ports          arc (ps)              SS netlist  SS model  TT netlist  TT model  FF netlist  FF model
  ahb_in         hold                       217.0     217.0       163.7     163.7       137.3     137.3
  ahb_in         setup                      309.1     309.1       190.6     190.6       123.2     123.2
  ahb_out        clock_to_output_max       1145.3    1144.9       834.1     833.7       657.0     656.6
  ahb_out        clock_to_output_min        408.3     528.9       300.8     379.4       238.6     294.8 (model: late only)
  completion     hold                       382.8     382.8       295.8     295.8       250.3     250.3
  completion     setup                     -263.7    -263.7      -219.7    -219.7      -189.9    -189.9
  dequeue        clock_to_output_max       1023.1    1022.9       745.2     745.0       591.8     591.6
  dequeue        clock_to_output_min        536.2     561.6       396.4     414.1       317.6     330.8 (model: late only)
  dequeue_ready  hold                       377.8     377.8       287.2     287.2       236.5     236.5
  dequeue_ready  setup                       -1.3      -1.3        -4.3      -4.3        -7.1      -7.1
  enqueue        hold                       362.5     362.5       281.9     281.9       240.7     240.7
  enqueue        setup                     -115.4    -115.4      -105.4    -105.4       -95.9     -95.9
  enqueue_ready  clock_to_output_max        701.3     700.8       517.5     516.9       414.1     413.6
  enqueue_ready  clock_to_output_min        654.3     697.1       485.1     516.4       389.0     412.8 (model: late only)
  
  Arcs compared within 5.0 ps. The models' earliest clock-to-output is up to 120.6 ps later than the netlist's, so hold at the block's outputs must be timed with the netlist and SPEF.
  
  func slack (ps)      corner       sta  sign-off
  setup_slack          SS         -24.6     -24.6
  hold_slack           SS          13.6      13.6
  setup_slack          TT         158.7     158.7
  hold_slack           TT           5.7       5.7
  setup_slack          FF         243.2     243.2
  hold_slack           FF           0.9       0.9
  HANDOFF_CHECK PASS

Against route_g3's views (the record "Hand-off views of route_g3") the completion
port's arcs moved most (hold 29.3 ps earlier and setup 8.1 ps easier at SS, from the
repair on its paths), the dequeue ones by up to 4.5 ps and the rest by under 1 ps; the
read-back's slack equals sign-off's at every corner. The
models stay late-only for clock-to-output (up to 120.6 ps later than the netlist's
earliest), so hold at the block's outputs is timed with the netlist and SPEF, as the
integration notes say.
