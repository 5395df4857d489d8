# Floorplan view of an OpenROAD database: outline, macros, pins, cell density and an optional heat overlay
#
#   klayout -zz -r scripts/layout_view.py -rd odb=DB -rd png=PNG [-rd overlay=markers|congestion] \
#       [-rd markers=DRC_REPORT] [-rd title=TEXT] [-rd bin=5] [-rd width=1200]
#
# KLayout cannot read an odb, so the script runs itself under openroad first to write the
# figures it draws into a JSON file next to the PNG. Markers come from the database's DRC
# category unless a detailed router report is given.
import json
import os
import re
import subprocess
import sys
import tempfile

FILLERS = ("CORE_SPACER", "CORE_WELLTAP")
ROUTED_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
MACRO_BLOCKED = ("M1", "M2", "M3", "M4")


def export(odb_path, json_path, overlay, marker_file, bin_size):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(b):
        return [b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu]

    die = box(block.getDieArea())
    data = {"die": die, "core": box(block.getCoreArea()), "macros": [], "pins": [], "bin": bin_size}
    columns = int(die[2] // bin_size) + 1
    rows = int(die[3] // bin_size) + 1
    cell_area = [[0.0] * columns for _ in range(rows)]
    for inst in block.getInsts():
        master = inst.getMaster()
        b = box(inst.getBBox())
        if master.isBlock():
            data["macros"].append([inst.getName(), master.getName()] + b)
            continue
        if master.getType() in FILLERS:
            continue
        x = (b[0] + b[2]) / 2
        y = (b[1] + b[3]) / 2
        cell_area[int(y // bin_size)][int(x // bin_size)] += (b[2] - b[0]) * (b[3] - b[1])
    data["cell_area"] = cell_area

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                data["pins"].append([bterm.getName()] + box(shape))

    heat = [[0.0] * columns for _ in range(rows)]
    if overlay == "markers":
        points = []
        if marker_file:
            for line in open(marker_file):
                if line.strip().startswith("bbox"):
                    values = [float(v) for v in re.findall(r"-?\d+\.?\d*", line.split("on Layer")[0])]
                    points.append(((values[0] + values[2]) / 2, (values[1] + values[3]) / 2))
        else:
            category = block.findMarkerCategory("DRC")
            if category is None:
                raise SystemExit("layout_view: no DRC markers in %s and no report given" % odb_path)
            stack = [category]
            while stack:
                current = stack.pop()
                stack.extend(current.getMarkerCategories())
                for marker in current.getMarkers():
                    b = box(marker.getBBox())
                    points.append(((b[0] + b[2]) / 2, (b[1] + b[3]) / 2))
        if not points:
            raise SystemExit("layout_view: no markers found")
        for x, y in points:
            heat[min(int(y // bin_size), rows - 1)][min(int(x // bin_size), columns - 1)] += 1
        data["overlay"] = {"kind": "markers", "count": len(points), "values": heat}
    elif overlay == "congestion":
        grid = block.getGCellGrid()
        if grid is None:
            raise SystemExit("layout_view: %s holds no global-route grid" % odb_path)
        xs = list(grid.getGridX())
        ys = list(grid.getGridY())
        macros = [m[2:] for m in data["macros"]]
        ratios_of = {}
        for layer in db.getTech().getLayers():
            name = layer.getName()
            if name not in ROUTED_LAYERS:
                continue
            for i, gx in enumerate(xs):
                for j, gy in enumerate(ys):
                    capacity = grid.getCapacity(layer, i, j)
                    if capacity == 0:
                        continue
                    x = gx / dbu
                    y = gy / dbu
                    # macros block M1 to M4, which the grid counts as full use
                    if name in MACRO_BLOCKED and any(m[0] <= x < m[2] and m[1] <= y < m[3] for m in macros):
                        continue
                    ratio = grid.getUsage(layer, i, j) / capacity
                    key = (min(int(y // bin_size), rows - 1), min(int(x // bin_size), columns - 1))
                    ratios_of.setdefault(key, []).append(ratio)
        for (r, c), ratios in ratios_of.items():
            heat[r][c] = sum(ratios) / len(ratios)
        data["overlay"] = {"kind": "congestion", "values": heat}
    json.dump(data, open(json_path, "w"))


def draw(data, png, width, title):
    import pya

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("VIEW")
    view = pya.LayoutView()
    die = data["die"]
    size = data["bin"]
    scale = 1.0 / layout.dbu

    def dbox(x0, y0, x1, y1):
        return pya.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale))

    styles = []

    def layer(number, fill, frame=None, dither=0, width_px=1):
        index = layout.layer(number, 0)
        styles.append((number, fill, frame or fill, dither, width_px))
        return index

    # density shading, white to grey green
    shades = ["#ffffff", "#e3ece4", "#c8dccb", "#a9c9ae", "#88b48f", "#66a070", "#478955", "#2f6d3d"]
    shade_layers = [layer(10 + i, shades[i]) for i in range(len(shades))]
    for r, row in enumerate(data["cell_area"]):
        for c, area in enumerate(row):
            x0 = c * size
            y0 = r * size
            x1 = min(x0 + size, die[2])
            y1 = min(y0 + size, die[3])
            free = (x1 - x0) * (y1 - y0)
            for m in data["macros"]:
                ox = max(0.0, min(x1, m[4]) - max(x0, m[2]))
                oy = max(0.0, min(y1, m[5]) - max(y0, m[3]))
                free -= ox * oy
            if free <= 0.05 * size * size:
                continue
            level = min(len(shades) - 1, int(area / free / 0.1))
            top.shapes(shade_layers[level]).insert(dbox(x0, y0, x1, y1))

    # overlay, yellow to dark red, stippled so the shading shows through
    overlay = data.get("overlay")
    legend = ""
    if overlay:
        heats = ["#ffe680", "#ffbf40", "#ff8c1a", "#f25c05", "#d62d00", "#a31200", "#6b0000"]
        heat_layers = [layer(30 + i, heats[i], dither=2 if i < 2 else 0) for i in range(len(heats))]
        values = overlay["values"]
        if overlay["kind"] == "markers":
            per_area = 100.0 / (size * size)
            edges = [50, 100, 150, 200, 300, 400, 600]
            legend = "markers per 100 um2 (%d in all): " % overlay["count"] + ", ".join(
                "%s>=%d" % (name, edge) for name, edge in zip(("yellow", "", "orange", "", "red", "", "dark red"), edges) if name)
            scaled = [[v * per_area for v in row] for row in values]
        else:
            edges = [0.50, 0.55, 0.60, 0.65, 0.70, 0.75, 0.80]
            legend = "use (wires, vias, blockages) over track capacity, mean of the bin's gcells and layers: yellow>=0.50, orange>=0.60, red>=0.70, dark red>=0.80"
            scaled = values
        for r, row in enumerate(scaled):
            for c, value in enumerate(row):
                level = sum(1 for edge in edges if value >= edge) - 1
                if level >= 0:
                    top.shapes(heat_layers[level]).insert(dbox(c * size, r * size, min((c + 1) * size, die[2]), min((r + 1) * size, die[3])))

    # outlines, macros, pins
    outline = layer(1, "#000000", dither=1, width_px=2)
    core_layer = layer(2, "#808080", dither=1)
    macro_layer = layer(3, "#9ec9f0", "#1f4e79", dither=0, width_px=2)
    text_layer = layer(4, "#000000")
    pin_colours = {"north": "#c00000", "south": "#0050c0", "west": "#008000", "east": "#800080"}
    pin_layers = {side: layer(5 + i, colour) for i, (side, colour) in enumerate(pin_colours.items())}
    top.shapes(outline).insert(pya.Path([pya.Point(0, 0), pya.Point(int(die[2] * scale), 0),
                                         pya.Point(int(die[2] * scale), int(die[3] * scale)),
                                         pya.Point(0, int(die[3] * scale)), pya.Point(0, 0)], 300))
    core = data["core"]
    top.shapes(core_layer).insert(pya.Path([pya.Point(int(core[0] * scale), int(core[1] * scale)),
                                            pya.Point(int(core[2] * scale), int(core[1] * scale)),
                                            pya.Point(int(core[2] * scale), int(core[3] * scale)),
                                            pya.Point(int(core[0] * scale), int(core[3] * scale)),
                                            pya.Point(int(core[0] * scale), int(core[1] * scale))], 100))
    kinds = {"fakeregfile_128x64": "link", "fakeram7_256x34": "queue", "fakeram7_256x32": "map"}
    for index, (name, master, x0, y0, x1, y1) in enumerate(sorted(data["macros"], key=lambda m: m[2])):
        top.shapes(macro_layer).insert(dbox(x0, y0, x1, y1))
        bank = re.findall(r"\d+", name)
        label = kinds.get(master, master) + (bank[0] if bank else "")
        text = pya.Text(label, int((x0 + 0.6) * scale), int((y1 - 4 - 5 * (index % 2)) * scale))
        top.shapes(text_layer).insert(text)
    for name, x0, y0, x1, y1 in data["pins"]:
        if y1 >= die[3] - 0.01:
            side, grown = "north", (x0, die[3] - 1.2, x1, die[3])
        elif y0 <= die[1] + 0.01:
            side, grown = "south", (x0, die[1], x1, die[1] + 1.2)
        elif x0 <= die[0] + 0.01:
            side, grown = "west", (die[0], y0, die[0] + 1.2, y1)
        else:
            side, grown = "east", (die[2] - 1.2, y0, die[2], y1)
        top.shapes(pin_layers[side]).insert(dbox(*grown))

    header = 13.0 if legend else 7.0
    top.shapes(text_layer).insert(pya.Text(title, int(1 * scale), int((die[3] + header - 5.5) * scale)))
    if legend:
        top.shapes(text_layer).insert(pya.Text(legend, int(1 * scale), int((die[3] + 1.5) * scale)))

    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame, dither, width_px in styles:
        props = pya.LayerPropertiesNode()
        props.source = "%d/0@1" % number
        props.fill_color = int(fill[1:], 16)
        props.frame_color = int(frame[1:], 16)
        props.dither_pattern = dither
        props.width = width_px
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "0.1")
    view.set_config("apply-text-trans", "false")
    view.max_hier()
    bottom = -1.0
    view.zoom_box(pya.DBox(-1.0, bottom, die[2] + 1.0, die[3] + header))
    height = int(width * (die[3] + header - bottom) / (die[2] + 2.0))
    view.save_image(png, width, height)
    print("layout_view: %s %d x %d" % (png, width, height))


if os.environ.get("LAYOUT_VIEW_EXPORT"):
    export(os.environ["LAYOUT_VIEW_ODB"], os.environ["LAYOUT_VIEW_EXPORT"], os.environ.get("LAYOUT_VIEW_OVERLAY", ""),
           os.environ.get("LAYOUT_VIEW_MARKERS", ""), float(os.environ.get("LAYOUT_VIEW_BIN", "5")))
else:
    settings = globals()
    odb_path = settings.get("odb")
    png = settings.get("png")
    if not odb_path or not png:
        raise SystemExit("layout_view: give -rd odb=DB and -rd png=PNG")
    overlay = settings.get("overlay", "")
    if overlay not in ("", "markers", "congestion"):
        raise SystemExit("layout_view: overlay is markers or congestion")
    bin_size = settings.get("bin", "5")
    json_path = os.path.splitext(png)[0] + ".json"
    environment = dict(os.environ, LAYOUT_VIEW_EXPORT=json_path, LAYOUT_VIEW_ODB=odb_path,
                       LAYOUT_VIEW_OVERLAY=overlay, LAYOUT_VIEW_MARKERS=settings.get("markers", ""),
                       LAYOUT_VIEW_BIN=bin_size)
    script = os.path.abspath(__file__)
    subprocess.run(["openroad", "-python", "-exit", "-threads", "1", script], env=environment, check=True)
    with open(json_path) as handle:
        data = json.load(handle)
    draw(data, png, int(settings.get("width", "1200")), settings.get("title", os.path.basename(odb_path)))
