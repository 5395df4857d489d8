# Cropped routing experiments for pondweed_qm

These scripts cut small windows out of the globally routed database and run the first
detailed routing iteration on them, so that the cause of the slow, violation-heavy first
iteration of the full block can be studied in minutes instead of hours.

## Scripts

| file | purpose |
| --- | --- |
| `crop.tcl` | keeps the instances inside `WINDOW` (macros that reach into it stay too), removes every block terminal and every net left with fewer than two pins, keeps the power grid |
| `route.tcl` | global route and iteration 0 of detailed routing on `INPUT`, four threads, markers to `DRC` |
| `route_full.tcl` | global route with the flow's layer settings and every detailed routing iteration on `INPUT`, `THREADS` threads, markers to `DRC` |
| `dump.tcl` | instances, signal pin boxes and supply vias of a window, for the statistics |
| `markers.py` | per-master marker shares and the scan-flop, supply-via, abutment and pin-density checks |
| `near_vias.py` | marker types against the distance to the nearest V2 to V4 supply via |
| `drop_stack_vias.tcl`, `repad.tcl`, `swap_cells.tcl` | variants of window A (no M2-to-M5 via stacks, two sites of padding, wider cells for OA211x2 and AO221x1) |
| `master_counts.tcl` | instance count by master for the whole block |

## Example

Run from a scratch folder under build/, since every script reads and writes files in the
current folder.

```
mkdir -p build/route_trials && cd build/route_trials
cp ../flow/results/asap7/pondweed_qm/base/5_1_grt.odb base.odb
WINDOW="150 4 210 39" OUTPUT=win_a.odb openroad -no_init -exit ../../scripts/route_trials/crop.tcl
INPUT=win_a.odb DRC=a.drc OUTPUT=a_routed.odb openroad -no_init -exit ../../scripts/route_trials/route.tcl
INPUT=win_a.odb DUMP=a.dump openroad -no_init -exit ../../scripts/route_trials/dump.tcl
python3 ../../scripts/route_trials/markers.py a.dump a.drc 150 4 210 39
```

`-droute_end_iter 0` stops after iteration 0, so the marker report holds exactly the
markers of that iteration. The results are in run record "Second release run", "Cropped routing trials".
