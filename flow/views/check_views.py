#!/usr/bin/env python3
# usage: flow/views/check_views.py [--design DESIGN_JSON] VIEWS
# Holds the views of one revision to the plan: every port of the netlist is a
# pin of the abstract on its planned edge and layer, the supply pins are on
# TopMetal1 and nothing is on TopMetal2, each Liberty model is of its own
# corner, with clock-to-output times ordered fast, typical, slow, and the
# functional constraints state each clock at the period of the revision's
# design JSON (design.json of the repository by default).

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

TOP = "molding_tpd"
CORNERS = ["fast_1p32V_m40C", "typ_1p20V_25C", "slow_1p08V_125C"]
MODES = {"func": "0", "shift": "1"}

# edges by port name, from the interface's port table
EDGES = [
    (r"slot_", "west"),
    (r"dec_", "east"),
    (r"pt_in\[", "south"),
    (r"pt_out\[|apb_|clk$|rst_n$|test_mode$|scan_", "north"),
]

# layers as the flow places the pins, horizontal on the west and east edges
LAYERS = {"west": {"Metal3"}, "east": {"Metal3"}, "north": {"Metal2", "Metal4"}, "south": {"Metal2", "Metal4"}}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def netlist_ports(path):
    ports = {}
    with gzip.open(path, "rt") as text:
        for line in text:
            if re.match(r"\s*(wire|assign|endmodule)\b", line) or re.match(r"\s*\S+\s+\S+\s*\($", line):
                break
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if not found:
                continue
            way, high, low, name = found.groups()
            if high is None:
                ports[name] = way
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = way
    return ports


def read_lef(path):
    size, pins, obstructed = None, {}, set()
    pin = layer = None
    in_obstruction = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "rects": []})
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructed.add(layer)
        elif words[0] == "RECT" and pin is not None and not in_obstruction:
            pin["rects"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in pins:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    return size, pins, obstructed


def edges_of(rects, width, height):
    edges = set()
    for _, x0, y0, x1, y1 in rects:
        if abs(x0) < 1e-3:
            edges.add("west")
        if abs(x1 - width) < 1e-3:
            edges.add("east")
        if abs(y0) < 1e-3:
            edges.add("south")
        if abs(y1 - height) < 1e-3:
            edges.add("north")
    return edges


def planned_edge(name):
    for pattern, edge in EDGES:
        if re.match(pattern, name):
            return edge
    return None


def check_lef(path, ports):
    size, pins, obstructed = read_lef(path)
    if size is None:
        fail(f"{path.name}: no SIZE")
        return
    width, height = size
    counts = dict.fromkeys(LAYERS, 0)
    for name, pin in sorted(pins.items()):
        if name in SUPPLIES:
            continue
        layers = {rect[0] for rect in pin["rects"]}
        edges = edges_of(pin["rects"], width, height)
        planned = planned_edge(name)
        if not pin["rects"]:
            fail(f"{path.name}: {name} has no shape")
        elif planned is None:
            fail(f"{path.name}: {name} has no planned edge")
        elif edges != {planned}:
            fail(f"{path.name}: {name} is on the {'/'.join(sorted(edges)) or 'inside'} edge, planned {planned}")
        elif not layers <= LAYERS[planned]:
            fail(f"{path.name}: {name} is on {'/'.join(sorted(layers))}, planned {' or '.join(sorted(LAYERS[planned]))}")
        else:
            counts[planned] += 1
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            fail(f"{path.name}: no {name} pin with USE {use}")
        elif {rect[0] for rect in pin["rects"]} != {SUPPLY_LAYER}:
            fail(f"{path.name}: {name} is not on {SUPPLY_LAYER} alone")
        else:
            print(f"ok   {path.name}: {name} on {len(pin['rects'])} {SUPPLY_LAYER} straps")
    if CHIP_LAYER in obstructed or any(rect[0] == CHIP_LAYER for pin in pins.values() for rect in pin["rects"]):
        fail(f"{path.name}: {CHIP_LAYER} is used")
    signals = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
    for name in sorted(ports.keys() - signals.keys()):
        fail(f"{path.name}: port {name} has no pin")
    for name in sorted(signals.keys() - ports.keys()):
        fail(f"{path.name}: pin {name} is no port of the netlist")
    for name in sorted(ports.keys() & signals.keys()):
        if signals[name]["direction"] != ports[name]:
            fail(f"{path.name}: {name} is an {signals[name]['direction']} pin and an {ports[name]} port")
    print(f"ok   {path.name}: {width} x {height} um, pins by edge "
          + ", ".join(f"{edge} {count}" for edge, count in counts.items()))


def read_liberty(path):
    root = {"kind": "file", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "}":
            stack.pop()
            continue
        group = re.fullmatch(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if group:
            node = {"kind": group[1], "name": group[2].strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(node)
            stack.append(node)
            continue
        # write_timing_model ends its area line without a semicolon
        simple = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line)
        complex_ = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line)
        if simple:
            stack[-1]["attributes"][simple[1]] = simple[2].strip('"')
        elif complex_:
            stack[-1]["attributes"][complex_[1]] = complex_[2]
        else:
            raise ValueError(f"{path.name}:{number}: unread line '{line}'")
    return root["groups"][0]


def groups(node, kind):
    return [group for group in node["groups"] if group["kind"] == kind]


def pins_of(cell):
    return groups(cell, "pin") + [pin for bus in groups(cell, "bus") for pin in groups(bus, "pin")]


# {(pin, clock, table): delay at the smallest load} of every clocked output arc
def clock_to_output(cell):
    found = {}
    for pin in pins_of(cell):
        for timing in groups(pin, "timing"):
            if timing["attributes"].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in timing["groups"]:
                if table["kind"] in ("cell_rise", "cell_fall"):
                    values = table["attributes"]["values"].strip('"').split(",")
                    found[(pin["name"], timing["attributes"]["related_pin"], table["kind"])] = float(values[0])
    return found


def check_liberty(folder, ports):
    delays = {}
    for corner in CORNERS:
        path = folder / f"{TOP}_{corner}.lib"
        if not path.is_file():
            fail(f"{path.name} is missing")
            continue
        try:
            library = read_liberty(path)
        except ValueError as error:
            fail(str(error))
            continue
        process, volts, minus, degrees = re.fullmatch(r"(\w+)_(\d+p\d+)V_(m?)(\d+)C", corner).groups()
        volts, degrees = float(volts.replace("p", ".")), float(degrees) * (-1 if minus else 1)
        nominal = library["attributes"]
        if abs(float(nominal.get("nom_voltage", "nan")) - volts) > 1e-6 or abs(float(nominal.get("nom_temperature", "nan")) - degrees) > 1e-6:
            fail(f"{path.name}: nominal {nominal.get('nom_voltage')} V and {nominal.get('nom_temperature')} C, "
                 f"not {volts} V and {degrees} C")
        cells = [cell for cell in groups(library, "cell") if cell["name"] == TOP]
        if len(cells) != 1:
            fail(f"{path.name}: no cell {TOP}")
            continue
        pins = {pin["name"] for pin in pins_of(cells[0])}
        for name in sorted(ports.keys() - pins):
            fail(f"{path.name}: port {name} has no pin")
        delays[corner] = clock_to_output(cells[0])
        if not delays[corner]:
            fail(f"{path.name}: no clock-to-output arc")
    if len(delays) != len(CORNERS):
        return

    # A model written with several corners loaded repeats the slow corner's
    # clock-to-output at the others.
    arcs = set.intersection(*(set(delay) for delay in delays.values()))
    if any(set(delay) != arcs for delay in delays.values()):
        fail("the corners' models have different clock-to-output arcs")
    unordered = [arc for arc in sorted(arcs) if not delays[CORNERS[0]][arc] < delays[CORNERS[1]][arc] < delays[CORNERS[2]][arc]]
    if unordered:
        pin, clock, table = unordered[0]
        fail(f"{len(unordered)} of {len(arcs)} clock-to-output arcs are not faster at fast than at typical and slow, "
             f"first {clock} to {pin} {table}: " + ", ".join(f"{delays[corner][unordered[0]]:.5f}" for corner in CORNERS) + " ns")
    elif arcs:
        ratios = [delays[CORNERS[0]][arc] / delays[CORNERS[2]][arc] for arc in arcs]
        print(f"ok   {len(arcs)} clock-to-output arcs ordered by corner, fast at {min(ratios):.2f} to {max(ratios):.2f} of slow")


def design_periods(path):
    try:
        clocks = json.loads(path.read_text())["clocks"]
        periods = {clock["port"]: float(clock["period_ns"]) for clock in clocks}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"design {path} not read: {error}")
        return {}
    if not periods:
        fail(f"design {path} states no clock")
    return periods


# The flow's functional constraints take the core period from the
# environment, so views written without the revision's settings state the
# base's 7.30 ns.
def check_periods(path, text, periods):
    stated = {port: float(period) for _, period, port in
              re.findall(r"^create_clock -name (\S+) -period (\S+) \[get_ports \{?([\w$]+)\}?\]", text, re.M)}
    for port, period in sorted(periods.items()):
        if port not in stated:
            fail(f"{path.name}: no clock on port {port}, which the design states at {period:.2f} ns")
        elif abs(stated[port] - period) > 1e-4:
            fail(f"{path.name}: {port} at {stated[port]:.4f} ns, the design states {period:.2f} ns")
        else:
            print(f"ok   {path.name}: {port} at {stated[port]:.4f} ns as the design states")


def check_modes(folder, periods):
    for mode, value in MODES.items():
        path = folder / f"{TOP}_{mode}.sdc"
        text = path.read_text() if path.is_file() else ""
        if mode == "func":
            check_periods(path, text, periods)
        clocks = set(re.findall(r"^create_clock -name (\S+)", text, re.M))
        held = re.findall(r"^set_case_analysis (\d) \[get_ports \{?(test_mode|scan_en)\}?\]", text, re.M)
        if clocks != {"clk", "apb_pclk"}:
            fail(f"{path.name}: clocks {sorted(clocks)}, not clk and apb_pclk")
        elif sorted(held) != [(value, "scan_en"), (value, "test_mode")]:
            fail(f"{path.name}: test_mode and scan_en are not both held at {value}")
        elif "source " in text:
            fail(f"{path.name}: sources another file")
        else:
            print(f"ok   {path.name}: clk and apb_pclk, test_mode and scan_en at {value}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=Path(__file__).resolve().parents[2] / "design.json")
    parser.add_argument("views", type=Path)
    arguments = parser.parse_args()
    folder = arguments.views
    periods = design_periods(arguments.design)
    netlist = folder / f"{TOP}.v.gz"
    if not netlist.is_file():
        fail(f"{netlist.name} is missing")
        ports = {}
    else:
        ports = netlist_ports(netlist)
        print(f"ok   {netlist.name}: {len(ports)} port bits")
    lef = folder / f"{TOP}.lef"
    if lef.is_file():
        check_lef(lef, ports)
    else:
        fail(f"{lef.name} is missing")
    check_liberty(folder, ports)
    check_modes(folder, periods)
    for name in (f"{TOP}.gds", f"{TOP}_max.spef", f"{TOP}_min.spef"):
        if not (folder / name).is_file() or (folder / name).stat().st_size == 0:
            fail(f"{name} is missing")
    if failures:
        print(f"check_views: {len(failures)} failures")
        sys.exit(1)
    print("check_views: passed")


main()
