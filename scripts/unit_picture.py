"""usage: unit_picture.py DUMP [--placement PNG] [--congestion PNG] [--route PNG]

Pictures of a layout by unit, from the dump scripts/unit_picture.tcl writes:
the placement coloured by unit, a RUDY estimate of the routing demand at
placement, and the global router's own usage where the database holds it.
Prints the cells of each unit with their centroid and halves, and the
fullest bins of each map.
"""
import argparse
import math
import os
import subprocess
import sys

UNITS = [
    ("lane[0]", "#1f5fbf"),
    ("lane[1]", "#4fb0e8"),
    ("lane[2]", "#c0392b"),
    ("lane[3]", "#f0932b"),
    ("u_transpose", "#8e2bd0"),
    ("u_demapper", "#2e9d4a"),
    ("u_chan_buffer", "#9bbf3a"),
    ("u_soft_store", "#8c5a2b"),
    ("u_scheduler", "#e377c2"),
    ("u_output", "#136f63"),
    ("u_passthrough", "#e6c229"),
    ("u_cdc", "#17becf"),
    ("u_apb_regs", "#5d6d7e"),
    ("spares", "#000000"),
    ("clock", "#ff00ff"),
    ("repair", "#b8b8b8"),
    ("other", "#e0d8c0"),
]
COLOUR = dict(UNITS)
LANES = ["lane[%d]" % lane for lane in range(4)]
HEAT = [(0.0, (255, 255, 255)), (0.25, (255, 240, 150)), (0.5, (253, 174, 60)),
        (0.75, (227, 74, 35)), (1.0, (128, 0, 38))]
FONT = 'font-family="DejaVu Sans" font-size="11"'


def fail(message):
    print("FAIL unit picture: " + message)
    sys.exit(1)


def read_dump(path):
    if not os.path.isfile(path):
        fail("no dump " + path)
    dump = {"cells": [], "nets": [], "srams": [], "layers": {}, "gcells": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "database":
                    dump["database"] = fields[1]
                elif kind in ("die", "core"):
                    dump[kind] = tuple(float(value) for value in fields[1:5])
                elif kind == "layer":
                    dump["layers"][fields[1]] = (fields[2], float(fields[3]))
                elif kind == "sram":
                    dump["srams"].append((fields[1], tuple(float(value) for value in fields[3:7])))
                elif kind == "cell":
                    dump["cells"].append((fields[1], fields[3], tuple(float(value) for value in fields[5:9])))
                elif kind == "net":
                    dump["nets"].append((fields[1], int(fields[3]), tuple(float(value) for value in fields[4:8]),
                                         fields[8]))
                elif kind == "gcell":
                    dump["gcells"].append((fields[1], int(fields[2]), int(fields[3]),
                                           tuple(float(value) for value in fields[4:8]),
                                           int(fields[8]), int(fields[9])))
                elif kind == "end":
                    dump["end"] = True
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                fail("%s line %d not understood: %s" % (path, number, line.strip()[:80]))
    for key in ("database", "die", "core", "end"):
        if key not in dump:
            fail("no %s record in %s" % (key, path))
    if not dump["cells"]:
        fail("no cells in " + path)
    return dump


class Canvas:
    def __init__(self, die, width, title, legend_height):
        self.die = die
        self.width = width
        self.map_height = int(round(width * (die[3] - die[1]) / (die[2] - die[0])))
        self.top = 18
        self.height = self.top + self.map_height + legend_height
        self.shapes = ['<rect width="%d" height="%d" fill="white"/>' % (width, self.height),
                       '<text x="4" y="13" %s>%s</text>' % (FONT, title)]

    def x(self, value):
        return (value - self.die[0]) / (self.die[2] - self.die[0]) * self.width

    def y(self, value):
        return self.top + (self.die[3] - value) / (self.die[3] - self.die[1]) * self.map_height

    def box(self, rect, fill):
        left, right = self.x(rect[0]), self.x(rect[2])
        top, bottom = self.y(rect[3]), self.y(rect[1])
        self.shapes.append('<rect x="%.2f" y="%.2f" width="%.2f" height="%.2f" fill="%s"/>'
                           % (left, top, right - left, bottom - top, fill))

    def frame(self, rect, width=1.0):
        # the convert renderer leaves the stroke of an unfilled rect out, so
        # outlines are drawn as lines
        left, right = self.x(rect[0]), self.x(rect[2])
        top, bottom = self.y(rect[3]), self.y(rect[1])
        for x1, y1, x2, y2 in ((left, top, right, top), (right, top, right, bottom),
                               (right, bottom, left, bottom), (left, bottom, left, top)):
            self.shapes.append('<line x1="%.1f" y1="%.1f" x2="%.1f" y2="%.1f" stroke="black" stroke-width="%g"/>'
                               % (x1, y1, x2, y2, width))

    def text(self, x, y, words, extra=""):
        self.shapes.append('<text x="%.1f" y="%.1f" %s %s>%s</text>' % (x, y, FONT, extra, words))

    def outline(self, dump):
        self.frame(dump["die"])
        middle = (dump["core"][1] + dump["core"][3]) / 2
        self.shapes.append('<line x1="0" y1="%.1f" x2="%d" y2="%.1f" stroke="#404040" stroke-width="0.6" '
                           'stroke-dasharray="4,3"/>' % (self.y(middle), self.width, self.y(middle)))
        for name, rect in dump["srams"]:
            self.frame(rect, 1.2)
            label = name.split(".")[1] if "." in name else name
            self.text(self.x(rect[0]) + 3, self.y(rect[3]) + 12, label)

    def write(self, path, colours):
        svg = '<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">%s</svg>' % (
            self.width, self.height, "".join(self.shapes))
        subprocess.run(["convert", "svg:-", "-colors", str(colours), path], input=svg.encode(), check=True)
        return os.path.getsize(path)


def heat(value):
    value = min(max(value, 0.0), 1.0)
    for (low, first), (high, second) in zip(HEAT, HEAT[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return "#%02x%02x%02x" % tuple(int(round(a + (b - a) * share)) for a, b in zip(first, second))
    return "#%02x%02x%02x" % HEAT[-1][1]


def heat_legend(canvas, low, high, words, overflow=None):
    y = canvas.top + canvas.map_height + 8
    steps = 40
    for step in range(steps):
        canvas.shapes.append('<rect x="%.1f" y="%d" width="%.1f" height="10" fill="%s"/>'
                             % (10 + step * 300 / steps, y, 300 / steps + 0.5, heat((step + 0.5) / steps)))
    for tick in range(5):
        canvas.text(10 + tick * 75 - 6, y + 23, "%.2g" % (low + (high - low) * tick / 4))
    canvas.text(320, y + 9, words)
    if overflow:
        canvas.shapes.append('<rect x="320" y="%d" width="10" height="10" fill="%s"/>' % (y + 14, overflow))
        canvas.text(334, y + 23, "overflow on a layer")


def overlaps(rect, others):
    return any(rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]
               for other in others)


def bin_grid(die, size):
    columns = max(1, int(math.ceil((die[2] - die[0]) / size)))
    rows = max(1, int(math.ceil((die[3] - die[1]) / size)))
    return columns, rows


def unit_table(dump):
    middle = (dump["core"][1] + dump["core"][3]) / 2
    stats = {}
    for name, unit, rect in dump["cells"]:
        x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        entry = stats.setdefault(unit, [0, 0.0, 0.0, 0])
        entry[0] += 1
        entry[1] += x
        entry[2] += y
        entry[3] += y > middle
    order = [unit for unit, _ in UNITS if unit in stats] + sorted(set(stats) - set(COLOUR))
    print("units of %s (core centre line at y %.1f um)" % (dump["database"], middle))
    print("%-14s %7s %9s %9s %7s %7s" % ("unit", "cells", "x um", "y um", "north", "south"))
    for unit in order:
        count, sum_x, sum_y, north = stats[unit]
        print("%-14s %7d %9.1f %9.1f %6.1f%% %6.1f%%" % (unit, count, sum_x / count, sum_y / count,
                                                       100.0 * north / count, 100.0 * (count - north) / count))
    print("cells %d" % len(dump["cells"]))


def placement_picture(dump, path, width, block):
    die = dump["die"]
    name = os.path.basename(dump["database"])
    canvas = Canvas(die, width, "placement by unit, " + name, 64)
    columns = width // block
    rows = canvas.map_height // block
    pixel_x = (die[2] - die[0]) / columns
    pixel_y = (die[3] - die[1]) / rows
    areas = {}
    for cell, unit, rect in dump["cells"]:
        unit = unit if unit in COLOUR else "other"
        first_x = max(0, int((rect[0] - die[0]) / pixel_x))
        last_x = min(columns - 1, int((rect[2] - die[0]) / pixel_x))
        first_y = max(0, int((die[3] - rect[3]) / pixel_y))
        last_y = min(rows - 1, int((die[3] - rect[1]) / pixel_y))
        for row in range(first_y, last_y + 1):
            top = die[3] - row * pixel_y
            overlap_y = min(rect[3], top) - max(rect[1], top - pixel_y)
            for column in range(first_x, last_x + 1):
                left = die[0] + column * pixel_x
                overlap = (min(rect[2], left + pixel_x) - max(rect[0], left)) * overlap_y
                if overlap > 0:
                    tally = areas.setdefault(row * columns + column, {})
                    tally[unit] = tally.get(unit, 0.0) + overlap

    # blocks under a fifth full stay white
    scale_x = canvas.width / columns
    scale_y = canvas.map_height / rows
    for row in range(rows):
        run_start, run_colour = 0, None
        for column in range(columns + 1):
            colour = None
            tally = areas.get(row * columns + column) if column < columns else None
            if tally and sum(tally.values()) > 0.2 * pixel_x * pixel_y:
                colour = COLOUR[max(sorted(tally), key=tally.get)]
            if colour != run_colour:
                if run_colour:
                    canvas.shapes.append('<rect x="%.2f" y="%.2f" width="%.2f" height="%.2f" fill="%s"/>'
                                         % (run_start * scale_x, canvas.top + row * scale_y,
                                            (column - run_start) * scale_x, scale_y, run_colour))
                run_start, run_colour = column, colour
    canvas.outline(dump)
    present = set(unit for _, unit, _ in dump["cells"])
    shown = [(unit, colour) for unit, colour in UNITS if unit in present or unit == "other"]
    for index, (unit, colour) in enumerate(shown):
        x = 6 + (index % 6) * (width - 6) / 6
        y = canvas.top + canvas.map_height + 8 + (index // 6) * 18
        canvas.shapes.append('<rect x="%.1f" y="%d" width="10" height="10" fill="%s" stroke="black" '
                             'stroke-width="0.4"/>' % (x, y, colour))
        canvas.text(x + 14, y + 9, unit)
    return canvas.write(path, 32)


def cell_units_by_bin(dump, size):
    columns, rows = bin_grid(dump["die"], size)
    tallies = {}
    for cell, unit, rect in dump["cells"]:
        column = min(columns - 1, int(((rect[0] + rect[2]) / 2 - dump["die"][0]) / size))
        row = min(rows - 1, int(((rect[1] + rect[3]) / 2 - dump["die"][1]) / size))
        tally = tallies.setdefault((column, row), {})
        tally[unit] = tally.get(unit, 0) + 1
    return tallies


def describe(tally):
    if not tally:
        return "no cells"
    total = sum(tally.values())
    ranked = sorted(tally, key=lambda unit: (-tally[unit], unit))[:2]
    return ", ".join("%s %d%%" % (unit, round(100.0 * tally[unit] / total)) for unit in ranked)


def hot_spots(values, top, spacing):
    """The fullest bins, each at least spacing bins from those listed before it."""
    chosen = []
    for value, column, row in sorted(values, reverse=True):
        if len(chosen) == top:
            break
        if all(max(abs(column - other[1]), abs(row - other[2])) >= spacing for other in chosen):
            chosen.append((value, column, row))
    return chosen


def routing_supply(dump, low, high):
    names = list(dump["layers"])
    if low not in names or high not in names:
        fail("routing layers %s to %s not in the dump" % (low, high))
    supply = 0.0
    for name in names[names.index(low):names.index(high) + 1]:
        supply += 1.0 / dump["layers"][name][1]
    return supply


def spread(die, size, columns, rows, rect):
    """The wire of one net's box in each bin it covers, by RUDY."""
    x0, y0, x1, y1 = rect
    # a flat box still carries its length, spread over one micron
    if x1 - x0 < 1.0:
        x0, x1 = (x0 + x1) / 2 - 0.5, (x0 + x1) / 2 + 0.5
    if y1 - y0 < 1.0:
        y0, y1 = (y0 + y1) / 2 - 0.5, (y0 + y1) / 2 + 0.5
    density = ((x1 - x0) + (y1 - y0)) / ((x1 - x0) * (y1 - y0))
    spans_x = []
    for column in range(max(0, int((x0 - die[0]) / size)), min(columns - 1, int((x1 - die[0]) / size)) + 1):
        overlap = min(x1, die[0] + (column + 1) * size) - max(x0, die[0] + column * size)
        if overlap > 0:
            spans_x.append((column, overlap))
    for row in range(max(0, int((y0 - die[1]) / size)), min(rows - 1, int((y1 - die[1]) / size)) + 1):
        overlap_y = min(y1, die[1] + (row + 1) * size) - max(y0, die[1] + row * size)
        if overlap_y > 0:
            for column, overlap_x in spans_x:
                yield row, column, density * overlap_x * overlap_y


def congestion_picture(dump, path, width, size, max_pins, scale_max, supply, top, spacing):
    die = dump["die"]
    columns, rows = bin_grid(die, size)
    wire = [[0.0] * columns for _ in range(rows)]
    left_out = []
    counted = 0
    for name, pins, rect, source in dump["nets"]:
        if pins > max_pins:
            left_out.append((pins, name))
            continue
        counted += 1
        for row, column, amount in spread(die, size, columns, rows, rect):
            wire[row][column] += amount
    value = [[wire[row][column] / (size * size) for column in range(columns)] for row in range(rows)]

    name = os.path.basename(dump["database"])
    canvas = Canvas(die, width, "RUDY estimate at placement, %s, %g um bins" % (name, size), 40)
    for row in range(rows):
        for column in range(columns):
            if value[row][column] > 0:
                rect = (die[0] + column * size, die[1] + row * size,
                        min(die[2], die[0] + (column + 1) * size), min(die[3], die[1] + (row + 1) * size))
                canvas.box(rect, fill=heat(value[row][column] / scale_max))
    canvas.outline(dump)
    heat_legend(canvas, 0.0, scale_max, "um of wire per um2 (estimate), raw supply %.2f" % supply)
    written = canvas.write(path, 48)

    tallies = cell_units_by_bin(dump, size)
    print("RUDY estimate of %s: %d nets in %d x %d bins of %g um; %d nets over %d pins left out%s"
          % (name, counted, columns, rows, size, len(left_out), max_pins,
             (" (" + ", ".join("%s %d pins" % (net, pins) for pins, net in sorted(left_out, reverse=True)[:6])
              + (", ..." if len(left_out) > 6 else "") + ")") if left_out else ""))
    print("raw track supply of the routing layers %.2f um/um2" % supply)
    for level in (3.0, 4.0, 5.0):
        print("bins over %g um/um2: %d" % (level, sum(amount > level for line in value for amount in line)))
    ranked = hot_spots(((value[row][column], column, row) for row in range(rows) for column in range(columns)),
                       top, max(1, int(round(spacing / size))))
    print("fullest bins at least %g um apart" % spacing)
    # the driving units of the wire in the fullest bins
    sources = dict(((row, column), {}) for _, column, row in ranked)
    for name, pins, rect, source in dump["nets"]:
        if pins > max_pins:
            continue
        for row, column, amount in spread(die, size, columns, rows, rect):
            if (row, column) in sources:
                tally = sources[(row, column)]
                tally[source] = tally.get(source, 0.0) + amount
    print("%-4s %7s %9s %7s %7s  %-30s %s" % ("rank", "um/um2", "of supply", "x um", "y um", "cells in the bin",
                                              "wire by driving unit"))
    for rank, (amount, column, row) in enumerate(ranked, 1):
        print("%-4d %7.2f %8.0f%% %7.0f %7.0f  %-30s %s" % (
            rank, amount, 100.0 * amount / supply, die[0] + (column + 0.5) * size, die[1] + (row + 0.5) * size,
            describe(tallies.get((column, row))), describe(sources[(row, column)])))
    return written


def route_picture(dump, path, width, size, floor, top, spacing):
    if not dump["gcells"]:
        fail("no router gcells in the dump of %s; it needs a globally routed database" % dump["database"])
    die = dump["die"]
    srams = [rect for _, rect in dump["srams"]]
    pitch = dump["gcells"][0][3][2] - dump["gcells"][0][3][0]
    factor = max(1, int(round(size / pitch)))
    layers = {}
    bins = {}
    overflowed = set()
    for layer, x, y, rect, capacity, usage in dump["gcells"]:
        entry = layers.setdefault(layer, [0, 0, 0, 0, 0])
        entry[0] += capacity
        entry[1] += usage
        if usage >= capacity and not overlaps(rect, srams):
            entry[2] += 1
        if usage > capacity:
            entry[3] += 1
            entry[4] += usage - capacity
        key = (x // factor, y // factor)
        total = bins.setdefault(key, [0, 0, [rect[0], rect[1], rect[2], rect[3]]])
        total[0] += capacity
        total[1] += usage
        total[2][0], total[2][1] = min(total[2][0], rect[0]), min(total[2][1], rect[1])
        total[2][2], total[2][3] = max(total[2][2], rect[2]), max(total[2][3], rect[3])
        if usage > capacity:
            overflowed.add(key)

    name = os.path.basename(dump["database"])
    canvas = Canvas(die, width, "global router's own usage (gcell grid of %s), %s to %s summed"
                    % (name, list(layers)[0], list(layers)[-1]), 40)
    for key, (capacity, usage, rect) in bins.items():
        if capacity == 0:
            continue
        colour = "#1010ff" if key in overflowed else heat((usage / capacity - floor) / (1.0 - floor))
        canvas.box(rect, fill=colour)
    canvas.outline(dump)
    heat_legend(canvas, floor, 1.0, "router usage / track capacity (exact)", "#1010ff")
    written = canvas.write(path, 48)

    print("global router's gcells in %s: %d of %g um, shown in bins of %d x %d"
          % (name, len(set((x, y) for _, x, y, _, _, _ in dump["gcells"])), pitch, factor, factor))
    print("usage is the routed wires plus the tracks the router took off for blockages and layer adjustments,")
    print("capacity the raw tracks; a gcell is full at usage = capacity and overflows above it")
    print("%-10s %10s %10s %7s %18s %10s %10s" % ("layer", "capacity", "usage", "use", "full, clear of SRAM",
                                                 "overflown", "overflow"))
    for layer, (capacity, usage, full, cells, overflow) in layers.items():
        print("%-10s %10d %10d %6.1f%% %18d %10d %10d" % (layer, capacity, usage, 100.0 * usage / max(capacity, 1),
                                                         full, cells, overflow))
    tallies = cell_units_by_bin(dump, pitch * factor)
    ranked = hot_spots(((usage / capacity, key[0], key[1]) for key, (capacity, usage, rect) in bins.items()
                        if capacity and not overlaps(rect, srams)), top, max(1, int(round(spacing / (pitch * factor)))))
    print("fullest bins clear of the SRAMs, at least %g um apart" % spacing)
    print("%-4s %6s %7s %7s  %s" % ("rank", "use", "x um", "y um", "cells in the bin"))
    for rank, (share, column, row) in enumerate(ranked, 1):
        rect = bins[(column, row)][2]
        print("%-4d %5.0f%% %7.0f %7.0f  %s%s" % (rank, 100.0 * share, (rect[0] + rect[2]) / 2,
                                                 (rect[1] + rect[3]) / 2, describe(tallies.get((column, row))),
                                                 ", overflow" if (column, row) in overflowed else ""))
    return written


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().split("\n\n")[0].replace("usage: ", ""))
    parser.add_argument("dump", help="what scripts/unit_picture.tcl wrote")
    parser.add_argument("--placement", help="PNG of the placement by unit")
    parser.add_argument("--congestion", help="PNG of the RUDY estimate")
    parser.add_argument("--route", help="PNG of the global router's usage")
    parser.add_argument("--width", type=int, default=640, help="width in pixels (640)")
    parser.add_argument("--block", type=int, default=2, help="pixels a side of a placement block (2)")
    parser.add_argument("--bin", type=float, default=20.0, help="bin size of the maps in um (20)")
    parser.add_argument("--max-pins", type=int, default=1000, help="nets with more pins are left out (1000)")
    parser.add_argument("--scale", type=float, default=6.0, help="top of the RUDY scale in um/um2 (6)")
    parser.add_argument("--floor", type=float, default=0.3, help="bottom of the router usage scale (0.3)")
    parser.add_argument("--layers", default="Metal2:Metal5", help="routing layers of the supply (Metal2:Metal5)")
    parser.add_argument("--top", type=int, default=10, help="fullest bins listed (10)")
    parser.add_argument("--spacing", type=float, default=100.0, help="least distance of listed bins in um (100)")
    args = parser.parse_args()
    dump = read_dump(args.dump)
    unit_table(dump)
    if args.placement:
        print("placement picture %s, %d bytes" % (args.placement, placement_picture(dump, args.placement, args.width,
                                                                                  args.block)))
    if args.congestion:
        low, high = args.layers.split(":")
        supply = routing_supply(dump, low, high)
        size = congestion_picture(dump, args.congestion, args.width, args.bin, args.max_pins, args.scale, supply,
                                  args.top, args.spacing)
        print("congestion picture %s, %d bytes" % (args.congestion, size))
    if args.route:
        size = route_picture(dump, args.route, args.width, args.bin, args.floor, args.top, args.spacing)
        print("route picture %s, %d bytes" % (args.route, size))
    return 0


if __name__ == "__main__":
    sys.exit(main())
