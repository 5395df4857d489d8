# pondweed-qm

pondweed-qm is the link-aggregation queue manager of one 400 Gb/s egress pipe of a
switch traffic manager. It keeps buffer handles from the buffer manager in 1,024
ordered buckets, serves each bucket on one of sixteen 25 Gb/s member ports round-robin,
and moves buckets whole to surviving members when a member fails or software rebalances
them, without reordering a flow. Its state lives in twelve ASAP7 SRAM macros, and its
table and status registers are on an AHB-Lite port in a second clock domain. The block
is one flat level, `pondweed_qm`, built in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts.

![Routed design](runs/route_g3.png)

The routed third gating round (route_g3), drawn from its database by
`scripts/layout_view.py`: cell density in green, the twelve macros in one row against the
north edge with the six channels and the centre gap, the enqueue pins in red on the north
edge, the member pins on the south edge and the AHB and scan pins on the west edge.

**Status: not signed off.** The newest whole sign-off run is on route_g3 after its ECO
stage (`runs/signoff_eco5.rst`: route_g3 from the flow and RTL of commit aa2b359 with the
routing stage of commit 7433497, the ECO stage of commit 60fdb3c, and `make signoff` on
the tree of commit 78d7967). Its verdict is SIGNOFF FAIL, and its only failed item is the
pending row of the clocks check, under which nothing fails any more (the row is now
removed; on the same results the verdict would be SIGNOFF OPEN). Routing, DRC, LVS,
clocks (port skew 43.6 ps at SS against 55.6, clock slew), hold at every corner, pulse
width, the port buffers, capacitance, placement, structure, design, crossings, grid,
parasitics, corners, equivalence, the bench, power, IR, macros, coverage, exceptions,
constraints, the SDC and the gate-level bench pass. Open under their pending rows: setup
by 24.6 ps at SS on 184 endpoints, 24 pins of one net over the slew limit at FF, the
mutant check (24 of 30) and the two interval goals; of the own checks, partial-load
power (41.3% against 40%). The targets table below gives that run's figures unless a
row names another run.

The ECO stage (`flow/eco.tcl`) repairs the slack, slew, port-buffer, clock-slew and
port-skew misses on the routed database and routes the changed nets again
(`runs/eco_g3.rst`). Its fifth route, on route_g3, reached zero violations in 2 h 38 min
of routing steps on fourteen threads, and its own reading after the route gives setup
-24.6 ps at WC (from -41.6), hold +0.9 ps (from -7.9) and 24 pins over the slew limit
(from 109), all on one 96-load net. The causes of the failed routes before it were found
and dealt with one at a time: extraction in the ECO session rewrote the routed wires (the
stage now extracts in a session of its own); a repair step stops on DRT-1231 at a pin of
an unchanged cell (`engine_eval_marker[37]` SE) whose access point lies outside the
tile's route box (the step is logged and the next, on another grid, goes on); and the
fourth route's loss to -222.6 ps came from the repair itself, which used HB1xp67 delay
cells as repeaters because the session did not bar the flow's dont-use cells, and timed
the nets it changed on wire-load models (its repaired database already read -225.2 ps
before routing). The stage now bars those cells, makes a placement estimate under the
SPEF, and places an output port's buffer at its driver. The whole sign-off run on the
fifth route's result read setup -24.6 ps at SS and hold +0.9 ps at FF, as the stage's
own reading did.

Since the third release run (SIGNOFF FAIL, `runs/release3.rst`) the design has had three
rounds of RTL changes for the power-ratio check (clock gates on the bank arbiters, the
core half of `pq_cdc` and a narrower ring-manager wake; a relink sweep that stops with no
marker in the map and stage gates in the enqueue, dequeue and bank arbiters,
`runs/gating2.rst`; the ring manager gated by register group and the failover table by
its writes, `runs/gating3.rst`), a clock tree of smaller buffers without dummy loads
(`runs/clock_buffers.rst`), a new floorplan, scan order and clock-tree set-up, and a
routing stage that reaches zero violations:

| Figure | Third release run | Second gating round (`runs/gating2.rst`) | Third gating round, routed (route_g3) |
|---|---|---|---|
| clock tree cells | not read | 3,579 (BUFx24 and 1,206 dummy loads) | 2,859 buffers and 418 gates (specification, Clock tree) |
| hold buffers | 7,466 (tree stage) | 4,121 (tree stage) | 3,463 (routed) |
| idle and partial-load power, share of full load | 34.5%, 57.8% (routed) | 14.0%, 43.1% (tree stage) | 12.9%, 41.4% (routed, whole-run netlist and SPEF) |
| detailed routing | first pass, 43,846 violations | first pass, 20,915 violations, stopped | zero violations in five steps, 4 h 49 min on 15 threads; sign-off's routing and LVS pass |
| sign-off slack | setup -783 ps, hold -122 ps, pulse width -161 ps | not routed | setup -41.6 ps at SS, hold -7.9 ps at FF, pulse width passes |

Detailed routing was the gate to everything else. A profile of the router shows four
fifths of a tile's time going into the costs of the cells' fixed shapes before anything
is routed, so every pass over the die costs about the same whatever it routes. The
routing stage (`flow/route.tcl`) therefore runs one first pass on tiles of 14 gcells and
then repair steps only, within a time budget. On the third gating round it reached zero
violations in five steps (16,539 after the first pass, then 5,980, 107, 4 and 0), with no
antenna violation (`runs/route_convergence.rst`).

## Targets and results

| Target | Bound | Measured | Run |
|---|---|---|---|
| core_clk setup at SS with OCV | slack >= 0 at sign-off; about -55 ps at placement | routed, sign-off: -24.6 ps at SS in func, 184 of 32,224 endpoints miss by 1.58 ns in all (worst `deq_lock_bucket[1]` to `g_bank[0].u_queue_arb.entry_data[1][60]`); shift and the TT and FF corners pass (route_g3 before the ECO: -41.6 ps, 659 endpoints) | ECO result, sign-off slack (`runs/signoff_eco5.rst`) |
| fabric_clk setup at SS with OCV | slack >= 0 | met; +137.9 ps in the one-corner reading of the same extraction | route_g3, sign-off slack; `runs/eco_g3.rst` |
| hold at every corner | slack >= 0 | passes: +0.9 ps at FF, +5.7 ps at TT, +13.6 ps at SS, func and shift (route_g3 before the ECO: -7.9 ps at FF) | ECO result, sign-off slack |
| pulse width | slack >= 0 | passes | ECO result, sign-off slack |
| clock slew | at most 60 ps at the clock pins (SDC) | passes: sign-off's item 43.4 ps at TT; the own check over every tree pin 47.7 ps at TT and 55.0 ps at SS, none over (route_g3 before the ECO: 17 tree pins over, worst 93.3 ps) | ECO result, sign-off clocks; `scripts/clock_slew.tcl` (specification, Clock tree) |
| clock arrival | port registers within 55.6 ps of the mean | passes: 43.6 ps worst at SS (`g_member[9].u_port_rst_sync.stage2` at 539.8 ps, mean 496.2 ps), none of 1,730 over; 34.3 ps at TT, 29.1 ps at FF (route_g3 before the ECO: 65.2 ps, 150 over) | ECO result, sign-off clocks |
| slew and capacitance | Liberty's and the SDC's limits | 24 pins over the 320 ps slew limit at FF, all loads of one 96-load net (worst 331 ps; SS 318.8 and TT 317.9 ps pass); capacitance passes; every port buffered (route_g3 before the ECO: 100 slew pins at SS, 17 ports without a buffer) | ECO result, sign-off electrical |
| routing, DRC, LVS | clean | routing passes (zero violations, no antenna violation), LVS passes; DRC passes (74 of the die's 370 windows drawn by sign-off; 75,175 markers in 17 rules that stock blocks break too, not judged) | ECO result, sign-off routing, lvs, drc |
| `enqueue_interval_cycles` | at most 2.0 | 2.007 (missed, pending, cause traced) | sign-off bench, workload; `runs/throughput.rst` |
| `dequeue_interval_cycles` | at most 2.0 | 2.005 (missed, pending, cause traced) | sign-off bench, workload; `runs/throughput.rst` |
| `relink_move_cycles` | at most 16 | 11.34 | sign-off bench, workload |
| `enqueue_to_eligible_cycles` | at most 8 | 7 | sign-off bench, latency |
| one-bank rate (review R10) | documented | 4.008 / 3.997 cycles | sign-off bench, flow |
| SLVT share | at most 25% of instances | 0.91% (887 of 97,664 cells) | `scripts/vt_share.tcl` on the ECO result's `6_final.odb` |
| power at full load | recorded | 45.8 mW at TT on the workload run (standard cells 16.8 mW, of which clock 7.3; macros from their Liberty and the specification's IR figures) | ECO result, sign-off power; `scripts/power_ratio.sh` for the split |
| idle standard-cell power | at most 15% of full load | 12.8%, 2.15 mW (clock 1.79) of 16.78 mW | `scripts/power_ratio.sh` on the ECO result's final netlist and SPEF, TT |
| partial-load standard-cell power | at most 40% of full load | 41.3% (missed, pending after three attempts), 6.94 mW (clock 3.59) | same run |
| SRAM enables low without an access | no violation | 0 violations on workload, partial and idle on the RTL of route_g3 | `scripts/sram_enables.sh` |
| four-state reset | no unknown control output after reset | passes on the RTL and on route_g3's synthesised netlist | `scripts/fourstate.sh` |
| static IR drop | at most 2.4% at full load | 1.28% on VDD (8.96 mV), 1.29% on VSS (9.02 mV), fed at the 42 bump points a rail | ECO result, sign-off ir |
| utilisation | 52% at the start | 52% at floorplan; 56.9% of the core in route_g3 (14,576 um2 of cells, 142 um2 of taps, 4,028 um2 of macros) | route_g3, `scripts/asbuilt.tcl` |
| instances | about 50,000 | 97,664 standard cells besides taps and fill in the ECO result (97,549 in route_g3), at RELINK_ENGINES = 6 (off plan, see `runs/sizing.rst`) | ECO result, `scripts/vt_share.tcl` |
| cells in the synthesised netlist | at most 1.5 times the limit's 100,000 | 92,852 (passes) | route_g3, sign-off size |
| mutants | 85% of 30, 70% of 20 in control | 24 of 30 (80%, missed, pending; 3 others proved equivalent) and 19 of 20 (95%) in control | route_g3, sign-off mutants; `runs/mutants.rst` |
| coverage | 90% of lines and branches | passes (3 of 3 items), in CI and in the whole run | route_g3, sign-off coverage |
| scan | 16 chains, one clock domain each | 16 chains, 15,246 flops and 388 lockup latches, each pattern out after its length in 1,127 shift cycles on the routed netlist | `scripts/scan_shift.sh` on the ECO result's `6_final.odb` |
| gate-level bench | the bench passes on the synthesised and the final netlist | passes on both, 24 of 24 items (each run from three random starts and from all ones) | ECO result, sign-off gatesim |
| crossings | every crossing listed with its scheme | passes (8 of 8) on the routed netlist | route_g3, sign-off crossings |

## What is closed and open

Closed: the specification, interface and review table; the two protocol models; the
full-size RTL with its reference model and testbench, which pass sign-off's lock,
design, bench and coverage checks; constraints for both modes; the flow from synthesis
to a GDS with the detailed routing converged, through placement in CI; sign-off's
routing, DRC and LVS checks on route_g3 and on its ECO result; on the ECO result also
sign-off's clocks (port skew and clock slew), hold at every corner, pulse width, port
buffers and capacitance, and the own clock-slew check over every tree pin; placement,
structure, crossings, grid, parasitics, corners, equivalence, macros, power and static
IR in the same whole runs; coverage in CI;
RTL freeze and the outline; scan (16 chains by clock gate with lockup latches, shifted
through on the routed netlist); SLVT share; SRAM enables; four-state reset.

Open (every failing sign-off item is listed in `signoff/pending`; the power ratio is
the project's own check):

- Timing and electrical after the ECO stage: setup -24.6 ps at SS on 184 endpoints
  (bank 0's queue arbiter entry data from `deq_lock_bucket[1]`, and
  `u_dequeue.d1_member[0]` to `u_relink_ctrl.cmd_count[4]`), and 24 pins of one 96-load
  net over the slew limit at FF (331 ps against 320). The ECO repair had read +3.1 ps on
  the setup paths before its route, so about 28 ps went between the placement estimate
  of the changed nets and their routed wires; the slew net needs its loads split by
  location (`runs/signoff_eco5.rst`, `runs/eco_g3.rst`). A next ECO round starts from
  this result's own extraction.
- Power: partial-load standard-cell power is 41.3% of full load after the ECO stage
  against 40% (41.4% on route_g3; idle 12.8%, passes). Three attempts missed (43.1%, 41.9% and 40.8% at the tree stage).
  A quarter of partial load is clock that runs in every cycle, including the tree's
  BUFx16f buffers above the gates (`runs/gating3.rst`, `runs/clock_buffers.rst`).
- Throughput: the enqueue and dequeue intervals are 2.007 and 2.005 cycles in the
  workload's window, against at most 2.0. A fourth attempt merged the enqueue and
  dequeue updates of one bucket's queue word (2.0012 and 2.0030 over 20 seeds) but broke
  the single-flow rate and failed one moves seed, and its review found two serious
  faults in the rule as written, so it was not adopted (`runs/throughput.rst`).
- Mutants: 24 of 30 since the clock gates, against 26 (control logic 19 of 20 with the
  bench test that catches the third round's ring context refresh mutant). None of the six
  all-module survivors can be caught at the ports: one is equivalent, two only keep a
  clock running, one inverts a polarity that every reset realigns, one needs a race no
  port sequence aims at, and one answers a register access one core cycle later, inside
  the latency that the crossing allows (`runs/mutants.rst`).
- Size: 97,664 standard cells after the ECO stage (97,549 in route_g3) against the planned 50,000. The count sits in
  the RTL (about 15,200 flops, including three 1,024-bit copies of the failover table),
  and no legal RELINK_ENGINES comes near it. Nothing was padded or cut.
- `make signoff` as one unbroken command from a clean checkout has not been run, and
  does not fit one working session: routing alone took 4 h 49 min on fifteen threads and
  the ECO stage about another three hours. Release 1.0 is not declared.
- Hand-off views: `make signoff` built the views of the ECO result and their read-back
  passed (`runs/handoff_eco5.rst`, HANDOFF_CHECK PASS, slack equal to sign-off's at every
  corner). The integration notes take the ECO result's arrivals and open items; their
  power, IR and scan figures are still route_g3's. `signoff run --release` has not been
  run, and release 1.0 is not declared.
- The stopped relink sweep has a review of its own (design review rows S1 to S6), the
  rule stated exactly in the specification (Sweep), two copies of the relink protocol
  model with the sweep on the engines and its stop, and a longer `longstall` run. Rows S2
  and S4 (a restart and an addition in one cycle, owed sweeps while the map is clean)
  have no test yet. The bench takes 49 s against sign-off's 40 s guide.

## RTL freeze and outline

The RTL was frozen at commit 4fcef90, the RTL of the release runs. Three rounds of
changes followed for the power-ratio check, each with the power ratio's figures as its
reason: clock gates on the bank arbiters and the core half of `pq_cdc`, a ring-manager
wake that follows only its own work and a usable-slot table that reloads only on a
change (merged at 668eca7); a relink sweep that stops with no marker in the map and stage
gates in the enqueue, dequeue and bank arbiters (merged at 2a0c587); and the ring manager
gated by register group with the failover table gated by its writes (merged at 893f8ef). A later RTL change needs a reason from a report, a review
finding or a failing test, and says which.

The first release run's floorplan holds 12,823 um2 of standard cells (after the scan swap),
about 125 um2 of taps and 4,028 um2 of macros, 16,976 um2 in all. At 52% that needs a
core of 32,647 um2. With the present margins (1.08 um on three sides, 1.44 um at the
top) and the core top on the 2.16 um row and M4 track grid, the 4:1 outline that gives
it is a die of 370 x 92.5 um (34,225 um2), with a core of 367.84 x 89.64 um at 51.5%.
The flow uses this outline from the second release run on. The first used 360 x 90 um
(32,400 um2), where it started at 53.8%.

## Building and testing

The test command is `bash .ci/run`. It runs the unit tests, `signoff run
signoff/pondweed_qm.toml --only lock,design,bench,coverage,mutants`, the flow through
placement (`make ci-flow`) with its own checks and `signoff run --early` on the placed
database, and the floorplan and scan rule check (`make check-floorplan FLOW_VARIANT=ci`).
The function checks and the flow run side by side. The mutant check is open at 24 of 30
under its pending row, so the function run ends SIGNOFF PARTIAL. CI passed (4 passed,
0 failed) in 1,728 s on 15 cores on a clean clone of commit 3344a14 with an empty HOME,
beside the whole sign-off run of route_g3 on three jobs, in 2,050 s on the landing
of commit 262d4fc, and in 2,148 s on a clean clone of commit 256c0b2 with an empty HOME,
beside the ECO stage's detailed routing on fifteen threads, and in 2,581 s on a clean
clone of commit aaa57e9 with an empty HOME, at the lowest priority beside the ECO stage
on fourteen threads, and in 1,774 s on a clean clone of commit c31edef with an empty
HOME after the ECO result's sign-off. The later commits change run records and the
README.

`make signoff` builds the design from a clean checkout to GDS, runs the ECO stage on the
routed database, the whole `signoff run signoff/pondweed_qm.toml` on its result, the
project's own checks and the hand-off views. A stage is redone only when the checksum of
its scripts, sources or settings changes, so a new checkout over a kept build folder
starts where its inputs changed. With the router's first pass only, the third release
run took, from its logs: synthesis 7 minutes, floorplan 4, placement 23 and the clock
tree with its repair 35 (eleven threads); global routing with its repair 92 (fourteen);
the detailed router's first pass and fill 131 (fifteen); the final report and GDS 13.
That is about five hours to GDS. The whole sign-off run on eight jobs took 59 minutes then,
and on three jobs for route_g3, beside CI and other runs, about 2 h 30 min
(the mutant check ended at 8,901 s). The routing stage now runs to zero
violations in steps within `ROUTE_BUDGET_MIN` (420 minutes by default), which took
4 h 49 min on fifteen threads for the third gating round. The ECO stage took 3 h 19 min
on fourteen threads (about 12 minutes to the repaired database, 2 h 38 min of routing steps, then
extraction, the final stage and GDS), and `make signoff` after it 67 minutes for the
whole sign-off run on eleven jobs, then the clock slew check and the hand-off views.
From a clean checkout that is about eleven hours, more than one eight-hour session, and
it has not been run as one command.

Required tools, as installed on the project's machine: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and, outside CI, rumur for the protocol models.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stages to GDS, each rebuilt only when its inputs or its settings change; `route` stops within `ROUTE_BUDGET_MIN` into a partial database and resumes from it |
| `make signoff` | the ECO stage, the whole sign-off run on its result, `make own-checks` on the same results, then `make handoff` |
| `make eco` | extraction in a session of its own, then the timing ECO on the routed database into the `_eco` variant (clock-net split, delay buffers out above late port registers, port buffers, slew, setup and hold repair, second route), then its final stage; its fifth route on route_g3 reached zero violations (`runs/eco_g3.rst`) |
| `make handoff` | GDS, netlist, SPEF, SDC, abstract LEF, a Liberty model for each corner and the power reports, then `make handoff-check` |
| `make handoff-check` | reads the hand-off views back: LEF and GDS in KLayout, the models and the netlist with SPEF in sta |
| `make bench` | sign-off's lock, design and bench checks |
| `make unit` | unit tests of the periphery (bank arbiter, self-test, registers, crossing) |
| `make model` | the two Murphi models (rumur), outside CI |
| `make own-checks` | the project's own checks: four-state reset, SRAM enables, power ratios, SLVT share, scan shift, clock-tree slew at every corner in both modes |
| `make check-floorplan` | outline, utilisation, keep-outs, pin sides, macro order and orientation, routing layers, chains |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pondweed_qm.sv` is the top |
| `macros/` | behavioural model of the 1R1W register-file macro |
| `tb/` | self-checking testbench and its reference model |
| `tests/unit/`, `tests/cases/` | unit tests, and inputs the checks are seen to fail on |
| `model/` | Murphi models of the relink protocol and the pipeline |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | ORFS configuration and the hook scripts: synthesis, floorplan, pins, power grid, scan, clock tree, ECO |
| `scripts/` | the project's own checks, the early IR estimate and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes for the top level |
| `runs/` | table of runs, run records, the layout picture |
