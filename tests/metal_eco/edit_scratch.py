"""Adds one fault to a changed net's wiring in a scratch DEF, for
tests/metal_eco/run.sh: edit_scratch.py SCRATCH START NET short|antenna OUTPUT"""

import re
import sys
from pathlib import Path


def main():
    scratch, start, net, fault, output = sys.argv[1:6]
    text = Path(scratch).read_text()
    statement = re.search(rf"^    - {re.escape(net)} .*?;$", text, re.M | re.S)
    if not statement:
        raise SystemExit(f"edit_scratch: no net {net} in {scratch}")
    if fault == "short":
        # a copy of a held net's first Metal2 segment, drawn on the changed net
        start_text = Path(start).read_text()
        nets = start_text[start_text.index("\nNETS "):]
        held = re.search(r"^    - (\S+) [^;]*?\+ ROUTED (Metal2 \( \d+ \d+ \) \( \* \d+ \))", nets, re.M)
        extra = f"\n      NEW {held[2]}"
        print(f"edit_scratch: {net} shorted to {held[1]} on {held[2]}")
    else:
        # a 400 um Metal2 stub up from the first pin via of the net
        x, y = re.findall(r"NEW Metal1 \( (\d+) (\d+) \) Via1_\w+", statement[0])[0]
        extra = f"\n      NEW Metal2 ( {x} {y} ) ( * {int(y) + 400000} )"
        print(f"edit_scratch: {net} given a Metal2 stub at {x} {y}")
    body = statement[0][:-1].rstrip() + extra + " ;"
    Path(output).write_text(text[:statement.start()] + body + text[statement.end():])


if __name__ == "__main__":
    main()
