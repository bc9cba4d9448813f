#!/usr/bin/env python3
"""usage: scripts/check_spares.py [options] DATABASE PLACED
       scripts/check_spares.py [options] --from-dump DUMP

Checks the spare-cell fabric of DATABASE (a final or placed database) against
PLACED, the placed database of the same layout: the groups and their kinds,
each region's farthest standard cell from the nearest spare group of its own
region, measured round the SRAMs and their halos (from a group of any region
with --any-region), that every region with standard cells holds a group, the spare
flip-flops' clocks and scan chains, and that no spare was removed, moved or
changed and no tie drives more than eight inputs. The databases are read by scripts/check_spares.tcl in OpenROAD; a
dump that it wrote can be judged again with --from-dump. Prints a report and
a last line with PASS or FAIL, and exits 1 on FAIL.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from array import array
from collections import Counter, defaultdict, deque

ROLES = {
    "inv0": "sg13g2_inv_1", "inv1": "sg13g2_inv_1",
    "nand0": "sg13g2_nand2_1", "nand1": "sg13g2_nand2_1",
    "nor0": "sg13g2_nor2_1", "nor1": "sg13g2_nor2_1",
    "aoi": "sg13g2_a21oi_1", "oai": "sg13g2_o21ai_1",
    "mux": "sg13g2_mux2_1", "xor": "sg13g2_xor2_1", "xnor": "sg13g2_xnor2_1",
    "buf": "sg13g2_buf_1", "delay": "sg13g2_dlygate4sd1_1",
    "flop0": "sg13g2_sdfrbpq_1", "flop1": "sg13g2_sdfrbpq_1",
    "low0": "sg13g2_tielo", "low1": "sg13g2_tielo", "low2": "sg13g2_tielo", "low3": "sg13g2_tielo",
    "high": "sg13g2_tiehi",
}
KINDS = ["inv", "nand", "nor", "aoi", "oai", "mux", "xor", "xnor", "buf", "delay", "flop", "low", "high"]
FLOPS = ("flop0", "flop1")
TIES = ("low0", "low1", "low2", "low3", "high")
SPARE_NAME = re.compile(r"^spare(\d{2,3})_([a-z0-9]+)$")
TIE_LOADS = 8
APB_FLOPS = 8
APB_CHAIN = 7
SRAM_LABELS = ["ch0", "ch1", "ch2", "ch3", "sv0", "sv1", "sv2", "sv3"]

# record: number of fields after the keyword
FIELDS = {
    "dump": 2, "units": 1, "core": 4, "block": 6, "spare": 10, "input": 5, "output": 6,
    "chain": 3, "flop": 3, "tie": 4, "cell": 3, "end": 0,
}


class DumpError(Exception):
    pass


def kind_of(role):
    return re.sub(r"\d$", "", role)


def read_dump(path):
    dump = {
        "core": None, "units": None, "blocks": [], "spares": {"final": {}, "placed": {}},
        "inputs": defaultdict(list), "outputs": defaultdict(list), "chains": {}, "flops": {},
        "ties": [], "cells": [], "ended": False,
    }
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            keyword, values = fields[0], fields[1:]
            where = f"{path}:{number}"
            if keyword not in FIELDS or len(values) != FIELDS[keyword]:
                raise DumpError(f"{where}: unread record {line.strip()[:120]!r}")
            if dump["ended"]:
                raise DumpError(f"{where}: record after the end")
            try:
                if keyword == "dump":
                    dump["databases"] = values
                elif keyword == "units":
                    dump["units"] = int(values[0])
                elif keyword == "core":
                    dump["core"] = tuple(int(value) for value in values)
                elif keyword == "block":
                    dump["blocks"].append((values[0], values[1], *(int(value) for value in values[2:])))
                elif keyword == "spare":
                    role, name, master, x, y, orient, status, dont_touch, cx, cy = values
                    if role not in dump["spares"]:
                        raise ValueError(f"database {role}")
                    dump["spares"][role][name] = {
                        "master": master, "location": (int(x), int(y)), "orient": orient,
                        "status": status, "dont_touch": dont_touch == "1", "centre": (int(cx), int(cy)),
                    }
                elif keyword == "input":
                    name, pin, net, state, source = values
                    if state not in ("tielo", "tiehi", "driven", "open"):
                        raise ValueError(f"input state {state}")
                    dump["inputs"][name].append({"pin": pin, "net": net, "state": state, "source": source})
                elif keyword == "output":
                    name, pin, net, scan, other, first = values
                    dump["outputs"][name].append({"pin": pin, "net": net, "scan": int(scan),
                                                  "other": int(other), "first": first})
                elif keyword == "chain":
                    dump["chains"][int(values[0])] = (int(values[1]), values[2])
                elif keyword == "flop":
                    name, clock, chain = values
                    dump["flops"][name] = (clock, None if chain == "-" else int(chain))
                elif keyword == "tie":
                    dump["ties"].append((values[0], values[1], int(values[2]), int(values[3])))
                elif keyword == "cell":
                    dump["cells"].append((values[0], int(values[1]), int(values[2])))
                elif keyword == "end":
                    dump["ended"] = True
            except ValueError as error:
                raise DumpError(f"{where}: {error} in {line.strip()[:120]!r}")
    if not dump["ended"]:
        raise DumpError(f"{path}: ends before its last record")
    if dump["units"] is None or dump["core"] is None:
        raise DumpError(f"{path}: no units or core area")
    return dump


class Floorplan:
    """The free areas of the floorplan, named from the SRAM places."""

    def __init__(self, dump, halo):
        self.units = dump["units"]
        self.core = dump["core"]
        self.halo = round(halo * self.units)
        self.srams = {}
        for name, master, *box in dump["blocks"]:
            for label in SRAM_LABELS:
                if re.search(rf"(^|[./]){label}[./]", name):
                    if label in self.srams:
                        raise DumpError(f"two SRAMs labelled {label}")
                    self.srams[label] = tuple(box)
        missing = [label for label in SRAM_LABELS if label not in self.srams]
        if missing:
            raise DumpError(f"no SRAM labelled {', '.join(missing)} among {len(dump['blocks'])} blocks")
        self.obstacles = [(x0 - self.halo, y0 - self.halo, x1 + self.halo, y1 + self.halo)
                          for _, _, x0, y0, x1, y1 in dump["blocks"]]
        west = [self.srams[label] for label in ("ch0", "ch1", "ch2", "ch3")]
        self.west_edge = max(box[2] for box in west) + self.halo
        self.west_middle = (self.core[0] + self.west_edge) / 2
        self.east_edge = min(self.srams[label][0] for label in ("sv0", "sv1", "sv2", "sv3")) - self.halo
        centre = {label: (box[1] + box[3]) / 2 for label, box in self.srams.items()}
        self.band_a_floor = centre["ch1"]
        self.band_b_ceiling = centre["ch2"]

    def region(self, x, y):
        if x >= self.east_edge:
            return "east region"
        if x >= self.west_edge:
            return "corridor"
        half = "west" if x < self.west_middle else "east"
        if y > self.band_a_floor:
            return f"pin band A {half}"
        if y <= self.band_b_ceiling:
            return f"pin band B {half}"
        return "demapper column"

    REGIONS = ["pin band A west", "pin band A east", "demapper column", "pin band B west",
               "pin band B east", "corridor", "east region"]


class Grid:
    """A grid over the core with the SRAMs and their halos blocked, for
    distances along 4-connected moves. Node (column, row) lies at the core's
    corner plus column and row steps."""

    def __init__(self, plan, step):
        self.step = round(step * plan.units)
        west, south, east, north = plan.core
        self.west, self.south = west, south
        self.columns = (east - west) // self.step + 1
        self.rows = (north - south) // self.step + 1
        self.blocked = bytearray(self.columns * self.rows)
        for box_west, box_south, box_east, box_north in plan.obstacles:
            # nodes strictly inside the grown box
            first_column = max(0, (box_west - west) // self.step + 1)
            last_column = min(self.columns - 1, -((west - box_east) // self.step) - 1)
            first_row = max(0, (box_south - south) // self.step + 1)
            last_row = min(self.rows - 1, -((south - box_north) // self.step) - 1)
            for row in range(first_row, last_row + 1):
                for column in range(first_column, last_column + 1):
                    self.blocked[row * self.columns + column] = 1

    def nodes_near(self, x, y):
        """Free nodes around a point, with the Manhattan offset to each."""
        column = (x - self.west) // self.step
        row = (y - self.south) // self.step
        for radius in range(0, 12):
            found = []
            for near_column in range(column - radius, column + radius + 2):
                for near_row in range(row - radius, row + radius + 2):
                    node = near_row * self.columns + near_column
                    if 0 <= near_column < self.columns and 0 <= near_row < self.rows and not self.blocked[node]:
                        offset = abs(x - self.west - near_column * self.step) + abs(y - self.south - near_row * self.step)
                        found.append((node, offset))
            if found:
                return found
        return []

    def spread(self, sources):
        """Breadth-first distances in steps from source nodes, and the label of
        the source that each node was reached from."""
        size = self.columns * self.rows
        distance = array("i", [-1]) * size
        label = array("i", [-1]) * size
        queue = deque()
        for node, source in sources:
            if distance[node] < 0:
                distance[node] = 0
                label[node] = source
                queue.append(node)
        columns, blocked = self.columns, self.blocked
        while queue:
            node = queue.popleft()
            reached = distance[node] + 1
            column = node % columns
            west = node - 1 if column else -1
            east = node + 1 if column < columns - 1 else -1
            for neighbour in (node - columns, node + columns, west, east):
                if 0 <= neighbour < size and distance[neighbour] < 0 and not blocked[neighbour]:
                    distance[neighbour] = reached
                    label[neighbour] = label[node]
                    queue.append(neighbour)
        return distance, label

    def reach(self, spread, x, y):
        """The distance in database units from a point to the nearest source,
        and that source's label, or None."""
        distance, label = spread
        best = None
        for node, offset in self.nodes_near(x, y):
            if distance[node] >= 0:
                value = distance[node] * self.step + offset
                if best is None or value < best[0]:
                    best = (value, label[node])
        return best


def um(value, units):
    return value / units


def judge(dump, args):
    faults = []
    units = dump["units"]
    final, placed = dump["spares"]["final"], dump["spares"]["placed"]
    database, placed_path = dump.get("databases", ("database", "placed database"))
    plan = Floorplan(dump, args.halo)

    # spares by group and role
    groups = defaultdict(dict)
    for name in final:
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in ROLES:
            faults.append(f"{name} is named as a spare but has no group and role of the fabric")
            continue
        groups[match.group(1)][match.group(2)] = name
    placed_groups = defaultdict(dict)
    for name in placed:
        match = SPARE_NAME.match(name)
        if match and match.group(2) in ROLES:
            placed_groups[match.group(1)][match.group(2)] = name
    if not final:
        faults.append(f"no spares in {database}")
    if not placed:
        faults.append(f"no spares in the placed database {placed_path}")

    # removed, moved and changed spares
    for group in sorted(set(placed_groups) - set(groups)):
        faults.append(f"group {group} removed: in the placed database, not in {database}")
    for group in sorted(groups):
        lost = [role for role in ROLES if role not in groups[group]]
        if lost:
            faults.append(f"group {group} lacks {' '.join(lost)}")
    for group in sorted(set(placed_groups) & set(groups)):
        lost = [role for role in ROLES if role not in placed_groups[group]]
        if lost:
            faults.append(f"group {group} lacks {' '.join(lost)} in the placed database")
    for name in sorted(set(final) - set(placed)):
        faults.append(f"{name} is not in the placed database")
    moved = 0
    for name in sorted(set(final) & set(placed)):
        have, want = final[name], placed[name]
        if have["location"] != want["location"] or have["orient"] != want["orient"]:
            moved += 1
            if moved <= 10:
                x, y = (um(value, units) for value in have["location"])
                px, py = (um(value, units) for value in want["location"])
                faults.append(f"{name} moved to ({x:.2f}, {y:.2f}) {have['orient']}, placed at "
                            f"({px:.2f}, {py:.2f}) {want['orient']}")
        if have["master"] != want["master"]:
            faults.append(f"{name} is {have['master']}, placed as {want['master']}")
    if moved > 10:
        faults.append(f"{moved} spares moved in all")
    for name, spare in sorted(final.items()):
        match = SPARE_NAME.match(name)
        if match and match.group(2) in ROLES and spare["master"] != ROLES[match.group(2)]:
            faults.append(f"{name} is {spare['master']}, its role takes {ROLES[match.group(2)]}")

    # ties, every one in the design
    over = [(name, loads) for name, _, loads, _ in dump["ties"] if loads > TIE_LOADS]
    for name, loads in over[:10]:
        faults.append(f"tie {name} drives {loads} inputs, over {TIE_LOADS}")
    if len(over) > 10:
        faults.append(f"{len(over)} ties drive more than {TIE_LOADS} inputs")

    # free or in use
    tie_outside = {name: outside for name, _, _, outside in dump["ties"]}
    used = {}
    for name in final:
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in ROLES:
            continue
        role = match.group(2)
        if role in TIES:
            used[name] = tie_outside.get(name, 0) > 0
            continue
        inputs = dump["inputs"].get(name, [])
        outputs = dump["outputs"].get(name, [])
        for pin in inputs:
            if pin["state"] == "open":
                faults.append(f"{name} input {pin['pin']} is open")
        if role in FLOPS:
            data = [pin for pin in inputs if pin["pin"] in ("D", "RESET_B")]
        else:
            data = inputs
        used[name] = (any(pin["state"] == "driven" for pin in data)
                      or any(pin["other"] for pin in outputs))
    dont_touch = [name for name in final if SPARE_NAME.match(name)
                  and SPARE_NAME.match(name).group(2) not in FLOPS + TIES
                  and not used.get(name) and not final[name]["dont_touch"]]

    # groups by region
    group_region = {}
    group_centre = {}
    for group, roles in groups.items():
        points = [final[name]["centre"] for name in roles.values()]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        group_centre[group] = (x, y)
        group_region[group] = plan.region(x, y)

    # spare flip-flops by clock and chain
    # A flop behind a break of its chain is not reached from scan_in, so the
    # break is named first.
    complete = {chain for chain, (_, state) in dump["chains"].items() if state == f"ends on scan_out[{chain}]"}
    if groups:
        for chain in range(APB_CHAIN + 1):
            if chain not in complete:
                faults.append(f"scan chain {chain} breaks: {dump['chains'].get(chain, (0, 'not traced'))[1]}")
    flop_text = {}
    by_clock_chain = Counter()
    apb = 0
    for group in sorted(groups):
        for role in FLOPS:
            name = groups[group].get(role)
            if name is None:
                continue
            clock, chain = dump["flops"].get(name, ("-", None))
            ended = chain in complete
            flop_text[name] = f"{clock if clock != '-' else 'none'}/{chain if ended else '-'}"
            by_clock_chain[(clock, chain if ended else None)] += 1
            if clock == "apb_pclk":
                apb += 1
            if clock not in ("clk", "apb_pclk"):
                faults.append(f"spare flop {name} is clocked by {clock if clock != '-' else 'no port'}")
            if not ended:
                where = "no scan chain from scan_in to scan_out" if chain is None else f"chain {chain}, which breaks"
                faults.append(f"spare flop {name} is in {where}")
            elif clock in ("clk", "apb_pclk") and (chain == APB_CHAIN) != (clock == "apb_pclk"):
                faults.append(f"spare flop {name} on {clock} is in chain {chain}, a chain of "
                            f"{'apb_pclk' if chain == APB_CHAIN else 'clk'}")
    if final and apb < APB_FLOPS:
        faults.append(f"{apb} spare flops on apb_pclk, at least {APB_FLOPS} planned")

    # group table
    print(f"spares of {database}, compared with {placed_path}")
    header = f"{'group':5} {'centre x, y um':>18}  {'region':16} " + " ".join(f"{kind:>5}" for kind in KINDS)
    print(header + "  flops (clock/chain)   state")
    totals = Counter()
    in_use = []
    for group in sorted(groups):
        roles = groups[group]
        counts = Counter(kind_of(role) for role in roles)
        totals.update(counts)
        x, y = group_centre[group]
        flops = " ".join(flop_text.get(roles[role], "-") for role in FLOPS if role in roles)
        busy = [role for role, name in roles.items() if used.get(name)]
        in_use += [roles[role] for role in busy]
        state = "in use: " + " ".join(busy) if busy else "free"
        print(f"{group:5} {um(x, units):8.1f}, {um(y, units):7.1f}  {group_region[group]:16} "
              + " ".join(f"{counts[kind]:5d}" for kind in KINDS) + f"  {flops:20}  {state}")
    print(f"{'all':5} {len(groups):8d} groups{'':11}" + " ".join(f"{totals[kind]:5d}" for kind in KINDS)
          + f"  {sum(totals.values())} spares, {len(in_use)} in use")
    if dont_touch:
        print(f"note: {len(dont_touch)} free logic spares without dont_touch, such as {dont_touch[0]}")

    # reach: each standard cell from the nearest group, and from the nearest
    # group of its own region, along a grid round the SRAMs and their halos
    grid = Grid(plan, args.grid)
    numbers = sorted(groups)
    sources = defaultdict(list)
    for index, group in enumerate(numbers):
        for name in groups[group].values():
            for node, _ in grid.nodes_near(*final[name]["centre"]):
                sources[group_region[group]].append((node, index))
                sources[None].append((node, index))
    spreads = {region: grid.spread(nodes) for region, nodes in sources.items()}
    farthest = {}
    cells = Counter()
    for name, x, y in dump["cells"]:
        region = plan.region(x, y)
        cells[region] += 1
        for measure, spread in (("any", None), ("own", region)):
            found = grid.reach(spreads[spread], x, y) if spread in spreads else None
            value = float("inf") if found is None else found[0]
            key = (region, measure)
            if key not in farthest or value > farthest[key][0]:
                farthest[key] = (value, found and numbers[found[1]], name, x, y)

    def reach_text(key):
        value, group, *_ = farthest[key]
        if value == float("inf"):
            return f"{'none':>8} {'':5}"
        return f"{um(value, units):8.1f} {group:5}"

    judged, other = ("any", "own") if args.any_region else ("own", "any")
    print()
    print(f"reach of each region's standard cells from the nearest group{'' if args.any_region else ' of the region'}, "
          f"on a {args.grid:g} um grid round the SRAMs and {args.halo:g} um halos, limit {args.limit:g} um")
    print(f"{'region':16} {'groups':>6} {'cells':>6}  {'reach um':>8} {'group':5}  {other + ' um':>8} {'group':5}  "
          "farthest cell")
    limit = round(args.limit * units)
    worst = 0.0
    for region in Floorplan.REGIONS + sorted(set(cells) - set(Floorplan.REGIONS)):
        count = sum(1 for group in groups if group_region[group] == region)
        if not cells[region]:
            print(f"{region:16} {count:6d} {0:6d}")
            continue
        value, _, name, x, y = farthest[(region, judged)]
        where = f"{name} at ({um(x, units):.1f}, {um(y, units):.1f})"
        print(f"{region:16} {count:6d} {cells[region]:6d}  {reach_text((region, judged))}  "
              f"{reach_text((region, other))}  {where}")
        if count == 0 and final:
            faults.append(f"the {region} holds {cells[region]} standard cells and no spare group")
        if value == float("inf"):
            faults.append(f"no spare group reaches {name} in the {region}")
        else:
            worst = max(worst, value)
            if value > limit:
                faults.append(f"reach {um(value, units):.1f} um in the {region} ({name}), over the {args.limit:g} um limit")
    if not dump["cells"]:
        faults.append("no standard cells to measure")

    # flops by clock and chain
    print()
    print("spare flip-flops by clock and scan chain")
    print(f"{'clock':9} {'chain':>5} {'flops':>5}")
    for (clock, chain), count in sorted(by_clock_chain.items(), key=lambda item: (item[0][0], str(item[0][1]))):
        print(f"{clock if clock != '-' else 'none':9} {chain if chain is not None else 'none':>5} {count:5d}")
    chains = " ".join(f"{chain}:{length}" for chain, (length, _) in sorted(dump["chains"].items()))
    print(f"chain lengths {chains}")

    ties = [loads for name, _, loads, _ in dump["ties"]]
    spare_ties = [loads for name, _, loads, _ in dump["ties"] if name in final]
    print()
    print(f"ties: {len(ties)} in the design drive {max(ties, default=0)} inputs at most, "
          f"the {len(spare_ties)} spare ties {max(spare_ties, default=0)}, limit {TIE_LOADS}")
    if in_use:
        print(f"in use: {' '.join(sorted(in_use))}")

    print()
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        shown = "; ".join(faults[:6])
        more = f"; and {len(faults) - 6} more" if len(faults) > 6 else ""
        print(f"check_spares: FAIL, {shown}{more}")
        return 1
    print(f"check_spares: PASS, {len(groups)} groups, {len(final)} spares, {len(in_use)} in use, "
          f"reach {um(worst, units):.1f} um at most, limit {args.limit:g} um")
    return 0


def run_dump(args):
    """Runs the OpenROAD dump and returns its path, or prints why not."""
    for role, path in (("database", args.database), ("placed database", args.placed)):
        if not os.path.isfile(path):
            print(f"check_spares: FAIL, no {role} {path}")
            return None
    work = args.work or tempfile.mkdtemp(prefix="check_spares.")
    os.makedirs(work, exist_ok=True)
    dump = os.path.join(work, "spares.dump")
    if os.path.exists(dump):
        os.remove(dump)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_spares.tcl")
    environment = dict(os.environ, SPARES_ODB=args.database, SPARES_PLACED=args.placed, SPARES_DUMP=dump)
    command = [args.openroad, "-exit", "-no_init", "-threads", "2", script]
    log = os.path.join(work, "spares_dump.log")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"check_spares: FAIL, the dump took more than {args.timeout} s (log {log})")
        return None
    except OSError as error:
        print(f"check_spares: FAIL, {args.openroad} not run ({error.strerror})")
        return None
    with open(log) as handle:
        errors = [line.rstrip() for line in handle if line.startswith(("Error", "[ERROR", "FAIL"))]
    if status != 0 or errors:
        for line in errors[:5]:
            print(line)
        print(f"check_spares: FAIL, the dump ended with exit {status} (log {log})")
        return None
    return dump


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().split("\n\n")[0].replace("usage: ", ""))
    parser.add_argument("database", nargs="?")
    parser.add_argument("placed", nargs="?")
    parser.add_argument("--from-dump", help="judge a dump written before")
    parser.add_argument("--limit", type=float, default=250.0, help="reach limit in um (250)")
    parser.add_argument("--halo", type=float, default=20.0, help="SRAM halo in um (20)")
    parser.add_argument("--grid", type=float, default=5.0, help="grid step in um (5)")
    parser.add_argument("--any-region", action="store_true",
                        help="judge the reach to the nearest group of any region")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for the dump (900)")
    parser.add_argument("--work", help="folder for the dump and its log (a new temporary one)")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    if args.from_dump:
        path = args.from_dump
    elif args.database and args.placed:
        path = run_dump(args)
        if path is None:
            return 1
    else:
        print("check_spares: FAIL, give a database and its placed database, or a dump")
        return 1
    if args.limit <= 0 or args.grid <= 0 or args.halo < 0:
        print("check_spares: FAIL, the limit, grid step and halo must be positive")
        return 1
    try:
        dump = read_dump(path)
        return judge(dump, args)
    except OSError as error:
        print(f"check_spares: FAIL, no dump {path} ({error.strerror})")
    except DumpError as error:
        print(f"check_spares: FAIL, dump not read: {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
