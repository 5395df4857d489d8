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

**Status: not signed off.** The RTL is frozen at commit 4fcef90. The third release run
(`runs/release3.rst`, flow of commit 5fdb900, GDS stage of ebbc060) is the first to reach
a routed database, a GDS and a whole sign-off run, whose verdict is SIGNOFF FAIL with
every failing check listed in `signoff/pending`. Detailed routing stops after its first
pass by setting and leaves 43,846 violations, so the routing, DRC and LVS checks fail,
and timing with extracted parasitics misses setup by 783 ps and hold by 122 ps, most of it
in the channels between the macros, where the port logic and its hold buffers crowd
(`runs/release3.rst`). Figures below name their run; "third release run" is that run,
and its sign-off figures come from `signoff run signoff/pondweed_qm.toml` on the tree
of commit ebbc060.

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
| routing, DRC, LVS | clean | detailed routing's first pass only: 43,846 violations; LVS finds 2,386 shorts | third release run, `runs/release3.rst`, sign-off lvs |
| `enqueue_interval_cycles` | at most 2.0 | 2.008 (missed, pending, cause traced) | sign-off bench, workload; `runs/throughput.rst` |
| `dequeue_interval_cycles` | at most 2.0 | 2.006 (missed, pending, cause traced) | sign-off bench, workload; `runs/throughput.rst` |
| `relink_move_cycles` | at most 16 | 11.25 | sign-off bench, workload |
| `enqueue_to_eligible_cycles` | at most 8 | 7 | sign-off bench, latency |
| one-bank rate (review R10) | documented | 3.995 / 4.005 cycles | sign-off bench, flow |
| SLVT share | at most 25% of instances | 2.01% (2,116 of 105,174 cells) | `scripts/vt_share.tcl` on the third release run's `6_final.odb` |
| power at full load | recorded | 50.6 mW at TT on the workload run: standard cells 20.4 mW (clock 10.9), macros 30.2 mW from their Liberty | `signoff run --only power,ir` on the third release run at bbf46d6 |
| idle standard-cell power | at most 15% of full load | 34.5% (missed): 7.3 mW, of which 5.4 mW is clock | `scripts/power_ratio.sh` on the third release run's routed netlist and SPEF, TT |
| partial-load standard-cell power | at most 40% of full load | 57.8% (missed): 12.2 mW, of which 7.4 mW is clock | same run |
| SRAM enables low without an access | no violation | 0 violations on workload, partial and idle (RTL of 4fcef90) | `scripts/sram_enables.sh` |
| four-state reset | no unknown control output after reset | passes on the RTL and on the synthesised netlist | `scripts/fourstate.sh` |
| static IR drop | at most 2.4% at full load | 1.58% on VDD, 1.48% on VSS, fed at the 42 bump points a rail | `signoff run --only power,ir` on the third release run at bbf46d6 |
| utilisation | 52% at the start | 52% at floorplan, 59% of the core in the routed design (19,540 um2 of cells, taps and macros) | third release run |
| instances | about 50,000 | 90,824 placed (taps excluded), 105,174 routed, at RELINK_ENGINES = 6 (off plan, see `runs/sizing.rst`) | third release run |
| cells in the synthesised netlist | at most 1.5 times the limit's 100,000 | 93,027 (passes) | third release run, sign-off size |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%) and 17 of 20 (85%), both pass; the equivalent `write_first` mutant counts as a survivor on this machine | `signoff run --only mutants` at 0a98403; `runs/mutants.rst` |
| coverage | 90% of lines and branches | 98.3% of lines, 97.6% of branches, passes, in CI | sign-off coverage in the third release run's whole run |
| scan | 16 chains, one clock domain each | 16 chains, 15,196 of 15,196 scan flops, each pattern out after its length in 1,098 shift cycles on the routed netlist | `scripts/scan_shift.sh` on the third release run's `6_final.odb` |
| gate-level bench | the bench passes on the synthesised and the final netlist | passes on both, 24 of 24 items (each run from three random starts and from all ones) | third release run, sign-off gatesim |
| crossings | every crossing listed with its scheme | passes (8 of 8) on the routed netlist | third release run, sign-off crossings |

## What is closed and open

Closed: the specification, interface and review table; the two protocol models; the
full-size RTL with its reference model and testbench, which pass sign-off's lock,
design, bench, coverage and mutant checks; constraints for both modes; the flow to a
routed database (first routing pass) and GDS, through placement in CI; the bench on the
synthesised and the routed netlist; coverage in CI; RTL freeze and the
outline; scan (16 chains, shifted through on the routed netlist); the clock tree set-up
(`runs/clock_tree.rst`); every clock-domain crossing listed and passing; the static IR
drop at the bumps (1.58%); the SLVT share; the equivalence of the routed netlist with
the synthesised one.

Open (every failing sign-off item is listed in `signoff/pending`; the power ratios are
the project's own check):

- Detailed routing: the flow stops after the router's first pass, which leaves 43,846
  violations (9,258 M2 end-of-line keep-outs, 4,879 M2 shorts) after 127 minutes on
  fifteen threads. Keeping OA211x2, AO221x1, AO222x2 and AO32x1 out of mapping cut the
  keep-outs by a third against the second release run, but the total by only 4%.
  Harder global-route derating of M2 to M4 overflowed on the whole block. The routing,
  DRC and LVS checks therefore fail; LVS reads the M2 shorts as 2,386 net shorts.
- Timing: setup misses by 783 ps at SS and hold by 122 ps at FF in the routed design.
  The worst paths and the clock and data slews of up to 725 ps sit in the channels
  between the macros, where the enqueue's port registers stand near the north pins and
  their hold buffers were legalised on both sides of a macro, so each drives 22 to 28 fF
  across it. The repair at global routing had reached -47 ps before its closing
  legalisation and reroute, and -699 ps after them (`runs/release3.rst`). Port skew,
  pulse width, clock slew, slew and capacitance fail for the same cells.
- Power: idle and partial-load standard-cell power are 34.5% and 57.8% of full load on
  the routed netlist, against 15% and 40%. The clock takes 5.4 of the 7.3 mW at idle:
  the bank arbiters and `pq_cdc` run on the free clock, and the ring manager's gate
  opens on every relink wake, so in the idle run it runs 12 of every 16 cycles beside
  the relink controller's for a sweep that sends it nothing (`runs/mutants.rst`). The
  earlier 9.6% and 39.4% came from a placement without a clock tree.
- Throughput: the enqueue and dequeue intervals are 2.008 and 2.006 cycles in the
  workload's window, against at most 2.0. Most of the loss is the bucket lock between
  an enqueue and a dequeue of one bucket; three changes were tried and none reached 2.0
  on both sides (`runs/throughput.rst`).
- Size: about 91,000 placed cells against the planned 50,000. The count sits in the RTL
  (about 15,200 flops, including three 1,024-bit copies of the failover table), and no
  legal RELINK_ENGINES comes near it. Nothing was padded or cut.
- Mutants: the check passes at 26 of 30 with a margin of one, since the equivalent
  `write_first` mutant is not set aside on this machine. The two survivors that change
  power only can be caught only by looking inside the design, which the bench may not.
- Sign-off's power and IR checks stopped in the whole run on the workload's name, which
  lacked its seed. They passed in a run of their own after the fix (bbf46d6) and are not
  in `signoff/pending`.
- `make signoff` as one unbroken command from a clean checkout has not been run. The
  third release run ran its stages as `make cts`, `grt`, `route` and `final`, wrote the
  GDS with the flow's `do-gds` step after the empty-macro fix (ebbc060), and ran the
  sign-off command and `make own-checks` side by side rather than one after the other.
- Hand-off views: `make handoff` ran on the third release run's database (run record
  "Hand-off views of the third release run"), so the views are those of a design that
  is not signed off. The Liberty models carry the late clock-to-output only, so hold at
  the block's outputs must be timed with the netlist and SPEF (integration notes,
  Views).
- The pipeline model was listed as not covering the ring manager's take stage register,
  and that has not been rechecked since the RTL changes that followed.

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
The function checks and the flow run one after the other. It passed in 49 minutes
(2,964 s) on 15 cores on a clean clone of commit 04058f6 with an empty HOME, with the
mutant check passing at 26 of 30; the later commits change only documents.

`make signoff` builds the design from a clean checkout to GDS, runs the whole `signoff
run signoff/pondweed_qm.toml` on it and then the project's own checks. The third release
run took, from its logs: synthesis 7 minutes, floorplan 4, placement 23 and the clock
tree with its repair 35 (eleven threads); global routing with its repair 92 (fourteen);
the detailed router's first pass and fill 131 (fifteen); the final report and GDS 13.
That is about five hours to GDS. The whole sign-off run on eight jobs took 59 minutes,
and the own checks, beside it, 41 minutes.

Required tools, as installed on the project's machine: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and, outside CI, rumur for the protocol models.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stages to GDS, each rebuilt only when its inputs or its settings change |
| `make signoff` | the whole sign-off run on the routed design, then `make own-checks` on the same results |
| `make eco` | timing ECO on the routed database into the `_eco` variant, then its final stage (written, not run yet) |
| `make handoff` | GDS, netlist, SPEF, SDC, abstract LEF, a Liberty model for each corner and the power reports, then `make handoff-check` |
| `make handoff-check` | reads the hand-off views back: LEF and GDS in KLayout, the models and the netlist with SPEF in sta |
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
| `doc/` | specification, interface, design review, integration notes for the top level |
| `runs/` | table of runs, run records, the layout picture |
