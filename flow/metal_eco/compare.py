#!/usr/bin/env python3
"""Checks a metal-only change DEF against its start: cells, pins, supplies and every held net as before, new wiring only on the changed nets and below the top layer."""

import argparse
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def statements(lines):
    """DEF statements of a section body, each as one line of single spaces."""
    found = []
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            found.append(" ".join(" ".join(current).split()))
            current = []
    if current:
        raise Failure(f"unterminated statement {' '.join(current)[:80]}")
    return found


def read_def(path):
    """(header lines, {section: statements}) of a DEF."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    header = []
    sections = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^([A-Z]+) \d+ ;$", line)
        if match:
            name = match[1]
            end = lines.index(f"END {name}", index)
            sections[name] = statements(lines[index + 1:end])
            index = end + 1
            continue
        if line.strip() and not line.startswith("END DESIGN"):
            header.append(line.strip())
        index += 1
    if "NETS" not in sections or "COMPONENTS" not in sections:
        raise Failure(f"{path} has no NETS or COMPONENTS section")
    return header, sections


def nets(section):
    """{net: (pins, wiring)}, pins sorted, wiring from its ROUTED keyword."""
    found = {}
    for statement in section:
        name = statement.split()[1]
        wiring = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", statement)
        head = statement[:wiring.start()] if wiring else statement.rstrip(" ;")
        pins = sorted(re.findall(r"\( (\S+ \S+) \)", head.split("+")[0]))
        found[name] = (pins, statement[wiring.start():].rstrip(" ;") if wiring else "")
    return found


def read_lef(path):
    """Layer order and the layers of each via of a technology LEF."""
    text = Path(path).read_text()
    layers = re.findall(r"^LAYER (\S+)", text, re.M)
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^\s*END \1", text, re.M | re.S | re.I):
        vias[name] = re.findall(r"^\s*LAYER (\S+)", body, re.M)
    if not layers or not vias:
        raise Failure(f"no layers or vias in {path}")
    return layers, vias


def wiring_use(wiring, vias):
    """Layers a net's wiring touches, and its length in database units."""
    used = set()
    length = 0
    paths = re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW) ", wiring)
    for path in paths[1:]:
        tokens = path.split()
        used.add(tokens[0])
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        for first, second in zip(points, points[1:]):
            length += abs(first[0] - second[0]) + abs(first[1] - second[1])
        for token in tokens[1:]:
            if token in vias:
                used.update(vias[token])
    return used, length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the start's 6_final.def")
    parser.add_argument("final", help="the change's DEF")
    parser.add_argument("nets", help="the edit's list of changed, renamed and removed nets")
    parser.add_argument("--lef", required=True, help="technology LEF, for layer order and via layers")
    parser.add_argument("--top-layer", default="Metal4", help="highest routing layer of the new wiring")
    parser.add_argument("--scratch", help="the scratch route's DEF, whose wiring of the changed nets must be spliced as it is")
    arguments = parser.parse_args()
    failures = []

    try:
        layers, vias = read_lef(arguments.lef)
        if arguments.top_layer not in layers:
            raise Failure(f"no layer {arguments.top_layer} in {arguments.lef}")
        allowed = set(layers[:layers.index(arguments.top_layer) + 1])
        scratch = nets(read_def(arguments.scratch)[1]["NETS"]) if arguments.scratch else None
        start_header, start = read_def(arguments.start)
        final_header, final = read_def(arguments.final)
        changed, renamed, removed = set(), {}, set()
        for line in Path(arguments.nets).read_text().splitlines():
            fields = line.split("\t")
            if fields[:1] == ["changed"]:
                changed.add(fields[1])
            elif fields[:1] == ["renamed"]:
                renamed[fields[1]] = fields[2]
            elif fields[:1] == ["removed"]:
                removed.add(fields[1])
            elif line.strip():
                raise Failure(f"unread line in {arguments.nets}: {line}")
    except (Failure, OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    # floorplan, cells, pins and supplies
    if start_header != final_header:
        failures.append("the DEF header (die, rows, tracks) differs")
    before, after = set(start["COMPONENTS"]), set(final["COMPONENTS"])
    names_before = {statement.split()[1] for statement in before}
    names_after = {statement.split()[1] for statement in after}
    differing = {statement.split()[1] for statement in before ^ after}
    print(f"cells              {len(before)} at the start, {len(after)} after: "
          f"{len(names_after - names_before)} added, {len(names_before - names_after)} removed, "
          f"{len(differing & names_before & names_after)} moved, turned or resized")
    if differing:
        failures.append(f"cells differ: {', '.join(sorted(differing)[:5])}")
    others = sorted((set(start) | set(final)) - {"COMPONENTS", "NETS", "VIAS"})
    changed_sections = [section for section in others if start.get(section) != final.get(section)]
    print(f"other sections     {len(others) - len(changed_sections)} of {len(others)} as at the start: {', '.join(others)}")
    if changed_sections:
        failures.append(f"sections differ: {', '.join(changed_sections)}")
    new_vias = set(final.get("VIAS", [])) - set(start.get("VIAS", []))
    if set(start.get("VIAS", [])) - set(final.get("VIAS", [])):
        failures.append("vias of the start are missing")
    for statement in new_vias:
        vias[statement.split()[1]] = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement).groups()

    # held nets: every net outside the edit's list, by its name after the change
    net_before, net_after = nets(start["NETS"]), nets(final["NETS"])
    later = {name: renamed.get(name, name) for name in net_before}
    earlier = {name: old for old, name in later.items()}
    held = [name for name in net_after if name not in changed]
    moved = [name for name in held if name not in earlier or net_before[earlier[name]] != net_after[name]]
    lost = [name for name in net_before if name not in removed and later[name] not in net_after]
    gone = [name for name in removed if name in net_after]
    new = sorted(name for name in net_after if name not in earlier)
    print(f"signal nets        {len(net_before)} at the start, {len(net_after)} after: {len(new)} new, "
          f"{len(removed)} removed, {len(renamed)} renamed")
    print(f"held nets          {len(held)}, {len(held) - len(moved)} with wiring and pins as at the start")
    if moved:
        failures.append(f"{len(moved)} held nets changed: {', '.join(sorted(moved)[:10])}")
    if lost or gone:
        failures.append(f"nets missing or left over: {', '.join(sorted(lost + gone)[:10])}")

    # changed nets and their new wiring
    missing = sorted(changed - set(net_after))
    if missing:
        failures.append(f"changed nets missing: {', '.join(missing)}")
    present = changed - set(missing)
    rewired = sorted(name for name in present
                     if name not in earlier or net_before[earlier[name]][1] != net_after[name][1])
    routed = [name for name in present if net_after[name][1]]
    unrouted = sorted(name for name in present if len(net_after[name][0]) > 1 and not net_after[name][1])
    wired_removed = [name for name in removed if name in net_before and net_before[name][1]]
    print(f"changed nets       {len(changed)} on the edit's list: {len(routed)} routed anew, "
          f"{len(present) - len(routed)} with one pin left and no wiring")
    print(f"wiring changed     {len(rewired) + len(wired_removed)} nets: {len(rewired)} changed and "
          f"{len(wired_removed)} removed, {len(moved)} held")
    if len(rewired) != len(present):
        print(f"note: {len(present) - len(rewired)} changed nets came out with their wiring as at the start")
    if unrouted:
        failures.append(f"changed nets left unrouted: {', '.join(unrouted)}")
    if scratch is not None:
        unlike = sorted(name for name in present if scratch.get(name, (0, None))[1] != net_after[name][1])
        print(f"spliced wiring     {len(present) - len(unlike)} of {len(present)} changed nets as in the scratch route")
        if unlike:
            failures.append(f"wiring differs from the scratch route: {', '.join(unlike[:10])}")
    print()
    print(f"{'net':<40} {'pins':>4} {'length um':>10}  layers")
    every_layer = set()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", " ".join(final_header))[1])
    for name in sorted(changed - set(missing)):
        pins, wiring = net_after[name]
        used, length = wiring_use(wiring, vias)
        every_layer |= used
        order = sorted(used, key=lambda layer: layers.index(layer) if layer in layers else len(layers))
        print(f"{name:<40} {len(pins):>4} {length / units:>10.1f}  {' '.join(order) or '-'}")
    print()
    above = sorted(every_layer - allowed)
    order = sorted(every_layer, key=lambda layer: layers.index(layer) if layer in layers else len(layers))
    print(f"new wiring layers  {' '.join(order) or 'none'}, allowed up to {arguments.top_layer}")
    if above:
        failures.append(f"new wiring on {', '.join(above)}, above {arguments.top_layer}")
    if new_vias:
        print(f"new vias           {', '.join(sorted(statement.split()[1] for statement in new_vias))}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
