Hand-off views of the third release run
=======================================

We built the hand-off views once, from the routed database of the third release run,
and read each of them back. That run is not signed off, so these views show the
block as it stands and will change with its open items. The database, netlist and
GDS were copies of the run's final results, and the SPEF was sign-off's extraction
from the same run, all in a build folder of their own. Make was told to leave the
final stage alone, so no flow stage ran again::

  make NUM_CORES=2 -o build/flow/results/asap7/pondweed_qm/base/6_final.gds handoff

The power reports are the output of ``make check-power-ratio`` on the run's final
netlist and the flow's final SPEF, from the own checks of the third release run. They
were not run again.

Each OpenROAD session (one for each mode and corner's SDC, one for each corner's
model) took 2 to 3 minutes on two threads and up to 2.5 GB, and each sta session of
the read-back about 1.5 minutes. The final ``make handoff`` took 35 minutes, 22 of
them for the views.

Timing models
-------------

The earlier target wrote the models with the ORFS abstract step, from the flow's
SDC. That SDC keeps ``set_driving_cell`` on every input, which write_timing_model
counts into every input arc. The models are now written in a session of their own
for each corner, from the functional SDC with ``timing_model`` set, which leaves out
the board driver and load, by ``write_timing_model -library_name pondweed_qm_SS
-cell_name pondweed_qm`` and its TT and FF twins.

The load had to go as well. The first read-back, with the driver left out but the
load kept, compared each model against the netlist with SPEF in sta, both at the
specification's 4 fF on every output. The input arcs agreed to 0.1 ps, but every
clock-to-output arc of the models was later than the netlist's:

.. list-table::
   :header-rows: 1

   * - Latest clock-to-output (ps)
     - SS netlist
     - SS model
     - TT netlist
     - TT model
     - FF netlist
     - FF model
   * - ``enq_ready``
     - 988.8
     - 999.9
     - 714.9
     - 722.0
     - 579.1
     - 584.1
   * - ``deq_valid``, ``deq_data``
     - 908.2
     - 920.6
     - 668.9
     - 677.0
     - 535.1
     - 540.8
   * - ``HRDATA``, ``HREADYOUT``, ``HRESP``
     - 1,089.3
     - 1,099.4
     - 791.7
     - 798.7
     - 621.5
     - 626.7

With no load on either side the model still read 988.8 ps for ``enq_ready`` at SS,
exactly the netlist's figure with 4 fF. write_timing_model sets the SDC's load aside
for its table but not for the delay that the table is built on, so the SDC's 4 fF
stood in every clock-to-output arc and the top's load was added to it again. The SDC
now leaves out ``set_load`` as well when ``timing_model`` is set.

Mode constraints
----------------

The port budgets count from the register nearest the mean clock arrival, and the
first complete run wrote each mode's SDC once, with the slow corner loaded. Read with
the netlist and SPEF in sta, that SDC gave sign-off's setup and hold slack exactly at
SS, but setup 7.3 ps worse than sign-off at TT (-321.0 against -313.7 ps) and 10.7 ps
worse at FF (-76.8 against -66.1 ps). Sign-off picks the register at each corner with
only that corner loaded, and for ``enq_desc[3]`` it named
``enq_queue_wr_data[24]`` at TT and ``engine_bucket[43]`` at FF, where the written SDC
named ``u_enqueue.e4_length[1]``, the SS choice. Each mode's SDC is now written at
every corner, in a session with that corner loaded.

Read-back
---------

``make handoff-check`` reads the LEF and GDS in KLayout against the outline and pins
of the database, each model and the netlist with SPEF in sta with the same
constraints (ideal inputs, 4 fF on each output, no derate, no uncertainty), and the
netlist with SPEF and each corner's functional SDC against sign-off's slack. Its
output on the final run::

  LEF: outline (0.0, 0.0, 370.0, 92.5), database (0.0, 0.0, 370.0, 92.5)
  LEF: obstructions on M1, M2, M3, M4, M5, M6, M7
  LEF: 840 of 840 pin shapes of the database found, 768 of 768 pins labelled, 33 shapes beyond the database's (on M8)
  LEF: 33 M8 supply pin shapes, 74 M9 supply pin shapes
  GDS: die area (0.0, 0.0, 370.0, 92.5), extent of all shapes (0.0, 0.0, 370.0, 92.5), database (0.0, 0.0, 370.0, 92.5)
  GDS: 840 of 840 pin shapes of the database found, 768 of 768 pins labelled, 0 shapes beyond the database's

  ports          arc (ps)              SS netlist  SS model  TT netlist  TT model  FF netlist  FF model
  ahb_in         hold                       178.7     178.7       144.3     144.3       125.4     125.4
  ahb_in         setup                      185.5     185.5        96.1      96.1        46.1      46.1
  ahb_out        clock_to_output_max       1089.3    1089.1       791.7     791.5       621.5     621.3
  ahb_out        clock_to_output_min        409.3     533.5       304.8     382.9       245.2     296.8 (model: late only)
  completion     hold                       426.7     426.7       338.6     338.6       290.4     290.4
  completion     setup                     -235.1    -235.1      -207.6    -207.6      -191.6    -191.6
  dequeue        clock_to_output_max        908.2     908.0       668.9     668.7       535.1     534.9
  dequeue        clock_to_output_min        561.8     581.5       432.1     445.8       360.6     370.5 (model: late only)
  dequeue_ready  hold                       387.6     387.6       304.4     304.4       260.9     260.9
  dequeue_ready  setup                      -24.9     -24.9       -28.1     -28.1       -31.3     -31.3
  enqueue        hold                       310.3     310.3       269.3     269.3       249.7     249.7
  enqueue        setup                      762.4     762.4       447.4     447.4       284.7     284.7
  enqueue_ready  clock_to_output_max        988.8     987.6       714.9     713.7       579.1     578.2
  enqueue_ready  clock_to_output_min        859.1     951.8       651.6     712.8       521.7     566.5 (model: late only)

  Arcs compared within 5.0 ps. The models' earliest clock-to-output is up to 124.2 ps later than the netlist's, so hold at the block's outputs must be timed with the netlist and SPEF.

  func slack (ps)      corner       sta  sign-off
  setup_slack          SS        -783.3    -783.3
  hold_slack           SS         -14.2     -14.2
  setup_slack          TT        -313.7    -313.7
  hold_slack           TT         -75.9     -75.9
  setup_slack          FF         -66.1     -66.1
  hold_slack           FF        -122.1    -122.1
  HANDOFF_CHECK PASS

The LEF and the GDS agree with the database: the outline, all 840 pin shapes on
their layers and all 768 pin labels. The LEF adds the 33 M8 supply straps as pins,
which the database and GDS do not have as pins, and obstructs M1 to M7 only. The
models agree with the netlist with SPEF to 1.2 ps on every arc that they carry, at
every corner. Their earliest clock-to-output does not agree: write_timing_model gives
each clock-to-output arc its latest delay only, so the models read up to 124.2 ps
later than the netlist (the AHB-Lite outputs at SS). The integration notes tell the top to
time hold at the block's outputs with the netlist and SPEF. The netlist with SPEF and
each corner's written functional SDC give sign-off's setup and hold slack exactly at
all three corners.

Not checked
-----------

The shift-mode SDC was written but not read back against sign-off, and no timing
model was written for shift mode. The SPEF was not extracted again for the hand-off.
The GDS was read for its outline and pins only, since the sign-off run already ran
DRC and LVS on it. No top level has read the views yet.
