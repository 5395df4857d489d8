# pondweed-qm

pondweed-qm is the link-aggregation queue manager of one 400 Gb/s egress pipe of a
switch traffic manager. It keeps buffer handles from the buffer manager in 1,024
ordered buckets, serves each bucket on one of sixteen 25 Gb/s member ports round-robin,
and moves buckets whole to surviving members when a member fails or software rebalances
them, without reordering a flow. Its state lives in twelve ASAP7 SRAM macros, and its
table and status registers are on an AHB-Lite port in a second clock domain. The block
is one flat level, `pondweed_qm`, built in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts.

![Placed design](runs/placement.png)

The picture is still the `final` placement of `runs/` (360 x 90 um, RTL 7d76749), since
the release run has no GDS for `scripts/layout_picture.py` to draw: the twelve
macros in one row against the north edge, grouped by bank, with the pin edges of two
macros facing each channel, and the standard cells below them.

**Status: not signed off.** The RTL is frozen at commit 4fcef90 and meets the placed
timing target. The release run of that RTL (flow of commit 1ee225e, ten threads) has
passed placement, the clock tree with its repair at both corners, and global routing
with no overflow, but detailed routing left 51,990 violations after its first pass (62
minutes), mostly on M2 and M3, and was not converging. There is therefore no routed
database, GDS, routed timing or whole sign-off run yet (`runs/release.rst`). Figures
below name their run.

## Targets and results

| Target | Bound | Measured | Run |
|---|---|---|---|
| core_clk setup at SS with OCV | slack >= 0 at sign-off; about -55 ps at placement | placement -44.2 ps WNS, -3.0 ns TNS (272 endpoints); after the tree and its repair -1.1 ps WNS, -2.2 ps TNS (placement parasitics); routed: not yet | release run `base` |
| fabric_clk setup at SS with OCV | slack >= 0 | met at placement and after the tree | release run `base` |
| hold at FF | slack >= 0 | +2.0 ps after the tree and 7,552 hold buffers (placement parasitics); routed: not yet | release run `base` |
| clock arrival | port registers within 55 ps of the mean (sign-off's clocks check) | core 398 to 548 ps (150 ps spread), fabric 255 to 331 ps, after the tree; port registers not judged yet | release run `base`, `runs/clock_tree.rst` |
| `enqueue_interval_cycles` | at most 2.0 | 2.008 (missed, pending, cause traced) | sign-off bench, workload; `runs/throughput.rst` |
| `dequeue_interval_cycles` | at most 2.0 | 2.006 (missed, pending, cause traced) | sign-off bench, workload; `runs/throughput.rst` |
| `relink_move_cycles` | at most 16 | 11.25 | sign-off bench, workload |
| `enqueue_to_eligible_cycles` | at most 8 | 7 | sign-off bench, latency |
| one-bank rate (review R10) | documented | 3.995 / 4.005 cycles | sign-off bench, flow |
| SLVT share | at most 25% of instances | 0.61% (614 of 101,468) after the tree | `scripts/vt_share.tcl` on release `4_cts.odb` |
| idle standard-cell power | at most 15% of full load | 9.6% (old estimate: placement of 06:09 without a clock tree, typical corner); not redone on this RTL | `scripts/power_ratio.sh` |
| partial-load standard-cell power | at most 40% of full load | 39.4% (same old estimate); not redone on this RTL | `scripts/power_ratio.sh` |
| SRAM enables low without an access | no violation | 0 violations on workload, partial and idle (RTL of 4fcef90) | `scripts/sram_enables.sh` |
| four-state reset | no unknown control output after reset | passes on the RTL and on the release netlist | `scripts/fourstate.sh` |
| static IR drop | at most 2.4% at full load (3% at 1.25 times) | 1.66% at 1.25 times an estimated full load (old estimate from cell counts, not the bench) | `scripts/ir_estimate.tcl` |
| starting utilisation | 52% | 53.8% at floorplan, 53.4% after placement, 59.1% after the tree and hold repair | release run `base` |
| instances | about 50,000 | 90,165 placed (taps excluded), 101,480 after the tree and hold repair, at RELINK_ENGINES = 6 (off plan, see `runs/sizing.rst`) | release run `base` |
| cells in the synthesised netlist | at most 1.5 times the limit's 100,000 | 93,616 (passes) | sign-off size check on the release netlist |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%) and 17 of 20 (85%), passes | sign-off mutants on a clean clone of 9f17b70 |
| coverage | 90% of lines and branches | 98.3% of lines, 97.6% of branches, passes, in CI | sign-off coverage on a clean clone of 9f17b70 |
| scan | 16 chains, one clock domain each | 16 chains, 15,196 of 15,196 scan flops, none ending on a synchroniser's first stage | floorplan check and crossings check on the release run |
| crossings | every crossing listed with its scheme | passes (8 of 8) on the release netlist after the tree | sign-off crossings |

## What is closed and open

Closed: the specification, interface and review table; the two protocol models; the
full-size RTL with its reference model and testbench, which pass sign-off's lock,
design, bench, coverage and mutant checks; constraints for both modes; the flow through
placement, checked in CI; the placed timing target (-44.2 ps against about -55 ps, see
`runs/placement_closure.rst`); the clock tree set-up (`runs/clock_tree.rst`); every
clock-domain crossing listed and passing; the project's own checks listed above.

Open, and listed in `signoff/pending` where sign-off judges them:

- Routing and sign-off: the release run's detailed routing did not converge (51,990
  violations after the first pass, 15,354 of them M2 end-of-line keep-outs and 5,758
  M2 shorts). Global routing reached no overflow at 33% use with the platform's uniform
  0.25 adjustment, which leaves M2 as open to global routes as the upper layers, and the
  cells abut with no padding at 59% of the core. There is no GDS, routed timing, DRC,
  LVS, power or IR figure of this RTL, and no whole sign-off run. Read with
  global-route parasitics and without the repair after global routing (left out for its
  run time), setup was -253 ps, for the ECO stage (`make eco`, written, not run yet).
  One routability trial (`route2`: the 52% outline, global-route adjustments of 0.5 on
  M2 and 0.35 on M3, one site of placement padding) did not converge in global routing
  and was stopped (`runs/release.rst`).
- Throughput: the enqueue and dequeue intervals are 2.008 and 2.006 cycles in the
  workload's window, against at most 2.0. Most of the loss is the bucket lock between
  an enqueue and a dequeue of one bucket; three changes were tried and none reached 2.0
  on both sides (`runs/throughput.rst`).
- Size: about 90,000 placed cells against the planned 50,000. The count sits in the RTL
  (about 15,200 flops, including three 1,024-bit copies of the failover table), and no
  legal RELINK_ENGINES comes near it. Nothing was padded or cut.
- Power: the idle and partial-load ratios are old estimates from a placement without a
  clock tree. The bank arbiters have no clock gates, and the partial ratio was 0.6
  points under its bound.
- Clock tree: the builder's tree, trimmed and with sized gates, not a trunk of our own
  (specification, Clock tree). Hold repair took 7,552 buffers (3% of the
  area) after the scan chains were stitched again by clock branch.
- Hand-off views: `make handoff` is written; the Liberty models would still count the
  clock port's driving cell into their arcs.
- The pipeline model was listed as not covering the ring manager's take stage register,
  and that has not been rechecked since the RTL changes that followed.
- The self-test length, the member FIFO's stale word while `deq_valid` is low and two
  races are left as mutant survivors with their reasons in `runs/mutants.rst`.

## RTL freeze and outline

The RTL is frozen at commit 4fcef90, the RTL of the release run. A later RTL change
needs a reason from a report, a review finding or a failing test, and says which.

The release run's floorplan holds 12,823 um2 of standard cells (after the scan swap),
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
It passed in 17 minutes (997 s) on 15 cores on a clean clone of commit e7688aa with an
empty HOME.

`make signoff` builds the design from a clean checkout to GDS, runs the whole `signoff
run signoff/pondweed_qm.toml` on it and then the project's own checks. On ten threads the release run took 18 minutes to placement, 16 for the clock tree
and its repair and 10 for global routing; detailed routing took over an hour and had not
ended at this commit.

Required tools, as installed on the project's machine: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and, outside CI, rumur for the protocol models.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages to GDS, each rebuilt only when its inputs or its settings change |
| `make signoff` | the whole sign-off run on the routed design, then `make own-checks` on the same results |
| `make eco` | timing ECO on the routed database into the `_eco` variant, then its final stage (written, not run yet) |
| `make handoff` | GDS, netlist, SPEF, SDC, abstract LEF, a Liberty model for each corner and the power reports |
| `make bench` | sign-off's lock, design and bench checks |
| `make unit` | unit tests of the periphery (bank arbiter, self-test, registers, crossing) |
| `make model` | the two Murphi models (rumur), outside CI |
| `make own-checks` | the project's own checks: four-state reset, SRAM enables, power ratios, SLVT share, scan shift |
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
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, run records, the layout picture |
