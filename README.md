# pondweed-qm

pondweed-qm is the link-aggregation queue manager of one 400 Gb/s egress pipe of a
switch traffic manager. It keeps buffer handles from the buffer manager in 1,024
ordered buckets, serves each bucket on one of sixteen 25 Gb/s member ports round-robin,
and moves buckets whole to surviving members when a member fails or software rebalances
them, without reordering a flow. Its state lives in twelve ASAP7 SRAM macros, and its
table and status registers are on an AHB-Lite port in a second clock domain. The block
is one flat level, `pondweed_qm`, built in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts.

![Routed design](runs/release3.png)

The routed layout of the third release run, drawn from its GDS by
`scripts/layout_picture.py`: the twelve macros in one row against the north edge,
grouped by bank, and the standard cells below and between them. The macros are empty
cells, because the platform ships no layout for them.

**Status: not signed off.** The newest whole sign-off run is still the third release
run's (`runs/release3.rst`, RTL 4fcef90, flow of commit 5fdb900, GDS stage of ebbc060),
whose verdict is SIGNOFF FAIL with every failing check listed in `signoff/pending`. Its
detailed routing stopped after the router's first pass with 43,846 violations, and its
timing missed setup by 783 ps and hold by 122 ps in the channels between the macros,
where the port logic and its hold buffers crowded. The targets table below gives that
run's figures; "third release run" is that run, and its sign-off figures come from
`signoff run signoff/pondweed_qm.toml` on the tree of commit ebbc060.

Since then the design has had three rounds of RTL changes for the power-ratio check
(clock gates on the bank arbiters, the core half of `pq_cdc` and a narrower ring-manager
wake; a relink sweep that stops with no marker in the map and stage gates in the enqueue,
dequeue and bank arbiters, `runs/gating2.rst`; the ring manager gated by register group
and the failover table by its writes, `runs/gating3.rst`), a clock tree of smaller
buffers without dummy loads (`runs/clock_buffers.rst`), and a new floorplan, scan order
and clock-tree set-up. The third gating round is now routed to zero violations by the
detailed router (route_g3: the flow and RTL of commit aa2b359 with the routing stage of
commit 7433497), and its ECO stage was started; it has not been through a whole sign-off
run yet:

| Figure | Third release run | Second closure trial (`runs/closure2.rst`) | Second gating round (`runs/gating2.rst`) | Third gating round, smaller-buffer tree (`runs/gating3.rst`) |
|---|---|---|---|---|
| RTL | 4fcef90 | 668eca7 (new clock gates) | stage gates, stopped sweep | ring manager by group, table gate |
| clock tree cells | not read | not read | 3,579 (BUFx24 and 1,206 dummy loads) | 2,393 (BUFx8 to BUFx16f, no loads) |
| hold buffers of the tree stage | 7,466 | 2,472 | 4,121 | 1,218 |
| setup after the tree stage's repair | +0.1 ps | not read | +0.03 ps | +0.03 ps |
| idle and partial-load power, share of full load | 34.5%, 57.8% (routed) | 17.0%, 51.0% (tree stage) | 14.0%, 43.1% (tree stage) | 12.1%, 40.8% (tree stage) |
| detailed routing | first pass, 43,846 violations | not run | first pass, 20,915 violations, stopped at its budget | zero violations in five steps, 4 h 49 min on 15 threads (`runs/route_convergence.rst`); global route with no overflow, setup +0.26 ps and hold met |
| routed timing (extracted, flow constraints, one corner a session) | sign-off: -783 ps setup, -122 ps hold | not routed | not routed | setup -41.6 ps at SS (659 endpoints), hold -7.9 ps at FF (14), 100 pins over the slew limit at SS (worst 381 ps); `runs/eco_g3.rst` |

Detailed routing was the gate to everything else. A profile of the router shows four
fifths of a tile's time going into the costs of the cells' fixed shapes before anything
is routed, so every pass over the die costs about the same whatever it routes. The
routing stage (`flow/route.tcl`) therefore runs one first pass on tiles of 14 gcells and
then repair steps only, within a time budget. On the third gating round it reached zero
violations in five steps and 4 h 49 min on fifteen threads (16,539 after the first pass,
then 5,980, 107, 4 and 0), with no antenna violation. The first repair step, on the
first pass's own tile grid, took two hours and left most of the M6 markers (on the
second gating round's first pass most M6 markers had a clock net as one source); the
next, on a grid shifted by four gcells, took 5,980 to 107
(`runs/route_convergence.rst`).

## Targets and results

| Target | Bound | Measured | Run |
|---|---|---|---|
| core_clk setup at SS with OCV | slack >= 0 at sign-off; about -55 ps at placement | routed, sign-off: -783.3 ps, 1,867 of 31,699 endpoints (worst `enq_desc[3]` into `u_enqueue.in_desc[3]`); -313.7 ps at TT and -66.1 ps at FF; placement -95.2 ps, after the tree +0.1 ps (placement parasitics) | third release run, sign-off slack |
| fabric_clk setup at SS with OCV | slack >= 0 | met in the routed design, worst +166.3 ps (`HRDATA[16]`) | third release run, sign-off slack |
| hold at every corner | slack >= 0 | routed, sign-off: -122.2 ps at FF (57 endpoints), -75.9 ps at TT, -14.2 ps at SS, in both modes; the worst into the enqueue's skid registers | third release run, sign-off slack |
| pulse width | slack >= 0 | -161.3 ps at SS on 14 clock pins of the enqueue's skid registers, whose clock slew is 667 to 725 ps | third release run, sign-off slack |
| clock slew | at most 60 ps at the clock pins (SDC) | 667 ps worst, 502 of 15,234 pins over | third release run, sign-off clocks |
| clock arrival | port registers within 55.6 ps of the mean | 112.8 ps worst at SS (`u_enqueue.in_desc[15]`), 16 of 1,731 port registers over | third release run, sign-off clocks |
| slew and capacitance | Liberty's and the SDC's limits | 612 pins over the 320 ps slew limit at SS (worst 715 ps), one pin over its capacitance limit (53.5 of 46.1 fF) | third release run, sign-off electrical |
| routing, DRC, LVS | clean | detailed routing's first pass only: 43,846 violations; LVS finds 2,386 shorts. Third gating round: the router reports zero violations and no antenna violation; sign-off's routing, DRC and LVS checks not yet run on it | third release run, `runs/release3.rst`, sign-off lvs; route_g3 (`runs/route_convergence.rst`) |
| `enqueue_interval_cycles` | at most 2.0 | 2.007 (missed, pending, cause traced) | sign-off bench, workload; `runs/throughput.rst` |
| `dequeue_interval_cycles` | at most 2.0 | 2.005 (missed, pending, cause traced) | sign-off bench, workload; `runs/throughput.rst` |
| `relink_move_cycles` | at most 16 | 11.34 | sign-off bench, workload |
| `enqueue_to_eligible_cycles` | at most 8 | 7 | sign-off bench, latency |
| one-bank rate (review R10) | documented | 4.008 / 3.997 cycles | sign-off bench, flow |
| SLVT share | at most 25% of instances | 2.01% (2,116 of 105,174 cells) | `scripts/vt_share.tcl` on the third release run's `6_final.odb` |
| power at full load | recorded | 50.6 mW at TT on the workload run: standard cells 20.4 mW (clock 10.9), macros 30.2 mW from their Liberty | `signoff run --only power,ir` on the third release run at bbf46d6 |
| idle standard-cell power | at most 15% of full load | routed: 34.5% (missed), 7.3 mW, of which 5.4 mW is clock; tree stage of the third gating round with the smaller-buffer tree: 12.1%, 1.87 mW (clock 1.53) | `scripts/power_ratio.sh` on the third release run's routed netlist and SPEF, TT; on the gating3 run's tree stage (`runs/gating3.rst`) |
| partial-load standard-cell power | at most 40% of full load | routed: 57.8% (missed), 12.2 mW, of which 7.4 mW is clock; tree stage of the third gating round: 40.8% (missed by 0.12 mW), 6.33 mW (clock 3.08) against 15.51 mW at full load | same runs |
| SRAM enables low without an access | no violation | 0 violations on workload, partial and idle (RTL of 4fcef90) | `scripts/sram_enables.sh` |
| four-state reset | no unknown control output after reset | passes on the RTL and on the synthesised netlist | `scripts/fourstate.sh` |
| static IR drop | at most 2.4% at full load | 1.58% on VDD, 1.48% on VSS, fed at the 42 bump points a rail | `signoff run --only power,ir` on the third release run at bbf46d6 |
| utilisation | 52% at the start | 52% at floorplan, 59% of the core in the routed design (19,540 um2 of cells, taps and macros) | third release run |
| instances | about 50,000 | 90,824 placed (taps excluded), 105,174 routed, at RELINK_ENGINES = 6 (off plan, see `runs/sizing.rst`) | third release run |
| cells in the synthesised netlist | at most 1.5 times the limit's 100,000 | 93,027 (passes) | third release run, sign-off size |
| mutants | 85% of 30, 70% of 20 in control | 24 of 30 (80%, missed, pending) and 19 of 20 (95%) on the third gating round with the new bench test; 26 of 30 before the clock gates at 0a98403 | `signoff run --only mutants` at 5f40890; `runs/mutants.rst` |
| coverage | 90% of lines and branches | 98.3% of lines, 97.6% of branches, passes, in CI | sign-off coverage in the third release run's whole run |
| scan | 16 chains, one clock domain each | 16 chains, 15,196 of 15,196 scan flops, each pattern out after its length in 1,098 shift cycles on the routed netlist | `scripts/scan_shift.sh` on the third release run's `6_final.odb` |
| gate-level bench | the bench passes on the synthesised and the final netlist | passes on both, 24 of 24 items (each run from three random starts and from all ones) | third release run, sign-off gatesim |
| crossings | every crossing listed with its scheme | passes (8 of 8) on the routed netlist | third release run, sign-off crossings |

## What is closed and open

Closed: the specification, interface and review table; the two protocol models; the
full-size RTL with its reference model and testbench, which pass sign-off's lock,
design, bench and coverage checks; constraints for both modes; the flow to a routed
database (first routing pass) and GDS, through placement in CI; the bench on the
synthesised and the routed netlist of the third release run; coverage in CI; RTL freeze
and the outline; scan (16 chains, shifted through on the routed netlist, and now stitched
by clock gate with lockup latches); every clock-domain crossing listed and passing; the
static IR drop at the bumps (1.58%); the SLVT share; the equivalence of the routed netlist
with the synthesised one; a floorplan that keeps the channels and the centre gap free
and covers the whole core, which took the global-route timing from -699 ps to -1 ps; the
hand-off views and their read-back on the third release run's database.

Open (every failing sign-off item is listed in `signoff/pending`; the power ratio and
the clock slew are the project's own checks):

- Sign-off on a routed design: the third gating round is routed to zero violations by
  the router (route_g3), but no whole sign-off run has read it yet, so routing, DRC, LVS,
  slack, clocks, electrical, power and IR stay on the pending list with the third release
  run's figures. Timed with its extraction one corner at a time, it misses setup by
  41.6 ps at SS on 659 endpoints (the relink controller's walk stage and the dequeue's
  usable-slot table), hold by 7.9 ps at FF on 14, and the slew limit on 100 pins. The
  ECO stage's check had never run on the block and did not read its extraction into the
  timer, so it first saw +116.6 ps and -76.6 ps; it now reads a SPEF for each corner,
  repairs slew, setup and hold, and legalises only new and resized cells
  (`runs/eco_g3.rst`). Its repair met setup and hold with 68 hold buffers and 427 nets to
  route again, but its second detailed route reported 1,358,769 markers a third of the
  way through the incremental pass and was stopped. The same steps with five swapped
  buffers on routed window A ended with none, so the cause on the block is still open.
- Timing: on the third release run setup misses by 783 ps at SS and hold by 122 ps at FF,
  with clock slews up to 725 ps, in the channels between the macros. The closure trials
  keep those channels free of unrelated logic and meet setup and hold at global routing
  (-1.0 ps), but have not been routed, extracted or signed off.
- Clock slew: the tree is now built to 60 ps at SS. The second closure trial's tree still
  had 145 pins over with placement parasitics (worst 135 ps), on long upper and leaf nets.
  With clock wires over 40 um buffered after the tree, the third closure trial's tree has
  none over at TT (worst 50.8 ps) and one at SS (60.1 ps), for 87 ps more insertion delay
  and 1,150 more hold buffers (`runs/closure3.rst`). Not yet read on a routed design.
- Power: partial-load standard-cell power is 40.8% of full load at the tree stage of the
  third gating round with the smaller-buffer tree, against 40% (idle 12.1%, passes).
  Three attempts missed: the second round (43.1%), the smaller-buffer tree on it (41.9%)
  and the third round with that tree (40.8%). A quarter of partial load is clock that
  runs in every cycle, which includes the tree's BUFx16f buffers above the gates, so a
  smaller trunk buffer is the next change to try. On the routed design before its ECO,
  with its SPEF, partial load is 41.4% and idle 12.9% (`runs/eco_g3.rst`,
  `runs/gating3.rst`, `runs/clock_buffers.rst`).
- Throughput: the enqueue and dequeue intervals are 2.007 and 2.005 cycles in the
  workload's window, against at most 2.0. A fourth attempt merged the enqueue and
  dequeue updates of one bucket's queue word (2.0012 and 2.0030 over 20 seeds) but broke
  the single-flow rate and failed one moves seed, and its review found two serious
  faults in the rule as written, so it was not adopted (`runs/throughput.rst`).
- Mutants: 24 of 30 since the clock gates, against 26 (control logic 19 of 20 with the
  bench test that catches the third round's ring context refresh mutant). None of the six
  all-module survivors can be caught at the ports: one is equivalent, two only keep a clock running, one inverts a
  polarity that every reset realigns, one needs a race no port sequence aims at, and one
  answers a register access one core cycle later, inside the latency that the crossing
  allows (`runs/mutants.rst`).
- Size: about 91,500 placed cells against the planned 50,000. The count sits in the RTL
  (about 15,200 flops, including three 1,024-bit copies of the failover table), and no
  legal RELINK_ENGINES comes near it. Nothing was padded or cut.
- `make signoff` as one unbroken command from a clean checkout has not been run. It now
  runs the ECO stage (`flow/eco.tcl`, never run on the block), the whole sign-off run with
  the own checks beside it, and `make handoff` on the ECO stage's result. A second detailed
  route after an ECO redoes pin access and every tile, in the routing session or out of
  it (384 s against 516 s on a cropped window), so the ECO stage keeps a routed design that
  meets setup, hold, slew and capacitance as it is, and only a design that misses pays
  for a second route.
- Hand-off views: `make handoff` ran on the third release run's database, so the views
  are those of a design that is not signed off. The Liberty models carry the late
  clock-to-output only, so hold at the block's outputs must be timed with the netlist
  and SPEF (integration notes, Views).
- Not run on the third gating round yet: a whole sign-off run and the gate-level bench
  on its netlist. On its routed database before the ECO, the scan shift passes (16
  chains, 15,246 flops, 388 lockup latches, 1,127 shift cycles) and the SLVT share is
  0.84%; the four-state run passes on its RTL and synthesised netlist. Its unit tests, bench (12 of 12, intervals
  unchanged), coverage (98.3% and 97.6%), SRAM-enable check and the protocol models pass.
- The stopped relink sweep now has a review of its own (design review rows S1 to S6),
  the rule stated exactly in the specification (Sweep), two copies of the relink
  protocol model with the sweep on the engines and its stop (6,465,544 and 1,172,032
  states, planted faults 9 to 12 caught, fault 11 only at three buckets), and a longer
  `longstall` run that holds a marker for three sweep passes and checks its clearing
  bound, which a mutant counting every sweep read as clean fails. Rows S2 and S4 (a
  restart and an addition in one cycle, owed sweeps while the map is clean) have no test
  yet. The bench now takes 49 s against sign-off's 40 s guide (44 s before).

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
The function checks and the flow run side by side. It passed (4 passed, 0 failed) in
34 minutes (2,024 s) on 15 cores on a clean clone of commit aa2b359 with an empty HOME,
while a routing trial on five threads and a tree trial on three shared the machine. The
mutant check is open at 24 of 30 under its pending row, so the function run ends
SIGNOFF PARTIAL. Of the later commits, CI reaches only the longer `longstall` run: with
it, sign-off's lock, design and bench checks (16 of 16 bench items) and coverage (98.3%
of lines, 97.6% of branches) passed on one thread each, and the whole CI passed (4 passed,
0 failed, 2,287 s) on a clean clone of commit d88fe59 with an empty HOME, beside the ECO
stage's run. The commits after d88fe59 change only run records, the README and the
pending list.

`make signoff` builds the design from a clean checkout to GDS, runs the ECO stage on the
routed database, the whole `signoff run signoff/pondweed_qm.toml` on its result, the
project's own checks and the hand-off views. A stage is redone only when the checksum of
its scripts, sources or settings changes, so a new checkout over a kept build folder
starts where its inputs changed. With the router's first pass only, the third release
run took, from its logs: synthesis 7 minutes, floorplan 4, placement 23 and the clock
tree with its repair 35 (eleven threads); global routing with its repair 92 (fourteen);
the detailed router's first pass and fill 131 (fifteen); the final report and GDS 13.
That is about five hours to GDS. The whole sign-off run on eight jobs took 59 minutes,
and the own checks, beside it, 41 minutes. The routing stage now runs to zero
violations in steps within `ROUTE_BUDGET_MIN` (420 minutes by default), which took
4 h 49 min on fifteen threads for the third gating round. With the ECO stage's second
route on top, `make signoff` from a clean checkout does not fit in one eight-hour session
and has not been run as one command.

Required tools, as installed on the project's machine: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and, outside CI, rumur for the protocol models.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stages to GDS, each rebuilt only when its inputs or its settings change; `route` stops within `ROUTE_BUDGET_MIN` into a partial database and resumes from it |
| `make signoff` | the ECO stage, the whole sign-off run on its result, `make own-checks` on the same results, then `make handoff` |
| `make eco` | timing ECO on the routed database into the `_eco` variant, then its final stage (written, not run yet) |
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
