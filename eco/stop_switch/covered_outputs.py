# usage: python3 eco/stop_switch/covered_outputs.py TAPE_OUT_BASE.def
# Lists the spare multiplexers whose output pin lies under another net's
# Metal2 wiring, which a metal-only change holds, so that no route reaches it.
import re
import sys

text = open(sys.argv[1]).read()

# spare multiplexers and their orientations
places = {}
for match in re.finditer(r'-\s+(spare\d+_mux)\s+sg13g2_mux2_1\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', text):
    places[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))

# X pin box relative to the cell origin, in database units
left, bottom, right, top = 4135, 570, 4590, 3200
width, height = 4800, 3780
boxes = {}
for name, (x, y, orientation) in places.items():
    if orientation == 'N':
        boxes[name] = (x + left, y + bottom, x + right, y + top)
    elif orientation == 'FS':
        boxes[name] = (x + left, y + height - top, x + right, y + height - bottom)
    elif orientation == 'FN':
        boxes[name] = (x + width - right, y + bottom, x + width - left, y + top)
    else:
        boxes[name] = (x + width - right, y + height - top, x + width - left, y + height - bottom)

# Metal2 segments of every net, 0.2 um wide
nets = text[text.index('\nNETS'):text.index('END NETS')]
covering = {name: set() for name in boxes}
half = 100
for block in re.split(r'\n\s*- ', nets)[1:]:
    net = block.split()[0]
    for match in re.finditer(r'Metal2\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\)', block):
        x0, y0 = int(match.group(1)), int(match.group(2))
        x1 = x0 if match.group(3) == '*' else int(match.group(3))
        y1 = y0 if match.group(4) == '*' else int(match.group(4))
        for name, (bx0, by0, bx1, by1) in boxes.items():
            if min(x0, x1) - half < bx1 and bx0 < max(x0, x1) + half \
                    and min(y0, y1) - half < by1 and by0 < max(y0, y1) + half:
                covering[name].add(net)

# a spare's own tie nets are routed anew when it is used
if not boxes:
    sys.exit('covered outputs: no spare multiplexer found')
for name in sorted(boxes):
    others = sorted(net for net in covering[name] if not net.startswith(name.split('_')[0] + '_tie'))
    if others:
        print(name, ' '.join(others))
