#!/usr/bin/env python3
"""usage: tests/abstract/edit_abstract.py move|layer ABSTRACT OUTPUT

Writes a copy of ABSTRACT with one fault that the abstract check must find:
move shifts scan_out[1] along its edge by one routing track, layer moves
scan_in[0] to the other layer of its edge. Every other line is kept as it is.
"""
import re
import sys

# the flow's Metal1 to Metal5 tracks (flow/tracks.tcl)
TRACK_X = 0.48
TRACK_Y = 0.42

# north and south pins are on Metal2 and Metal4, west and east on Metal3
OTHER_LAYER = {"Metal2": "Metal4", "Metal4": "Metal2", "Metal3": "Metal5"}


def pin_block(text, name):
    match = re.search(rf"^\s*PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL no pin {name} in the abstract")
    return match


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("move", "layer"):
        sys.exit(__doc__.strip().splitlines()[0])
    fault, source, output = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    if fault == "move":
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
