import os
import sys

import klayout.db as db

source, work = sys.argv[1], sys.argv[2]
MOVED_CELL = "sg13g2_nand2_1"
EDITED_CELL = "RSC_IHPSG13_DFPQD_MSAFFX2N_half"


def read():
    layout = db.Layout()
    layout.read(source)
    return layout, layout.top_cell()


def flat_rows(layout, cell):
    rows = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for item in cell.begin_shapes_rec(index):
            kind = "texts" if item.shape().is_text() else "shapes"
            rows[(info.layer, info.datatype, kind)] = rows.get((info.layer, info.datatype, kind), 0) + 1
    return rows


# each copy with the rows gds_layers.py must report for it
def write(layout, name, rows):
    layout.write(os.path.join(work, name + ".gds"))
    with open(os.path.join(work, name + ".expected"), "w") as expected:
        for (layer, datatype, kind), (added, removed) in sorted(rows.items()):
            expected.write(f"{layer}/{datatype} {kind} {added} {removed}\n")


# one Metal3 box in the top cell
layout, top = read()
center = top.bbox().center()
top.shapes(layout.layer(30, 0)).insert(db.Box(center.x, center.y, center.x + 2000, center.y + 200))
write(layout, "metal3", {(30, 0, "shapes"): (1, 0)})

# One standard cell moved 20 um past the east edge, where it overlaps nothing,
# so that all its layers differ in geometry.
layout, top = read()
cell = layout.cell(MOVED_CELL)
instance = next(item for item in top.each_inst() if item.cell_index == cell.cell_index())
instance.transform(db.Trans(db.Vector(top.bbox().right - instance.bbox().left + 20000, 0)))
write(layout, "moved", {row: (count, count) for row, count in flat_rows(layout, cell).items()})

# One Metal1 box added to a cell deep in the SRAM macros, in a gap of its own
# Metal1, and counted flat through a scratch layer that is deleted before
# the copy is written.
layout, top = read()
cell = layout.cell(EDITED_CELL)
metal1 = db.Region(cell.begin_shapes_rec(layout.layer(8, 0)))
gaps = (db.Region(cell.bbox().enlarged(-500, -500)) - metal1).sized(-60)
spot = next(next(iter(gaps.each())).each_point_hull())
box = db.Box(spot.x - 50, spot.y - 50, spot.x + 50, spot.y + 50)
if not (db.Region(box) & metal1).is_empty():
    sys.exit(f"no gap in the Metal1 of {EDITED_CELL}")
cell.shapes(layout.layer(8, 0)).insert(box)
scratch = layout.layer(1000, 0)
cell.shapes(scratch).insert(box)
placements = sum(1 for _ in top.begin_shapes_rec(scratch))
layout.delete_layer(scratch)
write(layout, "cell", {(8, 0, "shapes"): (placements, 0)})

# a label renamed and a wire's net name changed, neither a mask change
layout, top = read()
labels = top.shapes(layout.layer(10, 25))
label = next(iter(labels.each()))
text = label.text
text.string += "_renamed"
label.text = text
wire = next(item for item in top.shapes(layout.layer(10, 0)).each() if item.is_path())
wire.set_property(1, "renamed_net")
write(layout, "label", {(10, 25, "texts"): (1, 1)})

# a Metal5 box split in two halves, the same geometry
layout, top = read()
strap = next(item for item in top.shapes(layout.layer(67, 0)).each() if item.is_box())
box = strap.box
strap.delete()
middle = box.left + box.width() // 2
top.shapes(layout.layer(67, 0)).insert(db.Box(box.left, box.bottom, middle, box.top))
top.shapes(layout.layer(67, 0)).insert(db.Box(middle, box.bottom, box.right, box.top))
write(layout, "split", {(67, 0, "shapes"): (2, 1)})

# a shape on a layer the kit does not name
layout, top = read()
top.shapes(layout.layer(255, 0)).insert(db.Box(center.x, center.y, center.x + 200, center.y + 200))
write(layout, "unknown", {})

print(f"{MOVED_CELL} moved, {EDITED_CELL} edited in {placements} placements, label {text.string}, Metal5 box {box} split")
