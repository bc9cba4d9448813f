import argparse
import re
import subprocess

import klayout.db as db
import klayout.lay as lay

# routing metal as drawn, by GDS layer number, Metal2 to Metal5
ROUTING = {10, 30, 50, 67}
NEW, EARLIER, CLUSTER = (db.LayerInfo(number, 0) for number in (1000, 1001, 1002))
SKIPPED = ("SPACER", "ANTENNACELL", "WELLTAP")


def masters(path):
    sizes = {}
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.M | re.S):
        kind = re.search(r"CLASS ([^;]+);", body).group(1)
        width, height = re.search(r"SIZE (\S+) BY (\S+) ;", body).groups()
        if not any(word in kind for word in SKIPPED):
            sizes[name] = (float(width), float(height))
    return sizes


def components(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    placed = {}
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        placed[name] = (master, int(x) / scale, int(y) / scale, orient)
    return placed


def box(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def clusters(boxes, step):
    bins = {}
    for item in boxes:
        centre = item.center()
        bins.setdefault((int(centre.x // step), int(centre.y // step)), []).append(item)
    found = []
    while bins:
        todo, members = [next(iter(bins))], []
        while todo:
            i, j = todo.pop()
            if (i, j) in bins:
                members += bins.pop((i, j))
                todo += [(i + di, j + dj) for di in (-1, 0, 1) for dj in (-1, 0, 1)]
        frame = db.DBox()
        for item in members:
            frame += item
        found.append((len(members), frame))
    return sorted(found, key=lambda cluster: -cluster[0])


def style(view, layer, fill, frame, pattern, width):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer.layer}/{layer.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


parser = argparse.ArgumentParser(description="Picture of the cells an ECO added to the routed layout.")
parser.add_argument("start", help="DEF of the layout before the ECO, or - with --names")
parser.add_argument("variant", help="DEF of the layout after the ECO")
parser.add_argument("gds", help="GDS of the layout after the ECO")
parser.add_argument("output", help="PNG to write")
parser.add_argument("--names", help="mark the cells whose names match this expression instead of the added ones")
parser.add_argument("--earlier", help="DEF of an intermediate ECO, whose cells are drawn in a second colour")
parser.add_argument("--lef", required=True, help="standard cell LEF")
parser.add_argument("--lyp", required=True, help="KLayout layer properties of the kit")
parser.add_argument("--step", type=float, default=50, help="grid of the clustering in um")
parser.add_argument("--largest", action="store_true", help="window on the largest cluster only")
parser.add_argument("--margin", type=float, default=20, help="margin around the window in um")
parser.add_argument("--width", type=int, default=800, help="width of the PNG in pixels")
parser.add_argument("--pale", type=int, default=110, help="brightening of the routing layers")
parser.add_argument("--colours", type=int, default=64, help="colours of the PNG palette")
arguments = parser.parse_args()

# cells added by the ECO, or those named
sizes = masters(arguments.lef)
start = {} if arguments.names else components(arguments.start)
earlier = components(arguments.earlier) if arguments.earlier else {}
added = {name: placement for name, placement in components(arguments.variant).items()
         if name not in start and placement[0] in sizes
         and (not arguments.names or re.match(arguments.names, name))}
boxes = {name: box(sizes, *placement) for name, placement in added.items()}
found = clusters(list(boxes.values()), arguments.step)
for count, frame in found:
    print(f"cluster of {count} cells at {frame}")

# window in um
window = db.DBox()
for count, frame in found[:1] if arguments.largest else found:
    window += frame
window = window.enlarged(arguments.margin, arguments.margin)

# layout with the markers on top
view = lay.LayoutView()
view.load_layout(arguments.gds)
view.load_layer_props(arguments.lyp)
layout = view.cellview(0).layout()
top = layout.top_cell()
drawn = [name for name, item in boxes.items() if window.contains(item.center())]
for name in drawn:
    top.shapes(layout.layer(EARLIER if name in earlier else NEW)).insert(boxes[name])
for count, frame in found:
    top.shapes(layout.layer(CLUSTER)).insert(db.DPolygon(frame.enlarged(2, 2)).to_itype(layout.dbu))

# routing layers only, paled so that the markers stand out
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = node.source_layer in ROUTING and node.source_datatype == 0
    node.fill_brightness = node.frame_brightness = arguments.pale
    iterator.next()

# A cell row is 3.78 um tall. Below a pixel an um a wider outline keeps each
# cell a visible dot.
outline = 1 if arguments.width / window.width() > 1 else 3
style(view, NEW, 0xff00ff, 0xff00ff, 0, outline)
style(view, EARLIER, 0x0050ff, 0x0050ff, 0, outline)
style(view, CLUSTER, 0x000000, 0x000000, 1, 2)
view.set_config("background-color", "#ffffff")
view.max_hier()

# picture with a small palette, without dates so that a rerun gives the same file
height = round(arguments.width * window.height() / window.width())
view.save_image_with_options(arguments.output, arguments.width, height, 0, 1, 0, window, False)
subprocess.run(["convert", arguments.output, "-colors", str(arguments.colours), "-strip",
                "-define", "png:exclude-chunks=date,time", arguments.output], check=True)
print(f"window {window.left:.1f} {window.bottom:.1f} {window.right:.1f} {window.top:.1f} um")
print(f"{len(drawn)} new cells drawn, {sum(name in earlier for name in drawn)} of them from the earlier ECO")
