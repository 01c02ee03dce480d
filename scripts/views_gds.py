"""Reads the hand-off GDS with KLayout and holds it to the abstract read by views_read.tcl."""
import os
import re
import sys

import klayout.db as db

# The kit gives the SRAM macros as LEF and Liberty only, so their cells in the GDS are empty.
ABSTRACT_ONLY = {"fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256"}

views = os.environ["VIEWS"]
read_dir = os.environ["READ_DIR"]
layer_file = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt")
passed = 0
failed = 0


def check(name, ok, detail):
    global passed, failed
    if ok:
        print(f"PASS {name}: {detail}")
        passed += 1
    else:
        print(f"FAIL {name}: {detail}")
        failed += 1


def listing(items):
    items = list(items)
    if not items:
        return ""
    more = ", ..." if len(items) > 4 else ""
    return ": " + ", ".join(items[:4]) + more


def run():
    # LAYERS
    # Layer numbers come from the kit's KLayout technology, whose map names M8, M8.LABEL and so on.
    with open(layer_file) as handle:
        technology = handle.read()
    layers = dict(re.findall(r"'([A-Za-z0-9.]+) : (\d+/\d+)'", technology))
    if "M9" not in layers or "M4.LABEL" not in layers:
        raise RuntimeError(f"no layer map with M9 and M4.LABEL in {layer_file}")

    # ABSTRACT
    outline = None
    signals = {}
    straps = {"M8": [], "M9": []}
    with open(os.path.join(read_dir, "abstract.txt")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "outline":
                outline = (float(words[1]), float(words[2]))
                continue
            if words[0] == "obstruction":
                words.insert(1, "-")
            if len(words) != 7:
                raise RuntimeError(f"unread line in abstract.txt: {line.strip()}")
            kind, name, layer = words[0], words[1], words[2]
            box = db.DBox(*(float(value) for value in words[3:7]))
            if kind == "signal":
                signals.setdefault(name, []).append((layer, box))
            elif kind in ("supply", "obstruction") and layer in straps:
                straps[layer].append(box)
            else:
                raise RuntimeError(f"unread line in abstract.txt: {line.strip()}")
    if outline is None or not signals:
        raise RuntimeError("abstract.txt holds no outline or no signal pins")

    # CELLS
    layout = db.Layout()
    layout.read(os.path.join(views, "kerria_prc.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    check("gds:top", tops == ["kerria_prc"], f"top cells {tops}")
    top = layout.cell("kerria_prc")
    if top is None:
        return
    bbox = top.dbbox()
    check("gds:outline", abs(bbox.width() - outline[0]) < 0.0005 and abs(bbox.height() - outline[1]) < 0.0005
          and bbox.left == 0 and bbox.bottom == 0, f"extent {bbox} against {outline[0]} x {outline[1]} um")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or cell.is_empty())
    missing = [name for name in empty if name not in ABSTRACT_ONLY]
    sram = [name for name in empty if name in ABSTRACT_ONLY]
    check("gds:cells", not missing, f"{layout.cells()} cells, {len(missing)} empty or undefined{listing(missing)}"
          f" besides {len(sram)} SRAM cells that the kit gives as abstracts only ({', '.join(sram)})")

    # PIN LABELS
    # Every signal pin of the abstract has its label on the layer of its shape, inside it.
    unlabelled = []
    labels = {}
    for layer in {layer for shapes in signals.values() for layer, _ in shapes}:
        number, datatype = (int(value) for value in layers[layer + ".LABEL"].split("/"))
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer, shape.text_dpos))
    for name, shapes in signals.items():
        found = labels.get(name, [])
        if not any(label_layer == layer and box.enlarged(0.001, 0.001).contains(position)
                   for layer, box in shapes for label_layer, position in found):
            unlabelled.append(name)
    check("gds:labels", not unlabelled,
          f"{len(signals) - len(unlabelled)} of {len(signals)} signal pins labelled on their shape{listing(sorted(unlabelled))}")

    # UPPER LAYERS
    # Every M8 and M9 shape of the layout lies on an obstruction or a supply pin of the abstract.
    outside = []
    for layer, boxes in straps.items():
        covered = db.Region([box.to_itype(layout.dbu) for box in boxes])
        number, datatype = (int(value) for value in layers[layer].split("/"))
        index = layout.find_layer(number, datatype)
        drawn = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        drawn.merge()
        extra = drawn - covered
        print(f"NOTE {layer}: {drawn.count()} merged shapes, {extra.count()} outside the abstract's straps")
        if drawn.is_empty() or not extra.is_empty():
            outside.append(f"{layer} {extra.count()} shapes outside, {drawn.count()} drawn")
    check("gds:straps", not outside, f"M8 and M9 shapes against the abstract{listing(outside)}")


try:
    run()
except Exception as error:
    check("run", False, f"{type(error).__name__}: {error}")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
