#!/usr/bin/env python3
"""usage: tests/abstract/edit_abstract.py move|layer|swap|edge|inside|aspect|spread ABSTRACT OUTPUT

Writes a copy of ABSTRACT with one fault that the abstract check must find:
move shifts scan_out[1] along its edge by one routing track, layer moves
scan_in[0] to the other layer of its edge. Every other line is kept as it is.

The order comparison (check_abstract.py --order) must find swap, which trades
the places of slot_data[0] and slot_data[1] on the west edge, edge, which
mirrors dec_valid from the east edge to the west, inside, which pulls
scan_out[1] one track in from the north edge, and aspect, which stretches the
die as spread does but to 1.52:1. It must pass spread, a die 17% taller and
1.5 times as wide as tall with the west and east pins' heights scaled by the
same 17%, the east pins and the north pins moved out with their edges and the
south pins left in place.
"""
import re
import sys

# the flow's Metal1 to Metal5 tracks (flow/tracks.tcl)
TRACK_X = 0.48
TRACK_Y = 0.42

# north and south pins are on Metal2 and Metal4, west and east on Metal3
OTHER_LAYER = {"Metal2": "Metal4", "Metal4": "Metal2", "Metal3": "Metal5"}

# the stretched die: the four-lane die over the base's, and width over height
GROWTH = 1.17
ASPECT = {"spread": 1.5, "aspect": 1.52}

# the kit's manufacturing grid
GRID = 0.005

FAULTS = ("move", "layer", "swap", "edge", "inside", "aspect", "spread")


def pin_block(text, name):
    match = re.search(rf"^\s*PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL no pin {name} in the abstract")
    return match


def die_size(text):
    return tuple(float(value) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups())


def rect_numbers(line):
    match = re.match(r"(\s*RECT\s+)([-0-9. ]+?)\s*;\s*$", line)
    if not match:
        sys.exit(f"FAIL unread shape {line.strip()}")
    return match.group(1), [float(value) for value in match.group(2).split()]


def rect_line(lead, numbers):
    return lead + " ".join(f"{value:.3f}" for value in numbers) + " ;"


def on_grid(value):
    return round(round(value / GRID) * GRID, 3)


def stretch(text, aspect):
    """The die GROWTH times taller and aspect times as wide as tall, pins moved with their edges."""
    width, height = die_size(text)
    new_height = on_grid(height * GROWTH)
    new_width = on_grid(new_height * aspect)
    lines = []
    in_obs = False
    for line in text.splitlines():
        if re.match(r"\s*OBS\s*$", line):
            in_obs = True
        elif in_obs and re.match(r"\s*END\s*$", line):
            in_obs = False
        elif re.match(r"\s*SIZE ", line):
            line = re.sub(r"SIZE \S+ BY \S+ ;", f"SIZE {new_width:.3f} BY {new_height:.3f} ;", line)
        elif re.match(r"\s*RECT\s", line):
            lead, (x1, y1, x2, y2) = rect_numbers(line)
            if in_obs:
                if (x1, y1, x2, y2) != (0, 0, width, height):
                    sys.exit(f"FAIL blockage {line.strip()} is not the whole die")
                x2, y2 = new_width, new_height
            # north pins with their edge, south pins in place, the rest scaled in height
            elif y2 >= height:
                y1, y2 = y1 + new_height - height, new_height
            elif y1 > 0:
                if x2 >= width:
                    x1, x2 = x1 + new_width - width, new_width
                low = on_grid(y1 * GROWTH)
                y1, y2 = low, low + y2 - y1
            line = rect_line(lead, (x1, y1, x2, y2))
        lines.append(line)
    print(f"die {width:g} x {height:g} um stretched to {new_width:.3f} x {new_height:.3f} um")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(__doc__.strip().splitlines()[0])
    fault, source, output = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    if fault in ("aspect", "spread"):
        with open(output, "w") as handle:
            handle.write(stretch(text, ASPECT[fault]))
        return

    if fault == "swap":
        first, second = pin_block(text, "slot_data[0]"), pin_block(text, "slot_data[1]")
        if first.start() > second.start():
            first, second = second, first
        rects = [re.search(r"^\s*RECT .*$", match.group(0), re.M).group(0) for match in (first, second)]
        if rects[0] == rects[1]:
            sys.exit("FAIL slot_data[0] and slot_data[1] have the same shape")
        blocks = [match.group(0).replace(rect, other) for match, rect, other in zip((first, second), rects, rects[::-1])]
        with open(output, "w") as handle:
            handle.write(text[:first.start()] + blocks[0] + text[first.end():second.start()] + blocks[1]
                         + text[second.end():])
        print("slot_data[0] and slot_data[1] swapped")
        return

    if fault in ("edge", "inside"):
        width, height = die_size(text)
        name = "dec_valid" if fault == "edge" else "scan_out[1]"
        match = pin_block(text, name)

        def edit(rect):
            lead, (x1, y1, x2, y2) = rect_numbers(rect.group(0))
            if fault == "edge":
                if x2 < width:
                    sys.exit(f"FAIL pin {name} is not on the east edge")
                x1, x2 = width - x2, width - x1
            else:
                if y2 < height:
                    sys.exit(f"FAIL pin {name} is not on the north edge")
                y1, y2 = y1 - TRACK_Y, y2 - TRACK_Y
            return rect_line(lead, (x1, y1, x2, y2))

        block = re.sub(r"^\s*RECT .*$", edit, match.group(0), flags=re.M)
        print(f"{name} mirrored to the west edge" if fault == "edge" else f"{name} one track in from the north edge")
    elif fault == "move":
        name = "scan_out[1]"
        width, height = (float(value) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups())
        match = pin_block(text, name)

        # along the north or south edge in x, along the west or east edge in y
        def shift(rect):
            x1, y1, x2, y2 = (float(value) for value in rect.group(2).split())
            if y1 == 0 or y2 == height:
                x1, x2 = x1 + TRACK_X, x2 + TRACK_X
            elif x1 == 0 or x2 == width:
                y1, y2 = y1 + TRACK_Y, y2 + TRACK_Y
            else:
                sys.exit(f"FAIL pin {name} is on no edge")
            return f"{rect.group(1)}{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"

        block = re.sub(r"(RECT\s+)([-0-9. ]+?)\s*;", shift, match.group(0))
        print(f"{name} moved by one track")
    else:
        name = "scan_in[0]"
        match = pin_block(text, name)
        layer = re.search(r"LAYER (\S+) ;", match.group(0)).group(1)
        other = OTHER_LAYER.get(layer)
        if other is None:
            sys.exit(f"FAIL pin {name} is on {layer}, which no edge uses")
        block = match.group(0).replace(f"LAYER {layer} ;", f"LAYER {other} ;")
        print(f"{name} moved from {layer} to {other}")
    if block == match.group(0):
        sys.exit(f"FAIL pin {name} left as it was")
    with open(output, "w") as handle:
        handle.write(text[:match.start()] + block + text[match.end():])


if __name__ == "__main__":
    main()
