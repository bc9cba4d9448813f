"""Writes copies of a routed DEF with one known fault each, with the nets lists
that compare.py reads, for tests/metal_eco/run.sh: edit_def.py DEF FOLDER"""

import re
import sys
from pathlib import Path


def main():
    source, folder = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    nets_at = text.index("\nNETS ")

    # two routed nets with a Metal3 path, the second one left held
    routed = [match for match in re.finditer(r"^    - (\S+) .*?;$", text[nets_at:], re.M | re.S)
              if "NEW Metal3 (" in match[0]]
    first, second = routed[0], routed[1]
    name = first[1]
    body = first[0]

    def replace(old, new, name_out, nets_lines):
        start = nets_at + first.start()
        changed = text[:start] + text[start:].replace(old, new, 1)
        if changed == text:
            raise SystemExit(f"edit_def: no {old[:40]} to replace")
        (folder / f"{name_out}.def").write_text(changed)
        (folder / f"{name_out}.nets").write_text("".join(line + "\n" for line in nets_lines))

    point = re.search(r"NEW Metal3 \( (\d+) (\d+) \)", body)
    moved_point = f"NEW Metal3 ( {int(point[1]) + 480} {point[2]} )"

    # a changed net on a new track: allowed, and reported as new wiring
    replace(point[0], moved_point, "rerouted", [f"changed\t{name}\t2"])
    # the same wire, not on the edit's list: a held net that moved
    replace(point[0], moved_point, "held", [])
    # a changed net on Metal5, above the change's layers
    replace(point[0], point[0].replace("Metal3", "Metal5"), "metal5", [f"changed\t{name}\t2"])
    # a renamed net, listed and not listed
    replace(f"    - {name} ", f"    - {name}_renamed ", "renamed", [f"renamed\t{name}\t{name}_renamed"])
    replace(f"    - {name} ", f"    - {name}_renamed ", "renamed_unlisted", [])

    # a standard cell moved by one site
    cell = re.search(r"^(    - \S+ sg13g2_\S+ \+ PLACED \( )(\d+) (\d+ \) \S+ ;)$", text, re.M)
    moved = text[:cell.start()] + f"{cell[1]}{int(cell[2]) + 480} {cell[3]}" + text[cell.end():]
    (folder / "cell.def").write_text(moved)
    (folder / "cell.nets").write_text("")

    # a nets list with a line compare.py cannot read
    (folder / "unread.nets").write_text(f"altered {name}\n")
    print(f"edit_def: net {name} and cell {cell[0].split()[1]} changed in copies of {source}")


if __name__ == "__main__":
    main()
