"""Marker types against the distance to the nearest V2..V4 supply via."""
import bisect, collections, re, sys
dump_file, drc_file = sys.argv[1:3]
stack = sorted(((int(f[3]) + int(f[5])) / 2000, (int(f[4]) + int(f[6])) / 2000)
               for f in (l.split() for l in open(dump_file)) if f[0] == "via" and f[2] in ("M2", "M3", "M4"))
xs = [v[0] for v in stack]
def nearest(x, y):
    lo, hi = bisect.bisect_left(xs, x - 3), bisect.bisect_right(xs, x + 3)
    return min([((stack[i][0] - x) ** 2 + (stack[i][1] - y) ** 2) ** 0.5 for i in range(lo, hi)] or [9])
table = collections.defaultdict(lambda: [0, 0])
kind = None
for line in open(drc_file):
    m = re.match(r"\s*violation type:\s*(.*)", line)
    if m: kind = m.group(1).strip()
    m = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", line)
    if m:
        x0, y0, x1, y1 = map(float, m.group(1, 2, 3, 4))
        key = (m.group(5), kind)
        table[key][0] += 1
        table[key][1] += nearest((x0 + x1) / 2, (y0 + y1) / 2) <= 0.25
for (layer, kind), (n, near) in sorted(table.items(), key=lambda t: -t[1][0])[:16]:
    print(f"{layer:3s} {kind:26s} {n:5d}  within 0.25 um of a supply via {100*near/n:5.1f}%")
