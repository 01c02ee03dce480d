"""Prints where each unit's cells lie: the middle 80% of its cells in x and in y, in um.

Reads the boxes file that scripts/layout_boxes.tcl writes. With UNIT:X, that unit is reported
as two parts, west and east of x = X um, for a unit that the placer put in two places. The
specification's placement table is taken from this output for the run that it names.
"""
import sys

if len(sys.argv) < 2:
    sys.exit("usage: unit_extents.py BOXES [UNIT:X ...]")
splits = {}
for argument in sys.argv[2:]:
    unit, _, position = argument.rpartition(":")
    try:
        splits[unit] = float(position)
    except ValueError:
        sys.exit(f"unit_extents: '{argument}' is not UNIT:X")
centres = {}
die = None
for number, line in enumerate(open(sys.argv[1]), 1):
    fields = line.replace("\\", "").split()
    if len(fields) != 5:
        sys.exit(f"unit_extents: line {number} is not 'unit x0 y0 x1 y1': {line.strip()}")
    unit, values = fields[0], [float(value) for value in fields[1:]]
    if unit == "die":
        die = values
        continue
    if unit.startswith("g_lane"):
        unit = unit.split("]")[0] + "]"
    x, y = (values[0] + values[2]) / 2, (values[1] + values[3]) / 2
    if unit in splits:
        unit += " west" if x < splits[unit] else " east"
    centres.setdefault(unit, []).append((x, y))
if die is None:
    sys.exit("unit_extents: the boxes file has no die line")
for unit in splits:
    if f"{unit} west" not in centres or f"{unit} east" not in centres:
        sys.exit(f"unit_extents: {unit} has no cells on one side of x = {splits[unit]} um")


def middle(values):
    ordered = sorted(values)
    return ordered[int(0.1 * (len(ordered) - 1))], ordered[int(0.9 * (len(ordered) - 1))]


print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
for unit in sorted(centres):
    if unit in ("macro", "other"):
        continue
    xs = middle([x for x, _ in centres[unit]])
    ys = middle([y for _, y in centres[unit]])
    print(f"{unit:18s} {len(centres[unit]):6d} cells  x {xs[0]:.0f} to {xs[1]:.0f} um  y {ys[0]:.0f} to {ys[1]:.0f} um")
