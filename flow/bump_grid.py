# Bump grid on the M9 straps

import sys

import odb
from openroad import Design, Tech

PITCH = 50.0
PAD = 16.0

database, report_path = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
failures = []

# Collect the M9 straps of each rail
straps = {}
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    boxes = []
    if net is not None:
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "M9":
                    continue
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        failures.append(f"{name} has no M9 straps")
    columns = {}
    for x_min, y_min, x_max, y_max in boxes:
        columns.setdefault((x_min, x_max), []).append((y_min, y_max))
    straps[name] = columns
    print(f"bump_grid: {name} has {len(boxes)} M9 shapes in {len(columns)} straps")

# Check that every strap runs the core without a break
for name, columns in straps.items():
    for (x_min, x_max), spans in sorted(columns.items()):
        spans.sort()
        reach = spans[0][0]
        if reach > core.yMin():
            failures.append(f"{name} strap at x {x_min / dbu:.3f} starts at y {reach / dbu:.3f}, above the core")
        for y_min, y_max in spans:
            if y_min > reach:
                failures.append(f"{name} strap at x {x_min / dbu:.3f} is broken between y {reach / dbu:.3f} and {y_min / dbu:.3f}")
            reach = max(reach, y_max)
        if reach < core.yMax():
            failures.append(f"{name} strap at x {x_min / dbu:.3f} ends at y {reach / dbu:.3f}, below the core top")

# Report pitch, offset and width
lines = []
for name, columns in straps.items():
    centres = sorted((x_min + x_max) / 2 / dbu for x_min, x_max in columns)
    widths = sorted({(x_max - x_min) / dbu for x_min, x_max in columns})
    steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
    if centres:
        lines.append(f"{name} M9 straps vertical, width {widths}, {len(centres)} straps, centres from "
                     f"x {centres[0]:.3f} um at steps {steps} um")

# Group each rail's straps
# A rail's straps stand in pairs under its bump columns. Straps less than 5 um apart, edge to
# edge, form one group, and a bump column stands on the group's centre.
def strap_groups(columns):
    groups = []
    for x_min, x_max in sorted(columns):
        if groups and x_min - groups[-1][-1][1] < 5 * dbu:
            groups[-1].append((x_min, x_max))
        else:
            groups.append([(x_min, x_max)])
    return [(groups_x[0][0] + groups_x[-1][1]) / 2 / dbu for groups_x in groups]


group_centres = {name: strap_groups(columns) for name, columns in straps.items()}
for name, centres in group_centres.items():
    steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
    if centres:
        lines.append(f"{name} M9 strap groups: {len(centres)}, centres from x {centres[0]:.3f} um at steps {steps} um")

# Lay a 50 um grid on every second strap group of each rail
# Rows of one rail stand 25 um from the other's, so the two grids interleave in both directions.
bumps = []
half = PAD / 2
core_x = (core.xMin() / dbu, core.xMax() / dbu)
core_y = (core.yMin() / dbu, core.yMax() / dbu)
for index, name in enumerate(("VDD", "VSS")):
    other = straps["VSS" if name == "VDD" else "VDD"]
    centres = group_centres[name]
    if not centres:
        continue
    first = centres[0]
    x = first
    while x + half <= core_x[1]:
        if x - half >= core_x[0]:
            on_strap = any(abs(centre - x) < 1e-3 for centre in centres)
            if not on_strap:
                failures.append(f"{name} bump column at x {x:.3f} is on no {name} strap group")
            for x_min, x_max in other:
                if x_min / dbu < x + half and x_max / dbu > x - half:
                    failures.append(f"{name} bump column at x {x:.3f} covers a strap of the other rail at {x_min / dbu:.3f}")
            y = core_y[0] + half + 1.0 + index * PITCH / 2
            while y + half <= core_y[1]:
                bumps.append((name, x, y))
                y += PITCH
        x += PITCH

# Write the grid
with open(report_path, "w") as report:
    for line in lines:
        report.write(line + "\n")
    for name, x, y in bumps:
        report.write(f"bump {name} {x:.3f} {y:.3f}\n")
for line in lines:
    print(f"bump_grid: {line}")
for name in ("VDD", "VSS"):
    print(f"bump_grid: {sum(1 for bump in bumps if bump[0] == name)} {name} bumps of {PAD:.0f} um on a {PITCH:.0f} um grid")
for failure in failures[:20]:
    print(f"bump_grid: FAIL {failure}")
if failures:
    sys.exit(1)
print("bump_grid: PASS")
