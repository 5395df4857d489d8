"""Marker statistics for a cropped routing window: per-master shares and the H1-H4 checks."""
import bisect
import collections
import random
import re
import sys

dump_file, drc_file, x_low, y_low, x_high, y_high = sys.argv[1], sys.argv[2], *map(float, sys.argv[3:7])

# Instances, pins and supply vias
insts, pins, vias = [], [], collections.defaultdict(list)
pin_owner = collections.Counter()
for line in open(dump_file):
    field = line.split()
    if field[0] == "inst":
        insts.append((field[1], field[2], *[int(v) / 1000 for v in field[3:7]]))
    elif field[0] == "pin":
        pin_owner[field[1]] += 1
        x0, y0, x1, y1 = [int(v) / 1000 for v in field[3:7]]
        pins.append(((x0 + x1) / 2, (y0 + y1) / 2))
    elif field[0] == "via":
        x0, y0, x1, y1 = [int(v) / 1000 for v in field[3:7]]
        vias[field[2]].append(((x0 + x1) / 2, (y0 + y1) / 2))
cells = [i for i in insts if not i[1].startswith("fake")]

# Markers
markers = []
kind = None
for line in open(drc_file):
    m = re.match(r"\s*violation type:\s*(.*)", line)
    if m:
        kind = m.group(1).strip()
    m = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", line)
    if m:
        markers.append((kind, m.group(5), *map(float, m.group(1, 2, 3, 4))))
print(f"markers {len(markers)}")
table = collections.Counter((k, l) for k, l, *_ in markers)
for layer in sorted({l for _, l in table}):
    print(f"  {layer}: " + ", ".join(f"{k} {n}" for (k, l), n in table.most_common() if l == layer))

low = [m for m in markers if m[1] in ("M2", "M3")]
print(f"M2/M3 markers {len(low)}")

# Masters touching each marker
grid = collections.defaultdict(list)
for index, cell in enumerate(cells):
    for gx in range(int(cell[2]), int(cell[4]) + 1):
        for gy in range(int(cell[3]), int(cell[5]) + 1):
            grid[gx, gy].append(index)

def touching(x0, y0, x1, y1, eps=0.001):
    found = set()
    for gx in range(int(x0 - eps), int(x1 + eps) + 1):
        for gy in range(int(y0 - eps), int(y1 + eps) + 1):
            for index in grid.get((gx, gy), ()):
                c = cells[index]
                if c[2] <= x1 + eps and c[4] >= x0 - eps and c[3] <= y1 + eps and c[5] >= y0 - eps:
                    found.add(index)
    return found

hits = collections.Counter()
any_sdf = any_buf2 = none = 0
for _, _, x0, y0, x1, y1 in low:
    found = touching(x0, y0, x1, y1)
    masters = {cells[i][1] for i in found}
    for master in masters:
        hits[master] += 1
    any_sdf += any(m.startswith("SDF") for m in masters)
    any_buf2 += any(m.startswith("BUFx2_") for m in masters)
    none += not masters

count = collections.Counter(c[1] for c in cells)
area = collections.Counter()
for c in cells:
    area[c[1]] += (c[4] - c[2]) * (c[5] - c[3])
total_area = sum(area.values())
pin_count = collections.Counter()
for c in cells:
    pin_count[c[1]] += pin_owner[c[0]]
total_pins = sum(pin_count.values())
print(f"\n{'master':28s} {'insts':>6s} {'inst%':>6s} {'area%':>6s} {'markers':>7s} {'mark%':>6s} {'ratio/area':>10s} {'pin%':>5s} {'ratio/pin':>9s}")
for master, n in hits.most_common(12):
    share = n / len(low)
    print(f"{master:28s} {count[master]:6d} {100*count[master]/len(cells):6.1f} {100*area[master]/total_area:6.1f} "
          f"{n:7d} {100*share:6.1f} {share/(area[master]/total_area):10.2f} {100*pin_count[master]/total_pins:5.1f} {share/(pin_count[master]/total_pins):9.2f}")
sdf_count = sum(n for m, n in count.items() if m.startswith("SDF"))
sdf_area = sum(a for m, a in area.items() if m.startswith("SDF"))
buf_count = sum(n for m, n in count.items() if m.startswith("BUFx2_"))
buf_area = sum(a for m, a in area.items() if m.startswith("BUFx2_"))
sdf_pins = sum(n for m, n in pin_count.items() if m.startswith("SDF"))
print(f"\nH1 SDF* hold {100*sdf_pins/total_pins:.1f}% of signal pins")
print(f"H1 markers touching SDF* {100*any_sdf/len(low):.1f}% vs SDF* {100*sdf_count/len(cells):.1f}% of cells, {100*sdf_area/total_area:.1f}% of cell area")
print(f"H4a markers touching BUFx2 {100*any_buf2/len(low):.1f}% vs BUFx2 {100*buf_count/len(cells):.1f}% of cells, {100*buf_area/total_area:.1f}% of cell area")
print(f"markers touching no cell {none}")

# H2: distance to the nearest V2..V4 supply via, against random points among the cells
stack = sorted(v for layer in ("M2", "M3", "M4") for v in vias[layer]
               if x_low - 6 <= v[0] <= x_high + 6 and y_low - 6 <= v[1] <= y_high + 6)
xs = [v[0] for v in stack]

def nearest(x, y):
    lo, hi = bisect.bisect_left(xs, x - 6), bisect.bisect_right(xs, x + 6)
    return min(((stack[i][0] - x) ** 2 + (stack[i][1] - y) ** 2) ** 0.5 for i in range(lo, hi))

random.seed(1)
sample = []
while len(sample) < 5000:
    c = random.choice(cells)
    sample.append((random.uniform(c[2], c[4]), random.uniform(c[3], c[5])))
marker_distance = [nearest((m[2] + m[4]) / 2, (m[3] + m[5]) / 2) for m in low]
random_distance = [nearest(x, y) for x, y in sample]
for limit in (0.25, 0.5, 1.0):
    mark = sum(d <= limit for d in marker_distance) / len(low)
    rand = sum(d <= limit for d in random_distance) / len(sample)
    print(f"H2 within {limit} um of a V2-V4 supply via: markers {100*mark:.1f}%  random {100*rand:.1f}%  ratio {mark/rand:.2f}")

# H3: gaps between neighbours in a row
rows = collections.defaultdict(list)
for c in cells:
    rows[round(c[3], 3)].append(c)
gaps = []
for row in rows.values():
    row.sort(key=lambda c: c[2])
    gaps += [round(b[2] - a[4], 3) for a, b in zip(row, row[1:])]
zero = sum(g <= 0.0005 for g in gaps)
print(f"\nH3 neighbour pairs {len(gaps)}, zero gap {zero} ({100*zero/len(gaps):.1f}%), gap histogram (um): "
      + ", ".join(f"{g}:{n}" for g, n in sorted(collections.Counter(gaps).items())[:8]))
abut = [(a, b) for row in rows.values() for a, b in zip(row, row[1:]) if b[2] - a[4] <= 0.0005]
abut_points = [(a[4], a[3], a[5]) for a, b in abut]
at_abut = 0
for _, _, x0, y0, x1, y1 in low:
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    at_abut += any(abs(cx - x) <= 0.1 and ya <= cy <= yb for x, ya, yb in abut_points)
random_abut = sum(any(abs(px - x) <= 0.1 and ya <= py <= yb for x, ya, yb in abut_points) for px, py in sample[:2000]) / 2000
print(f"H3 markers within 0.1 um of an abutment {100*at_abut/len(low):.1f}% vs random {100*random_abut:.1f}%")

# H4b: pin density against markers in 2 um bins
bin_pins, bin_marks = collections.Counter(), collections.Counter()
for x, y in pins:
    bin_pins[int((x - x_low) // 2), int((y - y_low) // 2)] += 1
for m in low:
    bin_marks[int(((m[2] + m[4]) / 2 - x_low) // 2), int(((m[3] + m[5]) / 2 - y_low) // 2)] += 1
keys = [(i, j) for i in range(int((x_high - x_low) // 2)) for j in range(int((y_high - y_low) // 2))]
p = [bin_pins[k] for k in keys]
q = [bin_marks[k] for k in keys]
mean_p, mean_q = sum(p) / len(p), sum(q) / len(q)
cov = sum((a - mean_p) * (b - mean_q) for a, b in zip(p, q))
var_p = sum((a - mean_p) ** 2 for a in p)
var_q = sum((b - mean_q) ** 2 for b in q)
print(f"\nH4b 2 um bins {len(keys)}, pins/um2 mean {mean_p/4:.2f}, Pearson r(pins, markers) {cov/(var_p*var_q)**0.5:.2f}")
order = sorted(keys, key=lambda k: bin_pins[k])
quarter = len(order) // 4
for name, part in (("lowest", order[:quarter]), ("highest", order[-quarter:])):
    pin_sum = sum(bin_pins[k] for k in part)
    mark_sum = sum(bin_marks[k] for k in part)
    print(f"H4b {name} pin-density quarter: {pin_sum/len(part)/4:.2f} pins/um2, {mark_sum/len(part):.2f} markers/bin, {mark_sum/max(pin_sum,1)*100:.1f} markers per 100 pins")
