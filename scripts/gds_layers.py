import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# Purposes and layers that carry no mask data. Every other named layer counts
# as mask data, so a purpose the list misses makes the count high, never low.
NO_MASK_PURPOSES = {"label", "text", "boundary", "net", "nofill", "noqrc", "res", "iprobe", "diffprb", "lvs"}
MARKER_LAYERS = {"prBoundary", "Recog", "DigiBnd", "DigiSub", "TEXT", "NoDRC", "NoMetFiller", "NoRCX", "EXTBlock",
                 "RES", "IND", "SRAM", "RadHard", "PolyRes", "MemCap", "Varicap", "HeatRes", "HeatTrans", "EdgeSeal",
                 "Exchange0", "Exchange1", "Exchange2", "Exchange3", "Exchange4"}


class Failure(Exception):
    pass


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise Failure(f"no named layers in {path}")
    return names


def is_mask(name):
    base, _, purpose = name.partition(".")
    return base not in MARKER_LAYERS and purpose not in NO_MASK_PURPOSES


# A shape's key is its geometry or its text alone: properties (the router's
# net names) are no mask data. A row is (layer, datatype, kind), kind
# "shapes" or "texts".
def shape_key(shape):
    if shape.is_box():
        return "shapes", "box " + shape.box.to_s()
    if shape.is_path():
        return "shapes", "path " + shape.path.to_s()
    if shape.is_polygon():
        return "shapes", "polygon " + shape.polygon.to_s()
    if shape.is_text():
        return "texts", shape.text.to_s()
    if shape.is_edge():
        return "shapes", "edge " + shape.edge.to_s()
    return None, None


class Side:
    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise Failure(f"no file {path}")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Failure(f"cannot read {path}: {error}")
        tops = [cell.name for cell in self.layout.top_cells()]
        if top_name is None:
            if len(tops) != 1:
                raise Failure(f"{path} has {len(tops)} top cells ({', '.join(tops[:5])}), name one with --top")
            top_name = tops[0]
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise Failure(f"{path} has no cell {top_name}")
        self.path = path
        self.rows = {index: self.layout.get_info(index) for index in self.layout.layer_indexes()}
        self.index = {(info.layer, info.datatype): index for index, info in self.rows.items()}
        self.cells = {}
        self.flat = {}
        for index in [self.top.cell_index()] + list(self.top.called_cells()):
            cell = self.layout.cell(index)
            self.cells[cell.name] = (self.own_shapes(cell), self.instances(cell))

        # flat counts, children first
        for index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(index)
            if cell.name not in self.cells:
                continue
            shapes, instances = self.cells[cell.name]
            counts = Counter({row: len(keys) for row, keys in shapes.items()})
            children = Counter()
            for (child, _), number in instances.items():
                children[child] += number
            for child, number in children.items():
                for row, count in self.flat[child].items():
                    counts[row] += count * number
            self.flat[cell.name] = counts

    def own_shapes(self, cell):
        shapes = {}
        for index, info in self.rows.items():
            keys = {"shapes": [], "texts": []}
            for shape in cell.shapes(index).each():
                kind, key = shape_key(shape)
                if kind is None:
                    raise Failure(f"cell {cell.name} holds a shape of unknown type on {info}")
                keys[kind].append(key)
            for kind, found in keys.items():
                if found:
                    shapes[(info.layer, info.datatype, kind)] = sorted(found)
        return shapes

    def boxes(self, name, row, keys):
        cell = self.layout.cell(name)
        found = []
        for shape in cell.shapes(self.index[row[:2]]).each():
            kind, key = shape_key(shape)
            if kind == row[2] and key in keys:
                found.append(shape.bbox())
        return found

    def instance_box(self, name, trans, row):
        box = self.layout.cell(name).bbox(self.index[row[:2]])
        return db.ICplxTrans.from_s(trans) * box

    def instances(self, cell):
        keys = Counter()
        for instance in cell.each_inst():
            name = self.layout.cell(instance.cell_index).name
            array = instance.cell_inst
            if array.is_regular_array():
                members = array.each_cplx_trans() if array.is_complex() else array.each_trans()
                for trans in members:
                    keys[(name, trans.to_s())] += 1
            elif instance.is_complex():
                keys[(name, instance.cplx_trans.to_s())] += 1
            else:
                keys[(name, instance.trans.to_s())] += 1
        return keys


# A child's changed area goes up one level as its boxes, or as their bounding
# box when there are many, in every placement kept.
BOXES_KEPT = 100000


def compare(first, second):
    """Shapes added and removed by row, counted flat, and the boxes they lie in."""
    known = {}

    def cell_change(name_a, name_b):
        if name_a == name_b and name_a in known:
            return known[name_a]
        shapes_a, instances_a = first.cells[name_a]
        shapes_b, instances_b = second.cells[name_b]
        change = defaultdict(lambda: [0, 0, []])

        # own shapes
        for row in set(shapes_a) | set(shapes_b):
            keys_a = shapes_a.get(row, [])
            keys_b = shapes_b.get(row, [])
            if keys_a != keys_b:
                count_a, count_b = Counter(keys_a), Counter(keys_b)
                added, removed = count_b - count_a, count_a - count_b
                change[row][0] += sum(added.values())
                change[row][1] += sum(removed.values())
                if removed:
                    change[row][2] += first.boxes(name_a, row, removed)
                if added:
                    change[row][2] += second.boxes(name_b, row, added)

        # added, removed or moved instances
        for side, instances, column in ((second, instances_b - instances_a, 0), (first, instances_a - instances_b, 1)):
            for (child, trans), number in instances.items():
                for row, count in side.flat[child].items():
                    change[row][column] += count * number
                    change[row][2].append(side.instance_box(child, trans, row))

        # cells kept in place whose definition differs
        kept = defaultdict(list)
        for (child, trans), number in (instances_a & instances_b).items():
            kept[child].append((trans, number))
        for child, placements in kept.items():
            for row, (added, removed, boxes) in cell_change(child, child).items():
                if len(boxes) > BOXES_KEPT:
                    boxes = [db.Region(boxes).bbox()]
                for trans, number in placements:
                    change[row][0] += added * number
                    change[row][1] += removed * number
                    transformation = db.ICplxTrans.from_s(trans)
                    change[row][2] += [transformation * box for box in boxes]

        result = {row: entry for row, entry in change.items() if entry[0] or entry[1]}
        if name_a == name_b:
            known[name_a] = result
        return result

    return cell_change(first.top.name, second.top.name)


def geometry_differs(first, second, row, boxes):
    # Every added or removed shape lies in the boxes, so the shapes that touch
    # them differ in geometry exactly when the whole layers do.
    area = db.Region(boxes)
    regions = []
    for side in (first, second):
        index = side.index.get(row[:2])
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(db.RecursiveShapeIterator(side.layout, side.top, index, area, False)))
    return not (regions[0] ^ regions[1]).is_empty()


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one block layer by layer.")
    parser.add_argument("first", help="the revision before the change")
    parser.add_argument("second", help="the revision after the change")
    parser.add_argument("--expect-only", metavar="LAYER,LAYER", default=None,
                        help="fail when a layer outside this list changed in geometry or labels; a name is a "
                             "layer (Metal2) or a layer and purpose (Metal2.pin)")
    parser.add_argument("--top", default=None, help="top cell, when a file has more than one")
    parser.add_argument("--lyp", default=None, help="layer properties, the kit's sg13g2.lyp by default")
    arguments = parser.parse_args()
    start = time.time()

    try:
        lyp = arguments.lyp
        if lyp is None:
            if "PDK_ROOT" not in os.environ:
                raise Failure("PDK_ROOT is not set and no --lyp given")
            lyp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
        names = read_layer_names(lyp)
        order = {}
        for name in names.values():
            order.setdefault(name.partition(".")[0], len(order))

        allowed = None
        if arguments.expect_only is not None:
            allowed = {name.strip() for name in arguments.expect_only.split(",") if name.strip()}
            unknown = sorted(name for name in allowed if name not in order and name not in names.values())
            if unknown or not allowed:
                raise Failure(f"--expect-only names no layer of the kit: {', '.join(unknown) or 'empty list'}")

        first = Side(arguments.first, arguments.top)
        second = Side(arguments.second, arguments.top)
        if abs(first.layout.dbu - second.layout.dbu) > 1e-12:
            raise Failure(f"database units differ: {first.layout.dbu} and {second.layout.dbu} um")
        read = time.time() - start

        # every layer that holds a shape must be one of the kit's
        unknown = set()
        for side in (first, second):
            for shapes, _ in side.cells.values():
                unknown |= {(layer, datatype) for layer, datatype, _ in shapes if (layer, datatype) not in names}
        if unknown:
            raise Failure("layers not in the kit's layer properties: "
                          + ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(unknown)))

        change = compare(first, second)
    except Failure as error:
        print(f"ERROR {error}")
        return 2

    # geometry of the changed shape rows
    differs = {row: geometry_differs(first, second, row, entry[2])
               for row, entry in change.items() if row[2] == "shapes"}
    compared = time.time() - start - read

    def line(*cells):
        widths = (-20, -7, -6, -4, 10, 10, 8, 8, -8)
        print(" ".join(f"{text:<{-width}}" if width < 0 else f"{text:>{width}}"
                       for text, width in zip(cells, widths)).rstrip())

    rows = set(first.flat[first.top.name]) | set(second.flat[second.top.name])
    rows = sorted(rows, key=lambda row: (order[names[row[:2]].partition(".")[0]], row))
    print(f"A {first.path}: top {first.top.name}, {len(first.cells)} cells, "
          f"{sum(first.cells[first.top.name][1].values())} instances in the top")
    print(f"B {second.path}: top {second.top.name}, {len(second.cells)} cells, "
          f"{sum(second.cells[second.top.name][1].values())} instances in the top")
    print()
    line("layer", "gds", "kind", "mask", "in A", "in B", "added", "removed", "geometry")
    masks = set()
    changed_masks = []
    changed_other = []
    form_only = []
    outside = []
    for row in rows:
        name = names[row[:2]]
        mask = row[2] == "shapes" and is_mask(name)
        added, removed = change[row][:2] if row in change else (0, 0)
        if row not in change:
            geometry = ""
        elif row not in differs:
            geometry = "-"
        else:
            geometry = "differs" if differs[row] else "same"
        line(name, f"{row[0]}/{row[1]}", row[2], "yes" if mask else "no", first.flat[first.top.name][row],
             second.flat[second.top.name][row], added, removed, geometry)
        if not geometry:
            continue
        if geometry == "same":
            form_only.append(name)
            continue
        base = name.partition(".")[0]
        if mask:
            masks.add(row[0])
            if base not in changed_masks:
                changed_masks.append(base)
        else:
            changed_other.append(f"{name} ({row[2]})")
        if allowed is not None and base not in allowed and name not in allowed:
            outside.append(f"{name} {row[0]}/{row[1]} {row[2]}")
    print()
    print(f"read in {read:.1f} s, compared in {compared:.1f} s")
    if form_only:
        print(f"changed in form only, the geometry equal: {', '.join(form_only)}")
    if changed_other:
        print(f"changed without a mask: {', '.join(changed_other)}")
    if outside:
        print(f"FAIL changed outside {arguments.expect_only}: {', '.join(outside)}")
    print(f"changed layers: {', '.join(changed_masks) or 'none'}; masks: {len(masks)}")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
