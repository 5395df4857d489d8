# pondweed-qm

pondweed-qm is the link-aggregation queue manager of one 400 Gb/s egress pipe of a
switch traffic manager. It keeps buffer handles from the buffer manager in 1,024
ordered buckets, serves each bucket on one of sixteen 25 Gb/s member ports round-robin,
and moves buckets whole to surviving members when a member fails or software rebalances
them, without reordering a flow. Its state lives in twelve ASAP7 SRAM macros, and its
table and status registers are on an AHB-Lite port in a second clock domain. The block
is one flat level, `pondweed_qm`, built in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts.

![Routed design](runs/repair_signoff.png)

The repaired RTL after both ECO rounds (variant `base_eco2`), the design that is handed over,
drawn from its final database by `scripts/layout_view.py`: cell density in
green, the twelve macros in one row against the north edge with the six channels and the
centre gap, the enqueue pins in red on the north edge, the member pins on the south edge
and the AHB and scan pins on the west edge.

**Status: not signed off.** The repaired RTL (commits 5661170, 199c902, 0c95ebc and
ed8f56c, with tests in the bench: see RTL repairs below) has been laid out from synthesis,
taken through both ECO rounds and the whole sign-off run (`make signoff` on the tree of
commit 6a38556, run records "Layout of the repaired RTL" and "Clock delay buffers"). That
run reads SIGNOFF OPEN: 26 checks pass, and the only open items are the mutant check (23
of 30) and the two interval goals, each under its pending row. Setup and hold met at
every corner in both modes (+10.2 ps at SS, +2.9 ps at FF), and slew, capacitance,
clocks, routing, DRC, LVS, IR, power, crossings, equivalence, the gate-level bench,
coverage and the other checks passed. All the project's own checks pass, partial-load
power among them (39.3% against 40%). The hand-off views of this result were built and
read back (HANDOFF_CHECK PASS). The targets table below gives that run's figures.

## RTL repairs

Each fault below has a test in the bench that fails on the RTL of commit 291a74c (the RTL
of the layout before this one, route_g3) and passes on the repaired RTL.

| Fault | Fix | Bench check (run) |
|---|---|---|
| a member released at the edge at which the idle walker picks it has its ring taken while in service, and a phantom handle follows | no walk starts on a member in service or being released | `failover` |
| a one-edge low of `mbr_up` drops the FIFO but the member never leaves service | a change of `mbr_up` opens the relink controller's clock through its own enable flop | `failover` |
| in the cycle after a release the drain check sees the stale completion count, and a move then keeps a stale marker | a member enters service a cycle after its release | `moves` |
| a marker can lie 2,052 ahead, outside the drain window of 2,048 | drain window 1 to 2,052 | `longstall` |
| back-to-back walks stop the marker sweep, and a passed marker aliases | the sweep runs during walks and takes the next free engine ahead of the walker | `failover` |
| fixed-priority engine grants starve an engine, and the enqueue port waits behind its bucket | round-robin grants; RELINK_ENGINES 6 or 7 | `flow`; unit script at seven engines |
| AHB-Lite transfers on the first two fabric edges after `fabric_rst_n` rises are dropped with OKAY | a one-flop early release; such a transfer is held with wait states and served | `resets` |

The design review keeps each as rows F1 to F7 with its failing case.

## Targets and results

| Target | Bound | Measured | Run |
|---|---|---|---|
| core_clk setup at SS with OCV | slack >= 0 at sign-off | +10.201 ps at SS in func (worst `engine_bucket[1]` to `relink_edit_word[10]`), +179.8 ps at TT, +249.6 ps at FF; shift passes (+878 ps at SS) | whole sign-off run of the repaired RTL, commit 6a38556, sign-off slack |
| fabric_clk setup at SS with OCV | slack >= 0 | passes | same run |
| hold at every corner | slack >= 0 | +2.906 ps at FF (`lane_word[78]` to bank 2's map arbiter), +11.6 ps at TT, +22.5 ps at SS, func and shift | same run |
| pulse width | slack >= 0 | passes | same run |
| clock slew | at most 60 ps at the clock pins (SDC) | passes: sign-off's item 37.7 ps at TT; the own check over every tree pin passes at all six corner and mode pairs | same run, sign-off clocks and `scripts/clock_slew.tcl` |
| clock arrival | port registers within 55.6 ps of the mean | 38.6 ps at SS, 28.4 ps at TT, 24.0 ps at FF | same run, sign-off clocks |
| slew and capacitance | Liberty's and the SDC's limits | pass at every corner in both modes (worst slew 312 ps at SS against 320, worst load 15.34 fF against 23.04); every port buffered | same run, sign-off electrical |
| routing, DRC, LVS | clean | pass | same run |
| `enqueue_interval_cycles` | at most 2.0 | 2.007 at seed 1 (sign-off's figure); at most 2.015 over seeds 1 to 16 (missed, pending, cause traced) | same run, workload; run record "Throughput in the workload run" |
| `dequeue_interval_cycles` | at most 2.0 | 2.005 at seed 1; at most 2.016 over seeds 1 to 16 (missed, pending) | same |
| `relink_move_cycles` | at most 16 | 11.34 | same run, workload |
| `enqueue_to_eligible_cycles` | at most 8 | 7 | same run, latency |
| one-bank rate | documented | 4.008 / 3.997 cycles | same run, flow |
| SLVT share | at most 25% of instances | 3.06% (3,028 of 98,982 cells) | `scripts/vt_share.tcl`, same run |
| power at full load | recorded | 45.010 mW at TT on the workload run (the SRAM models' share is an estimate) | same run, sign-off power |
| idle standard-cell power | at most 15% of full load | 10.3% | `scripts/power_ratio.sh` on the final netlist and SPEF, TT, same run |
| partial-load standard-cell power | at most 40% of full load | 39.3% (passes; three earlier attempts had missed, record "Clock delay buffers" gives the fourth) | same run |
| SRAM enables low without an access | no violation | passes (0 violations in workload, partial and idle) | `scripts/sram_enables.sh`, same run |
| four-state reset | no unknown control output after reset | passes on the RTL and on the synthesised netlist (0 unknown samples) | `scripts/fourstate.sh`, same run |
| static IR drop | at most 2.4% at full load | 1.28% on VDD and 1.28% on VSS | same run, sign-off ir |
| utilisation | 52% at the start | 54.0% of the core at placement (cells, taps and macros; the floorplan check's band 49 to 57%); 57% in the final database (flow report) | `make check-floorplan` on the repaired RTL's placement; final stage's report |
| instances | about 50,000 | 98,982 standard cells besides taps and fill, at RELINK_ENGINES = 6 (off plan, see run record "Cell count and RELINK_ENGINES") | `scripts/vt_share.tcl`, same run |
| cells in the synthesised netlist | at most 1.5 times the limit's 100,000 | 94,634 (passes) | same run, sign-off size |
| mutants | 85% of 30, 70% of 20 in control | 23 of 30 (76.7%, missed, pending; 3 others proved equivalent); the control-logic item passes | same run; run record "Mutant runs" |
| coverage | 90% of lines and branches | lines 98.6%, branches 97.9% | same run |
| scan | 16 chains, one clock domain each | 16 chains, 15,284 flops and 387 lockup latches, each pattern out after its length in 1,126 shift cycles on the routed netlist | `scripts/scan_shift.sh`, same run |
| gate-level bench | the bench passes on the synthesised and the final netlist | passes (all twelve runs on both, from four starts each) | same run, sign-off gatesim |
| crossings | every crossing listed with its scheme | passes (9 of 9), including the AHB-Lite slave's early reset release (scheme other, taken on its written reason) | same run, sign-off crossings |

## What is closed and open

Closed: the specification, interface and review table; the two protocol models; the
full-size RTL with its reference model and testbench; the RTL repairs listed above with
their tests; constraints for both modes; the layout of the repaired RTL from synthesis
to a GDS with detailed routing converged and two ECO rounds, through placement in CI; on
that layout sign-off's slack at every corner and mode, electrical, clocks, routing, DRC,
LVS, placement, structure, crossings, grid, parasitics, corners, equivalence, macros,
power, IR, coverage and the gate-level bench; RTL freeze and the outline; scan; SLVT
share; SRAM enables; four-state reset; clock-tree slew; idle and partial-load power;
the hand-off views of that layout, read back.

Open (every open sign-off item is listed in `signoff/pending`, keyed to its item):

- Throughput: the enqueue and dequeue intervals are 2.007 and 2.005 cycles at seed 1, and
  at most 2.015 and 2.016 over sixteen seeds, against at most 2.0 (run record "Throughput
  in the workload run").
- Mutants: 23 of 30 on the repaired RTL, against 26. Of the seven survivors, two only
  keep a clock running, one inverts a polarity that every reset realigns, one is
  equivalent, one needs a race that no port sequence aims at, and two came with the
  repairs: the early reset release's test-mode bypass (a transfer in flight across the
  reset's rise with `test_mode` high, which the interface leaves undefined) and one bit
  of the round-robin read grant (a one-cycle delay of a read in an order that no run
  reaches). No test was written for those two (run record "Mutant runs").
- Size: 98,982 standard cells against the planned 50,000. The count sits in the RTL
  (15,284 scan flops, including three 1,024-bit copies of the failover table), and no
  legal RELINK_ENGINES comes near it. Nothing was padded or cut.
- `make signoff` as one unbroken command from a clean checkout has not been run. It takes
  longer than one eight-hour working session; the signed-off result was built stage by
  stage by the same make targets over several sessions, each stage rebuilt when its
  inputs' checksums changed. Release 1.0 is not declared.
- Weaknesses of the checks, found while writing them:
  - The bench's AHB-Lite monitor calls an access with more than 400 wait states never
    answered, while the interface sets no bound on a core register read at a loaded
    bank; a measurement scenario outside the sign-off runs saw 438 fabric cycles (run
    record "Interface figures on the repaired RTL").
  - The bench's model learns that a member is back in service only by reading
    `MEMBERS`, so a move to a member released in between raises false model errors;
    the measurement scenarios leave such moves out, and that case is not checked.
  - The check of the stale marker next to a release (`moves`) hits its one-cycle window
    on seven of eight seeds tried; the run's own seed hits it.
  - The two protocol models do not contain the cases of the seven repairs.
  - The AHB-Lite slave's early reset release is a crossing of scheme other, which the
    crossing check takes on its written reason alone.
  - The bench's runs are close to sign-off's 40 s guide: 41 s together in the sign-off
    run of commit aac1e1c, and under it (no note) in that of 6a38556.
  - Hold at FF has 2.9 ps of margin and setup at SS 10.2 ps on sign-off's extraction.
    On the earlier result of commit aac1e1c the flow's own final-stage extraction read
    -0.89 ps of hold at BC on one SRAM address pin where sign-off read +1.1 ps, so the
    two extractions differ by a few picoseconds.
  - At seven relink engines a move took up to 15.2 cycles per bucket per engine in one
    workload, close to the bound of 16 (other traffic can give more).

## RTL freeze and outline

The RTL was frozen at commit 4fcef90, the RTL of the release runs. Three rounds of
changes followed for the power-ratio check, each with the power ratio's figures as its
reason: clock gates on the bank arbiters and the core half of `pq_cdc`, a ring-manager
wake that follows only its own work and a usable-slot table that reloads only on a
change (merged at 668eca7); a relink sweep that stops with no marker in the map and stage
gates in the enqueue, dequeue and bank arbiters (merged at 2a0c587); and the ring manager
gated by register group with the failover table gated by its writes (merged at 893f8ef). A later RTL change needs a reason from a report, a review
finding or a failing test, and says which. The repairs of commits 5661170, 199c902,
0c95ebc and ed8f56c each have a bench check that failed before them (design review rows
F1 to F7).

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
The function checks and the flow run side by side. CI passed (4 passed, 0 failed) in
1,287 s on a clean clone of commit d66de0d with an empty HOME (and in 1,175 s on commit
78441d9); the mutant check is open under its pending row, so the function run ends
SIGNOFF PARTIAL. The commits after d66de0d change the README only.

`make signoff` builds the design from a clean checkout to GDS, runs both ECO rounds on
the routed database (`make eco`, then `make eco2-slew` and `make eco2`), the whole `signoff
run signoff/pondweed_qm.toml` on the result, the project's own checks and the hand-off
views. A stage is redone only when the checksum of its scripts, sources or settings
changes, so a new checkout over a kept build folder starts where its inputs changed. On
the repaired RTL, from the logs' times: synthesis 4 minutes, floorplan 2, placement 13
and the clock tree with its repair 14 (ten threads); global routing with its repair 16;
detailed routing to zero violations about 3 h 30 min of steps (eight threads); fill and
final stage 8 minutes; the first ECO round with its route and final stage about 1 h 10 min
(twelve threads; 2 h on eight with the 1,226 nets of the delay-buffer swap); the second round 13 minutes (its slew step found nothing to split and
ran no route); `make signoff` on the result 60 minutes (the sign-off run 38 minutes on
ten jobs, then the clock-slew check and the hand-off). From a clean checkout that is
about seven hours, longer when the slew step has nets to split and route.

Required tools, as installed on the project's machine: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and, outside CI, rumur for the protocol models.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stages to GDS, each rebuilt only when its inputs or its settings change; `route` stops within `ROUTE_BUDGET_MIN` into a partial database and resumes from it |
| `make eco` | first ECO round: extraction in a session of its own, then the timing ECO on the routed database into the `_eco` variant (wide-net and clock-net splits, the tree's delay buffers to BUFx6f, delay buffers out above late port registers, port buffers, slew, setup and hold repair, second route), then its final stage (run record "ECO check of the routed third gating round") |
| `make eco2-slew` | second ECO round, slew step: wide nets over the slew limit split by location and routed again, at ten threads (run record "Second ECO round") |
| `make eco2` | second ECO round, setup step: SLVT swaps that change no wire, on the slew step's result (`ECO2_FROM`), then the final stage |
| `make signoff` | both ECO rounds, the whole sign-off run on the result, `make own-checks` on the same results, then `make handoff` |
| `make handoff` | GDS, netlist, SPEF, SDC, abstract LEF, a Liberty model for each corner and the power reports, then `make handoff-check` |
| `make handoff-check` | reads the hand-off views back: LEF and GDS in KLayout, the models and the netlist with SPEF in sta |
| `make bench` | sign-off's lock, design and bench checks |
| `make unit` | unit tests of the periphery (bank arbiter, self-test, registers, crossing) , and the bench with seven relink engines on its grant scenario |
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
