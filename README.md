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
timing target. Two release runs of that RTL have passed placement, the clock tree with
its repair at both corners, and global routing with no overflow, but in both the first
pass of detailed routing left tens of thousands of violations on M2 and M3 where the
cells' pins are reached (51,990 in 62 minutes, then 45,606 in 104 minutes on the frozen
outline with padded cells), and neither run reached a routed database. There is
therefore no GDS, routed timing or whole sign-off run yet (`runs/release.rst`,
`runs/release2.rst`). Figures below name their run; "second release run" is the run of
`runs/release2.rst` (flow of commit 0d1b01a, twelve threads).

## Targets and results

| Target | Bound | Measured | Run |
|---|---|---|---|
| core_clk setup at SS with OCV | slack >= 0 at sign-off; about -55 ps at placement | placement -44.2 ps (first release run) and -58.1 ps (second, padded cells); after the tree and its repair +0.1 ps (placement parasitics); with global-route parasitics -255.1 ps, and +0.1 ps after a repair trial on that database; routed: not yet | second release run |
| fabric_clk setup at SS with OCV | slack >= 0 | met at placement and after the tree | first release run |
| hold at FF | slack >= 0 | the 15 ps repair margin met after the tree with 7,144 hold buffers (placement parasitics); routed: not yet | second release run |
| clock arrival | port registers within 55 ps of the mean (sign-off's clocks check) | core 398 to 548 ps (150 ps spread), fabric 255 to 331 ps, after the tree; port registers not judged yet | release run `base`, `runs/clock_tree.rst` |
| `enqueue_interval_cycles` | at most 2.0 | 2.008 (missed, pending, cause traced) | sign-off bench, workload; `runs/throughput.rst` |
| `dequeue_interval_cycles` | at most 2.0 | 2.006 (missed, pending, cause traced) | sign-off bench, workload; `runs/throughput.rst` |
| `relink_move_cycles` | at most 16 | 11.25 | sign-off bench, workload |
| `enqueue_to_eligible_cycles` | at most 8 | 7 | sign-off bench, latency |
| one-bank rate (review R10) | documented | 3.995 / 4.005 cycles | sign-off bench, flow |
| SLVT share | at most 25% of instances | 0.77% (777 of 101,454) after global routing | `scripts/vt_share.tcl` on the second release run's `5_1_grt.odb` |
| idle standard-cell power | at most 15% of full load | 9.6% (old estimate: placement of 06:09 without a clock tree, typical corner); not redone on this RTL | `scripts/power_ratio.sh` |
| partial-load standard-cell power | at most 40% of full load | 39.4% (same old estimate); not redone on this RTL | `scripts/power_ratio.sh` |
| SRAM enables low without an access | no violation | 0 violations on workload, partial and idle (RTL of 4fcef90) | `scripts/sram_enables.sh` |
| four-state reset | no unknown control output after reset | passes on the RTL and on the release netlist | `scripts/fourstate.sh` |
| static IR drop | at most 2.4% at full load (3% at 1.25 times) | 1.66% at 1.25 times an estimated full load (old estimate from cell counts, not the bench) | `scripts/ir_estimate.tcl` |
| starting utilisation | 52% | 52% at floorplan, 51.3% after placement, 57% after the tree and hold repair | second release run, `make check-floorplan` |
| instances | about 50,000 | 90,532 placed (taps excluded), 101,454 after the tree and hold repair, at RELINK_ENGINES = 6 (off plan, see `runs/sizing.rst`) | second release run |
| cells in the synthesised netlist | at most 1.5 times the limit's 100,000 | 93,616 (passes) | sign-off size check on the second release run's netlist |
| mutants | 85% of 30, 70% of 20 in control | 25 of 30 (83.3%, missed, pending) and 17 of 20 (85%, passes); 26 of 30 on the earlier machine, where the equivalent `write_first` mutant was set aside | sign-off mutants in CI on clean clones of f477154 and d3529f9; `runs/mutants.rst` |
| coverage | 90% of lines and branches | 98.3% of lines, 97.6% of branches, passes, in CI | sign-off coverage on a clean clone of 9f17b70 |
| scan | 16 chains, one clock domain each | 16 chains, 15,196 of 15,196 scan flops, none ending on a synchroniser's first stage | floorplan check and crossings check on the release run |
| gate-level bench | the bench passes on the synthesised and the final netlist | synthesised netlist: 12 of 12 items pass (each bench run from three random starts and from all ones); final netlist: none yet | `signoff run --only gatesim,size` on the second release run's netlist |
| crossings | every crossing listed with its scheme | passes (8 of 8) on the release netlist after the tree | sign-off crossings |

## What is closed and open

Closed: the specification, interface and review table; the two protocol models; the
full-size RTL with its reference model and testbench, which pass sign-off's lock,
design, bench and coverage checks; constraints for both modes; the flow through
placement, checked in CI; the placed timing target (-44.2 ps against about -55 ps, see
`runs/placement_closure.rst`); the clock tree set-up (`runs/clock_tree.rst`); every
clock-domain crossing listed and passing; the project's own checks listed above.

Open, and listed in `signoff/pending` where sign-off judges them:

- Routing and sign-off: detailed routing does not converge. The first release run's
  first pass left 51,990 violations (15,354 of them M2 end-of-line keep-outs and 5,758
  M2 shorts). The second release run moved to the frozen outline and padded every cell
  by a site a side, and its first pass still left 45,606 (13,893 and 4,970) after 104
  minutes on fifteen threads, at 24.7 CPU hours. Global routing reached no overflow in
  both. Cropped routing trials (`scripts/route_trials`) put the markers on pin access
  inside a few cells with three or four short inputs on neighbouring M1 columns
  (OA211x2 is 12% of the cells and touches 28% of the markers, AO221x1, AO222x2 and
  AO32x1 more per cell), not on the scan flops, the padding, the hold buffers or the
  macro channels. Swapping the two worst cells in a crop cut its violations by 18%.
  The next step is a run that keeps those cells out of synthesis and repair. The pass's CPU time (24.7
  hours) is not explained yet. There is no GDS, routed timing, DRC, LVS,
  power or IR figure of this RTL, and no whole sign-off run. With global-route
  parasitics setup was -255 ps, and a trial showed the repair that the flow had skipped
  meeting it in 36 minutes, so the flow now repairs before detailed routing (not yet run
  in the flow). One trial with global-route adjustments of 0.5 on M2 and 0.35 on M3 did
  not converge in global routing (`runs/release.rst`, `runs/release2.rst`).
- Mutants: 25 of 30 caught against 26. The equivalent `write_first` mutant in the
  queue bank arbiter is no longer set aside on this machine, because its proof does not
  end within the check's CPU limit, and no survivor has a test that catches it yet
  (`runs/mutants.rst`).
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
  (specification, Clock tree). Hold repair took 7,552 buffers in the first release run
  and 7,144 in the second (about 3% of the area), after the scan chains were stitched
  again by clock branch.
- Hand-off views: `make handoff` is written; the Liberty models would still count the
  clock port's driving cell into their arcs.
- The pipeline model was listed as not covering the ring manager's take stage register,
  and that has not been rechecked since the RTL changes that followed.
- The self-test length, the member FIFO's stale word while `deq_valid` is low and two
  races are left as mutant survivors with their reasons in `runs/mutants.rst`.

## RTL freeze and outline

The RTL is frozen at commit 4fcef90, the RTL of both release runs. A later RTL change
needs a reason from a report, a review finding or a failing test, and says which.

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
The function checks and the flow run one after the other. It passed in 37 minutes
(2,232 s) on 15 cores on a clean clone of commit c684dcd with an empty HOME, with the
mutant check open as listed in `signoff/pending`.

`make signoff` builds the design from a clean checkout to GDS, runs the whole `signoff
run signoff/pondweed_qm.toml` on it and then the project's own checks. On twelve threads
the second release run took 33 minutes to placement, 36 for the clock tree and its
repair and 13 for global routing. Detailed routing (`ROUTE_CORES`, fifteen threads) took
104 minutes for its first pass and was stopped in the second, so no build has reached
the sign-off run yet.

Required tools, as installed on the project's machine: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and, outside CI, rumur for the protocol models.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stages to GDS, each rebuilt only when its inputs or its settings change |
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
