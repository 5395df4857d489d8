"""Read-back of the hand-off views of pondweed_qm against the routed database.

    $PYTHON_EXE scripts/handoff_check.py HANDOFF_DIR KLAYOUT_TECH_FILE SIGNOFF_REPORT

The LEF and the GDS are read in KLayout and held to the outline and pins that the
database gave (check/pins.tsv). The port arcs of each timing model are held to those of
the netlist with SPEF, and the slack of the netlist with SPEF and the written SDC to
sign-off's (check/arcs_*.tsv, from scripts/handoff_check.tcl in sta).
"""

import json

import os
import re
import sys

import klayout.db as kdb

CORNERS = ["SS", "TT", "FF"]
# Model and netlist arcs may differ by rounding in the model's tables, not by more.
ARC_TOLERANCE_PS = 5.0
# write_timing_model gives each clock-to-output arc its latest delay alone, so the model's
# earliest clock-to-output is a late figure and is reported, not compared.
LATE_ONLY = {"clock_to_output_min"}

VIEWS = (
    ["pondweed_qm.gds", "pondweed_qm.v", "pondweed_qm_pg.v", "pondweed_qm.lef",
     "power_workload.rpt", "power_partial.rpt", "power_idle.rpt"]
    + [f"pondweed_qm_{corner}.lib" for corner in CORNERS]
    + [f"pondweed_qm_{corner}.spef" for corner in CORNERS]
    + [f"pondweed_qm_{mode}_{corner}.sdc" for mode in ["func", "shift"] for corner in CORNERS]
)


def box_key(layer, x1, y1, x2, y2):
    return (layer, round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000))


def read_pins(path):
    outline = None
    pins = {}
    with open(path) as table:
        for line in table:
            name, layer, *coordinates = line.rstrip("\n").split("\t")
            x1, y1, x2, y2 = (float(value) for value in coordinates)
            if name == "outline":
                outline = (x1, y1, x2, y2)
            else:
                pins.setdefault(name, []).append(box_key(layer, x1, y1, x2, y2))
    return outline, pins


def layer_map(tech_file):
    # Names such as M4.PIN and M4.LABEL against GDS layer and datatype, from the .lyt
    text = open(tech_file).read()
    found = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        found[name] = (int(layer), int(datatype))
    return found


def layout_shapes(layout, cell, layer_of):
    """Pin boxes by layer and labels by name, with the layer name from layer_of(info)."""
    boxes = set()
    labels = {}
    obstructions = {}
    for index in layout.layer_indexes():
        kind = layer_of(layout.get_info(index))
        if kind is None:
            continue
        layer, purpose = kind
        for shape in cell.shapes(index).each():
            if purpose == "pin" and shape.is_box():
                box = shape.box.to_dtype(layout.dbu)
                boxes.add(box_key(layer, box.left, box.bottom, box.right, box.top))
            elif purpose == "label" and shape.is_text():
                position = shape.text.trans.disp.to_dtype(layout.dbu)
                labels.setdefault(shape.text.string, []).append((layer, position.x, position.y))
            elif purpose == "obs" and shape.is_box():
                box = shape.box.to_dtype(layout.dbu)
                obstructions.setdefault(layer, []).append((box.left, box.bottom, box.right, box.top))
    return boxes, labels, obstructions


def compare_pins(view, pins, boxes, labels, report):
    failures = []
    missing_boxes = 0
    missing_labels = 0
    for name, keys in sorted(pins.items()):
        for key in keys:
            if key not in boxes:
                missing_boxes += 1
                if missing_boxes <= 5:
                    failures.append(f"{view}: pin {name} has no shape on {key[0]} at {key[1:]}")
        inside = False
        for layer, x, y in labels.get(name, []):
            for key in keys:
                if layer == key[0] and key[1] <= x * 1000 <= key[3] and key[2] <= y * 1000 <= key[4]:
                    inside = True
        if not inside:
            missing_labels += 1
            if missing_labels <= 5:
                failures.append(f"{view}: pin {name} has no label on its shape")
    database_boxes = {key for keys in pins.values() for key in keys}
    extra = boxes - database_boxes
    extra_layers = sorted({key[0] for key in extra})
    total = sum(len(keys) for keys in pins.values())
    report.append(f"{view}: {total - missing_boxes} of {total} pin shapes of the database found, "
                  f"{len(pins) - missing_labels} of {len(pins)} pins labelled, "
                  f"{len(extra)} shapes beyond the database's"
                  + (f" (on {', '.join(extra_layers)})" if extra else ""))
    if missing_boxes > 5:
        failures.append(f"{view}: {missing_boxes} pin shapes missing in all")
    if missing_labels > 5:
        failures.append(f"{view}: {missing_labels} pins without a label in all")
    return failures, extra


def check_lef(path, outline, pins, report):
    layout = kdb.Layout()
    layout.read(path, kdb.LoadLayoutOptions())
    cell = layout.cell("pondweed_qm")
    if cell is None:
        return [f"LEF: no macro pondweed_qm in {path}"]
    failures = []

    def layer_of(info):
        match = re.fullmatch(r"(\w+)\.(PIN|LABEL|OBS)", info.name)
        if match:
            return match.group(1), {"PIN": "pin", "LABEL": "label", "OBS": "obs"}[match.group(2)]
        if info.name == "OUTLINE":
            return "OUTLINE", "obs"
        return None

    boxes, labels, obstructions = layout_shapes(layout, cell, layer_of)
    size = obstructions.get("OUTLINE", [None])[0]
    report.append(f"LEF: outline {size}, database {outline}")
    if size is None or any(abs(a - b) > 1e-6 for a, b in zip(size, outline)):
        failures.append(f"LEF: outline {size} is not the database's {outline}")
    layers = sorted(layer for layer in obstructions if layer != "OUTLINE")
    report.append(f"LEF: obstructions on {', '.join(layers)}")
    expected = [f"M{number}" for number in range(1, 8)]
    if layers != expected:
        failures.append(f"LEF: obstructions on {layers}, expected {expected}")
    for layer in expected:
        if obstructions.get(layer) and obstructions[layer][0] != outline:
            failures.append(f"LEF: obstruction on {layer} is {obstructions[layer][0]}, not the outline")
    more, extra = compare_pins("LEF", pins, boxes, labels, report)
    failures += more
    if {key[0] for key in extra} - {"M8"}:
        failures.append("LEF: pin shapes beyond the database's on layers other than M8")
    supply_m8 = [key for key in extra if key[0] == "M8"]
    report.append(f"LEF: {len(supply_m8)} M8 supply pin shapes, "
                  f"{sum(1 for keys in (pins.get('VDD', []), pins.get('VSS', [])) for key in keys)} M9 supply pin shapes")
    if not supply_m8:
        failures.append("LEF: no M8 supply pins")
    return failures


def check_gds(path, outline, pins, tech_file, report):
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell("pondweed_qm")
    if cell is None:
        return [f"GDS: no cell pondweed_qm in {path}"]
    failures = []
    by_number = {}
    for name, number in layer_map(tech_file).items():
        match = re.fullmatch(r"(\w+)\.(PIN|LABEL)", name)
        if match:
            by_number[number] = (match.group(1), "pin" if match.group(2) == "PIN" else "label")
        elif name == "DIEAREA":
            by_number[number] = ("DIEAREA", "obs")

    def layer_of(info):
        return by_number.get((info.layer, info.datatype))

    boxes, labels, areas = layout_shapes(layout, cell, layer_of)
    bounds = cell.bbox().to_dtype(layout.dbu)
    extent = (bounds.left, bounds.bottom, bounds.right, bounds.top)
    die = areas.get("DIEAREA", [None])[0]
    report.append(f"GDS: die area {die}, extent of all shapes {extent}, database {outline}")
    if die is None or any(abs(a - b) > 1e-6 for a, b in zip(die, outline)):
        failures.append(f"GDS: die area {die} is not the database's {outline}")
    if any(abs(a - b) > 1e-6 for a, b in zip(extent, outline)):
        failures.append(f"GDS: shapes reach {extent}, beyond the outline {outline}")
    more, extra = compare_pins("GDS", pins, boxes, labels, report)
    failures += more
    if extra:
        failures.append(f"GDS: {len(extra)} pin shapes that the database does not have")
    return failures


def check_arcs(directory, report):
    failures = []
    arcs = {}
    for corner in CORNERS:
        for view in ["netlist", "model"]:
            path = os.path.join(directory, f"arcs_{corner}_{view}.tsv")
            if not os.path.exists(path) or os.path.getsize(path) == 0:
                failures.append(f"timing: no arcs from the {view} at {corner} ({path})")
                continue
            for line in open(path):
                corner_name, view_name, group, quantity, value = line.split()
                arcs[(corner_name, view_name, group, quantity)] = float(value)
    keys = sorted({key[2:] for key in arcs}, key=lambda key: (key[0], key[1]))
    late_only = 0.0
    report.append("")
    report.append(f"{'ports':<14} {'arc (ps)':<20} " + " ".join(f"{corner + ' netlist':>11} {corner + ' model':>9}" for corner in CORNERS))
    for group, quantity in keys:
        cells = []
        for corner in CORNERS:
            netlist = arcs.get((corner, "netlist", group, quantity))
            model = arcs.get((corner, "model", group, quantity))
            cells.append(f"{netlist if netlist is not None else '-':>11} {model if model is not None else '-':>9}")
            if netlist is None or model is None:
                failures.append(f"timing: {group} {quantity} at {corner} is missing from the netlist or the model")
            elif quantity in LATE_ONLY:
                late_only = max(late_only, model - netlist)
            elif abs(netlist - model) > ARC_TOLERANCE_PS:
                failures.append(f"timing: {group} {quantity} at {corner} is {model} ps in the model and {netlist} ps in the netlist")
        marker = " (model: late only)" if quantity in LATE_ONLY else ""
        report.append(f"{group:<14} {quantity:<20} " + " ".join(cells) + marker)
    report.append("")
    report.append(f"Arcs compared within {ARC_TOLERANCE_PS} ps. The models' earliest clock-to-output is up to "
                  f"{late_only:.1f} ps later than the netlist's, so hold at the block's outputs must be timed "
                  "with the netlist and SPEF.")
    return failures


def check_slack(directory, signoff_report, report):
    failures = []
    if not os.path.exists(signoff_report):
        return [f"slack: no sign-off report {signoff_report}"]
    figures = json.load(open(signoff_report)).get("figures", {})
    report.append("")
    report.append(f"{'func slack (ps)':<20} {'corner':<7} {'sta':>8} {'sign-off':>9}")
    for corner in CORNERS:
        path = os.path.join(directory, f"arcs_{corner}_constraints.tsv")
        found = {}
        if os.path.exists(path):
            for line in open(path):
                _, _, _, name, value = line.split()
                found[name] = float(value)
        for name in ["setup_slack", "hold_slack"]:
            key = f"{name}_func_{corner}_ns"
            if name not in found or key not in figures:
                failures.append(f"slack: no {name} at {corner} from sta or from sign-off")
                continue
            signoff = figures[key] * 1000.0
            report.append(f"{name:<20} {corner:<7} {found[name]:>8.1f} {signoff:>9.1f}")
            if abs(found[name] - signoff) > ARC_TOLERANCE_PS:
                failures.append(f"slack: {name} at {corner} is {found[name]:.1f} ps in sta and {signoff:.1f} ps in sign-off")
    return failures


def main():
    directory, tech_file, signoff_report = sys.argv[1], sys.argv[2], sys.argv[3]
    report = []
    failures = [f"missing or empty view {name}" for name in VIEWS
                if not os.path.exists(os.path.join(directory, name))
                or os.path.getsize(os.path.join(directory, name)) == 0]
    pins_path = os.path.join(directory, "check", "pins.tsv")
    if not os.path.exists(pins_path):
        failures.append(f"no pin table {pins_path}")
    else:
        outline, pins = read_pins(pins_path)
        if os.path.exists(os.path.join(directory, "pondweed_qm.lef")):
            failures += check_lef(os.path.join(directory, "pondweed_qm.lef"), outline, pins, report)
        if os.path.exists(os.path.join(directory, "pondweed_qm.gds")):
            failures += check_gds(os.path.join(directory, "pondweed_qm.gds"), outline, pins, tech_file, report)
    failures += check_arcs(os.path.join(directory, "check"), report)
    failures += check_slack(os.path.join(directory, "check"), signoff_report, report)
    for line in report:
        print(line)
    for failure in failures:
        print(f"HANDOFF_CHECK FAIL: {failure}")
    print("HANDOFF_CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
