pondweed-qm integration
=======================

``pondweed_qm`` is one flat hard block of 370 x 92.5 um in ASAP7. The switch places
sixteen of them, one for each 400 Gb/s egress pipe, each with its long north edge
against the buffer manager and its long south edge against the member port logic
of its pipe. This note gives the top level what it needs to place, connect, time
and power the block. What the ports mean and how they behave is in the interface
document, and the design itself is in the specification.

The block is **not signed off**. The views and figures below are those of the RTL
described in the interface, laid out and taken through both ECO rounds (variant
``base_eco2``), from the whole sign-off run, the project's own checks and the hand-off
views that ``make signoff`` built on the tree of commit 6a38556, with sign-off's
extraction and the power-ratio check's reports of that database (run record "Layout of
the repaired RTL" and "Clock delay
buffers"). The pins and the outline are those of every routed run since the outline was frozen.

Views
-----

``make signoff`` writes the views into ``build/handoff/base_eco2`` (``make handoff`` with
``FINAL_RESULTS`` and ``HANDOFF`` set as there). It needs sign-off's
extraction and the power-ratio check to have run, and it ends by reading every view
back (``make handoff-check``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pondweed_qm.gds``
     - layout, with the twelve SRAM macros as empty cells
   * - ``pondweed_qm.lef``
     - abstract: outline, signal pins, obstructions on M1 to M7, supply pins on M8 and M9
   * - ``pondweed_qm.v``, ``pondweed_qm_pg.v``
     - final netlist without and with supply pins
   * - ``pondweed_qm_func_SS.sdc`` to ``pondweed_qm_shift_FF.sdc``
     - constraints of each mode at each corner, written out against the routed design
   * - ``pondweed_qm_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model at each corner, functional mode
   * - ``pondweed_qm_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - sign-off's extracted parasitics at each corner
   * - ``power_workload.rpt``, ``power_partial.rpt``, ``power_idle.rpt``
     - power at full load, partial load and idle, with the two ratios

The corners are those of sign-off: SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
(0.77 V, 0 C). The platform has one set of extraction rules, so the three SPEF files
are the same extraction under three names.

Each timing model is written from the functional constraints with only its corner
loaded and without the board driver and load, so that its arcs are those of the
block's own pins and the top's load enters through the output tables alone. The arcs
carry no OCV derate and no clock uncertainty, which the top applies in its own
constraints. The clock-to-output and setup arcs include the block's clock insertion
delay from its clock pins.

Each clock-to-output arc of a model holds the latest delay only, so the model gives
the top an earliest clock-to-output that is up to 137 ps too late at SS (the
read-back of these views: 136.4 ps on the AHB-Lite outputs). Hold
at the top's registers that the block's outputs reach must therefore be timed with
the netlist and SPEF, not with the models. The models are for the functional mode,
and shift mode is timed with the netlist.

The written SDC files resolve the port budgets to a named register (see Port
budgets), so they stand alone and need no helper script. That register differs
between corners, so each corner has its own file, and a top that times the block flat
must read the one of the corner that it analyses. Their driver, load and port delays
are the block's budgets, which the top replaces with its own logic. Their clocks,
case analysis and exceptions must be kept.

Pins
----

Every signal pin is 0.024 um wide and 0.192 um deep, on a routing track, against
the die edge. Pins of the north and south edges are on M5, pins of the west edge on
M4. Coordinates are pin centres in um from the block's south-west corner. The east
edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pitch
     - Pins in order
     - Span
   * - north
     - M5
     - 0.24 um
     - west to east: ``enq_desc[0]`` to ``enq_desc[31]``, ``enq_valid``, ``core_clk``, ``core_rst_n``, ``enq_ready``, ``enq_desc[32]`` to ``enq_desc[63]``
     - x 176.94 to 193.02
   * - south, member m (0 to 15)
     - M5
     - 0.48 um
     - west to east: ``deq_valid[m]``, ``deq_ready[m]``, ``deq_data[32m]`` to ``deq_data[32m+31]``, ``cpl_valid[m]``, ``mbr_up[m]``
     - x 4.188 + 22.99m to 20.988 + 22.99m (member 0 at the west end)
   * - west
     - M4
     - 0.48 um
     - north to south: ``fabric_clk``, ``fabric_rst_n``, ``HSEL``, ``HADDR[11]`` to ``HADDR[0]``, ``HTRANS[1:0]``, ``HWRITE``, ``HSIZE[2:0]``, ``HWDATA[31]`` to ``HWDATA[0]``, ``HREADY``, ``HRDATA[31]`` to ``HRDATA[0]``, ``HREADYOUT``, ``HRESP``, ``test_mode``, ``scan_en``, ``scan_in[15]`` to ``scan_in[0]``, ``scan_out[15]`` to ``scan_out[0]``
     - y 74.94 (``fabric_clk``) to 16.86 (``scan_out[0]``)

Each member's 36 pins lie within its own sixteenth of the south edge, so the member
port logic of pipe member m connects straight down. The exact spans of the members
are (rounded to 1 nm, as the database gives them):

.. list-table::
   :header-rows: 1

   * - Member
     - x span (um)
     - Member
     - x span (um)
   * - 0
     - 4.188 to 20.988
     - 8
     - 188.076 to 204.876
   * - 1
     - 27.180 to 43.980
     - 9
     - 211.068 to 227.868
   * - 2
     - 50.172 to 66.972
     - 10
     - 234.060 to 250.860
   * - 3
     - 73.116 to 89.916
     - 11
     - 257.052 to 273.852
   * - 4
     - 96.108 to 112.908
     - 12
     - 279.996 to 296.796
   * - 5
     - 119.100 to 135.900
     - 13
     - 302.988 to 319.788
   * - 6
     - 142.092 to 158.892
     - 14
     - 325.980 to 342.780
   * - 7
     - 165.084 to 181.884
     - 15
     - 348.972 to 365.772

Signals route inside the block on M1 to M7, and the LEF obstructs the whole
outline on those layers. M8 and M9 carry only the supply and are open above the
block.

Port budgets
------------

A budget is the external delay that the top may use on each side of the pin. It is
counted from the mean clock arrival at the block's registers of that clock, not
from the clock pin. The block's constraints name the register whose arrival is
nearest that mean at each corner. The mean arrivals at the port registers, measured
from the clock pins as sign-off reads them, are:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 510.9 ps
     - 376.8 ps
     - 301.8 ps
   * - ``fabric_clk``
     - 251.8 ps
     - 188.9 ps
     - 154.1 ps

For example, an input of the enqueue port must settle at the pin by 510.9 + 450 =
960.9 ps after the ``core_clk`` edge at the pin, at SS. Every port register of
``core_clk`` lies within 38.6 ps of that mean at SS (the farthest is member 10's
``mbr_up`` register, early), inside the 55.6 ps that the specification allows. The top's clock
tree has to match the block's insertion delay, which the timing models give in
their clock arcs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
     - Inside the block after uncertainty
   * - enqueue
     - ``enq_valid``, ``enq_desc``, ``enq_ready``
     - ``core_clk``
     - 450 ps
     - 450 ps
     - 631 ps
   * - dequeue
     - ``deq_ready``, ``deq_valid``, ``deq_data``
     - ``core_clk``
     - 500 ps
     - 500 ps
     - 581 ps
   * - completion and status
     - ``cpl_valid``, ``mbr_up``
     - ``core_clk``
     - 550 ps
     -
     - 531 ps
   * - AHB-Lite
     - ``H*``
     - ``fabric_clk``
     - 900 ps
     - 900 ps
     - 1,040 ps
   * - scan (shift mode)
     - ``scan_in``, ``scan_out`` and every other port
     - both at 10 ns
     - 3,000 ps
     - 3,000 ps
     -

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF in the
block's constraints, and the minimum external delay is 0 on every port. The hold
uncertainty is 8 ps on both clocks, and the setup uncertainty is 30 ps on
``core_clk`` and 60 ps on ``fabric_clk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Mode
     - Frequency
     - Notes
   * - ``core_clk``
     - func
     - 900 MHz (1.111 ns)
     - asynchronous to ``fabric_clk``
   * - ``fabric_clk``
     - func
     - 500 MHz (2.000 ns)
     - asynchronous to ``core_clk``
   * - both
     - shift
     - 100 MHz (10 ns)
     - from the tester, with ``test_mode`` and ``scan_en`` high

Every crossing between the two clocks is inside the block, so the top needs no
timing between them. The block bounds each crossing path to 1,111 ps and has no
hold check between the clocks.

``core_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously and
released through a two-flop synchroniser in their own domain. Each must be held
low for at least 64 ns. They may be asserted and released in any order and at any
time, alone or together. After ``core_rst_n`` rises, the core clears its memories
(256 core cycles) and reloads its copy of the failover table before ``enq_ready``
rises. An AHB-Lite master may start a transfer on any ``fabric_clk`` edge after
``fabric_rst_n`` rises, and one on the first or second edge is held with
``HREADYOUT`` low until the block can serve it. A transfer in flight when
``fabric_rst_n`` is asserted ends with OKAY, since a slave in reset drives
``HREADYOUT`` high, and a read that waited for the core then returns zero. The
interface document gives the full behaviour of each reset.

``test_mode`` and ``scan_en`` must be tied low, or held low by the chip's test
controller, in functional operation. ``test_mode`` high bypasses the reset
synchronisers.

Power
-----

The block has one supply, VDD at 0.7 V nominal (0.63 V at SS and 0.77 V at FF), and
its ground, VSS.

Bumps
~~~~~

The block was designed for the chip's 50 um bump grid, with 16 um pads, two rows at
12.5 and 62.5 um above its south edge and columns every 50 um from 25 um. VDD and
VSS alternate along each row and between the rows.

.. list-table::
   :header-rows: 1

   * - Row (y)
     - VDD bumps (x)
     - VSS bumps (x)
   * - 12.5 um
     - 25, 125, 225, 325
     - 75, 175, 275
   * - 62.5 um
     - 75, 175, 275
     - 25, 125, 225, 325

The supply pins are the grid's straps. On M9, straps of 1.6 um run the height of the
core (y 1.071 to 90.729) every 10 um: VDD centred at x = 2.5 + 10k and VSS at
x = 7.5 + 10k, for k = 0 to 36. A pad thus covers two straps of its own net wherever
it lands on the 50 um grid. On M8, straps of 1.6 um run east to west between the
outermost M9 straps, with their lower edges at y = 2.28 + 5.4k for VDD (k = 0 to 16)
and y = 4.98 + 5.4k for VSS (k = 0 to 15). Both sets are pins in the LEF.

IR drop
~~~~~~~

The specification's limit is 3% static drop on each rail at 1.25 times full-load
power, which is 2.4% at full-load power. In a hierarchy the drops add, so the block
and the path above its straps share that limit. Sign-off fed the block at the
straps under each bump (three points on each of the two straps under a pad, 42
points a rail) as ideal sources, and read at full load (45.0 mW at TT) a drop of 1.28%
on VDD (8.93 mV) and 1.28% on VSS (8.98 mV). That leaves 1.12% of the 0.7 V supply on
each rail at full load, about 7.8 mV each, for the bumps,
redistribution layer and package above the block.

Power at the three workloads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three reports come from the testbench's own workloads (``workload``, ``partial``
and ``idle``) run on the routed netlist, with the SPEF of the flow's final stage, at
TT. Full load is all sixteen members at line rate with a failover in progress,
partial load is four members at line rate without a rebalance, and idle has every
member up, no traffic and the bus quiet.

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells
     - Sequential
     - Combinational
     - Clock
     - Macros (Liberty)
     - Standard cells against full load
   * - full load
     - 16.00 mW
     - 3.66 mW
     - 5.95 mW
     - 6.39 mW
     - 10.07 mW
     -
   * - partial load
     - 6.29 mW
     - 1.41 mW
     - 1.98 mW
     - 2.90 mW
     - 3.70 mW
     - 39.3% (limit 40%)
   * - idle
     - 1.65 mW
     - 0.28 mW
     - 0.11 mW
     - 1.26 mW
     - 1.55 mW
     - 10.3% (limit 15%)

Both ratios are within their limits, partial load by 0.7 points. Clock power is 46%
of partial load. The macro column is the macros' own Liberty power. Sign-off's
power check adds the specification's IR figures for the twelve macros (2.0 mW for each
1R1W and 1.5 mW for each single-port macro, 20 mW
in all) to the Liberty's figure. The supply and the IR budget should be planned on sign-off's full-load total, 45.0 mW.

Scan
----

Scan is full, in 16 chains, each in one clock domain. In shift mode both clocks run
at 100 MHz with ``test_mode`` and ``scan_en`` high. ``scan_out`` is held low while
``scan_en`` is low. The scan flops have only an inverted output, so some chains
invert the pattern.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Inverting
   * - 0 to 12
     - ``core_clk``
     - 967 to 1,030
     - 1, 4, 5, 6, 9 and 12
   * - 13 to 15
     - ``fabric_clk``
     - 729 or 730
     - 13 and 14

A full load of the chains takes 1,030 shift cycles, about 10.3 us at 100 MHz. Chain n
runs from ``scan_in[n]`` to ``scan_out[n]``; its length is 1,014, 1,001, 1,026, 986,
1,003, 1,007, 1,023, 996, 1,030, 967, 1,028, 1,014, 1,001, 729, 729 and 730 for n = 0
to 15. The project's scan-shift check passed a pattern through every chain of the
routed netlist (15,284 flops and 387 lockup latches).

Memory self-test
----------------

The self-test is run over AHB-Lite. Software writes 1 to ``MBIST_CTRL`` (0x020),
which runs March C- over all twelve macros, then polls ``STATUS.CORE_READY`` (bit 0
of 0x004) until it is high, and reads ``MBIST_STATUS`` (0x024): bit 1 is done, bit 2
is fail and bits 27:16 name the first failing macro. The test takes at least 2,560
core cycles and the memory clear after it 256 more, about 3.1 us at 900 MHz. While
it runs, ``enq_ready`` and every ``deq_valid`` are low, and at its end the queues
are empty, as after a core reset.

SRAM models
-----------

The twelve macros are the platform's ``fakeregfile_128x64``, ``fakeram7_256x34``
and ``fakeram7_256x32``. They have a typical Liberty view only and no layout. The
block's timing at SS and FF therefore takes the typical macro timing with a
derate of 10% in place of the 5% OCV, and every macro arc in the timing models
rests on that view. Figures that rest on these views (the macro paths of the
models, the macro power and the IR drop) are estimates. The GDS contains the macros
as empty cells, so a chip-level DRC and LVS must treat them as black boxes until
real memories replace them.

Open items
----------

The block has not passed sign-off. Its open items, from the whole sign-off run and the
own checks on the result described above, are:

- Under full traffic spread over the banks, the enqueue and dequeue intervals reach
  2.015 and 2.016 cycles
  against at most 2.0 (specification, Bench figures).
- The mutant check catches 23 of 30 against 26.
- The block has 98,982 standard cells against the planned 50,000.

Setup (+10.2 ps at SS), hold at every corner (+2.9 ps at FF), power at idle and partial
load, slew, capacitance, routing,
DRC, LVS, port skew, clock slew and the port buffers pass.

Fixing any of these will change the netlist, the timing models, the SPEF and the
power reports. The outline is frozen at 370 x 92.5 um.
