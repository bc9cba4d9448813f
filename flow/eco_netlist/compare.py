#!/usr/bin/env python3
"""Finds the registers whose next state differs between two synthesized netlists,
and writes the patched netlist's fan-in cones of those registers for patch.tcl."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 512
MASK = (1 << WIDTH) - 1
SCAN_FLOP = "sg13g2_sdfrbpq_1"


def liberty_cells(path):
    """{cell: {output pin: function}} for the combinational cells of a Liberty file."""
    text = Path(path).read_text()
    starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
    cells = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        if re.search(r"\b(ff|ff_bank|latch|latch_bank|statetable)\s*\(", body):
            continue
        pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
        outputs = {}
        complete = True
        for number, pin in enumerate(pins):
            chunk = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", chunk)
            if direction and direction[1] == "output":
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if function:
                    outputs[pin[1]] = function[1]
                else:
                    complete = False
        if outputs and complete:
            cells[match[1]] = outputs
    return cells


def compiled(function):
    """A Liberty function as a Python function of a pin dictionary, on WIDTH-bit words."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = expression.replace("v['0']", "0").replace("v['1']", "MASK")
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


def register_name(cell):
    return re.sub(r"\$_[A-Z0-9_]*_$", "", cell)


class Netlist:
    """A flat netlist cut at its sequential cells, macros and ports.

    sources: {id: bit}, the bits that cut cells and input ports drive
    ends: {id: bit}, the bits that cut cells and output ports take
    An id is (kind, name, pin): ("reg", register, pin) for a flip-flop,
    ("cell", instance, pin) for another cut cell, ("port", port bit, "").
    """

    def __init__(self, path, libraries, combinational, folder, top):
        json_path = folder / (hashlib.sha1(str(path).encode()).hexdigest()[:12] + ".json")
        script = "".join(f"read_liberty -lib {library}; " for library in libraries)
        script += f"read_verilog {path}; write_json {json_path}"
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        module = json.loads(json_path.read_text())["modules"][top]
        self.path = path
        self.gates = {}
        self.cuts = {}
        self.sources = {}
        self.ends = {}
        self.registers = {}
        for name, port in module["ports"].items():
            offset = port.get("offset", 0)
            for index, bit in enumerate(port["bits"]):
                label = f"{name}[{index + offset}]" if len(port["bits"]) > 1 else name
                side = self.sources if port["direction"] == "input" else self.ends
                side[("port", label, "")] = bit
        for name, cell in module["cells"].items():
            pins = {}
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{index}]" if len(bits) > 1 else pin] = bit
            directions = {pin: cell["port_directions"][re.sub(r"\[\d+\]$", "", pin)] for pin in pins}
            if cell["type"] in combinational:
                self.gates[name] = (cell["type"], pins, directions)
                continue
            self.cuts[name] = (cell["type"], pins, directions)
            if re.match(r"sg13g2_s?df", cell["type"]):
                key = ("reg", register_name(name))
                if key[1] in self.registers:
                    sys.exit(f"compare: two flip-flops of {path} are register {key[1]}")
                self.registers[key[1]] = name
            else:
                key = ("cell", name)
            for pin, bit in pins.items():
                side = self.sources if directions[pin] == "output" else self.ends
                side[key + (pin,)] = bit
        self.driver = {}
        for name, (kind, pins, directions) in self.gates.items():
            for pin, bit in pins.items():
                if directions[pin] == "output":
                    self.driver[bit] = name
        self.order = self._order()

    def _order(self):
        """The gates, each after the gates that drive it."""
        waiting = {}
        loads = defaultdict(list)
        for name, (kind, pins, directions) in self.gates.items():
            inputs = {bit for pin, bit in pins.items() if directions[pin] == "input" and bit in self.driver}
            waiting[name] = len(inputs)
            for bit in inputs:
                loads[bit].append(name)
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            kind, pins, directions = self.gates[name]
            for pin, bit in pins.items():
                if directions[pin] == "output":
                    for load in loads[bit]:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(order) != len(self.gates):
            sys.exit(f"compare: {self.path} has a combinational loop")
        return order

    def simulate(self, functions, values_of):
        """{end id: WIDTH-bit word} with each source at the word values_of(id) gives."""
        values = {"0": 0, "1": MASK, "x": 0, "z": 0}
        for source, bit in self.sources.items():
            values[bit] = values_of(source)
        for name in self.order:
            kind, pins, directions = self.gates[name]
            inputs = {pin: values[bit] for pin, bit in pins.items() if directions[pin] == "input"}
            for pin, function in functions[kind].items():
                values[pins[pin]] = function(inputs)
        return {end: values[bit] for end, bit in self.ends.items()}


def word(source):
    digest = b"".join(hashlib.sha512(f"{index} {source}".encode()).digest() for index in range(WIDTH // 512))
    return int.from_bytes(digest, "little") & MASK


def renamed(netlist, alias):
    """An id with the register names of the start netlist."""
    def rename(identity):
        if identity[0] == "reg" and identity[1] in alias:
            return ("reg", alias[identity[1]], identity[2])
        return identity
    return rename


def register_words(words, names):
    """{register: (D, RESET_B, CLK) words}."""
    found = {}
    for name in names:
        found[name] = tuple(words.get(("reg", name, pin)) for pin in ("D", "RESET_B", "CLK"))
    return found


def match_renamed(start, patched, start_words, functions):
    """Pairs the registers that synthesis named differently, by their next-state words."""
    alias = {}
    while True:
        rename = renamed(patched, alias)
        words = patched.simulate(functions, lambda source: word(rename(source)))
        words = {rename(end): value for end, value in words.items()}
        named = {alias.get(name, name) for name in patched.registers}
        lost = sorted(set(start.registers) - named)
        fresh = sorted(name for name in patched.registers if name not in alias and name not in start.registers)
        old = defaultdict(list)
        for name, key in register_words(start_words, lost).items():
            old[key].append(name)
        new = defaultdict(list)
        for name, key in register_words(words, fresh).items():
            new[key].append(name)
        pairs = {new[key][0]: old[key][0] for key in new if len(new[key]) == 1 and len(old.get(key, [])) == 1}
        if not pairs:
            return alias, words
        alias.update(pairs)


def prove(start, patched, rename, ends, libraries, folder, top):
    """The ends that Yosys does not prove equal in the two netlists."""
    sources = sorted({identity for identity in start.sources} | {rename(identity) for identity in patched.sources})
    number = {identity: index for index, identity in enumerate(sources)}
    end_number = {identity: index for index, identity in enumerate(ends)}

    def module(netlist, rename_id):
        next_bit = [max([bit for bit in netlist.driver] + [b for b in netlist.sources.values() if isinstance(b, int)] + [1]) + 1]
        ports = {}
        own = {rename_id(identity): bit for identity, bit in netlist.sources.items()}
        for identity in sources:
            bit = own.get(identity)
            if bit is None or isinstance(bit, str):
                bit = next_bit[0]
                next_bit[0] += 1
            ports[f"i{number[identity]}"] = {"direction": "input", "bits": [bit]}
        own_ends = {rename_id(identity): bit for identity, bit in netlist.ends.items()}
        for identity in ends:
            ports[f"o{end_number[identity]}"] = {"direction": "output", "bits": [own_ends[identity]]}
        cells = {}
        for name, (kind, pins, directions) in netlist.gates.items():
            cells[name] = {"type": kind, "port_directions": {pin: direction for pin, direction in directions.items()},
                           "connections": {pin: [bit] for pin, bit in pins.items()}}
        return {"ports": ports, "cells": cells, "netnames": {}}

    for side, netlist, rename_id in (("gold", start, lambda identity: identity), ("gate", patched, rename)):
        (folder / f"{side}.json").write_text(json.dumps({"modules": {side: module(netlist, rename_id)}}))
    script = folder / "prove.ys"
    script.write_text(f"""read_liberty -ignore_miss_func {libraries[0]}
read_json {folder / 'gold.json'}
read_json {folder / 'gate.json'}
hierarchy -check
flatten
rename -hide w:* i:* %d o:* %d
opt_clean -purge
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_status
""")
    log = folder / "prove.log"
    with open(log, "w") as output:
        subprocess.run(["yosys", "-s", str(script)], stdout=output, stderr=subprocess.STDOUT, check=True)
    unproven = set()
    for line in log.read_text().splitlines():
        found = re.match(r"\s*Unproven \$equiv .*: \\?o(\d+)_gold \\?o\1_gate", line)
        if found:
            unproven.add(ends[int(found[1])])
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log.read_text())
    if not summary and "Equivalence successfully proven" not in log.read_text():
        sys.exit(f"compare: no equivalence summary in {log}")
    if summary and int(summary[2]) != len(unproven):
        sys.exit(f"compare: {summary[2]} unproven points in {log}, {len(unproven)} read")

    # equiv_struct keeps one $equiv of those that compare the same two bits
    start_ends = start.ends
    patched_ends = {rename(identity): bit for identity, bit in patched.ends.items()}
    pairs = {(start_ends[end], patched_ends[end]) for end in unproven}
    return {end for end in ends if (start_ends[end], patched_ends[end]) in pairs}


def tcl(text):
    return "{" + text + "}"


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="synthesized netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cells first, then the macros")
    parser.add_argument("--top", default="molding_tpd")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--folder", required=True, help="scratch folder")
    parser.add_argument("--tcl", required=True, help="the edit list for patch.tcl")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)

    # netlists cut at registers, gates, macros and ports
    # A register is matched by its name without the cell type that Yosys
    # appends. Random simulation pairs the registers that synthesis named
    # differently and picks out the clearly changed ones. The rest is proved
    # equal by Yosys, and what it leaves unproven counts as changed.
    library = liberty_cells(arguments.liberty[0])
    functions = {cell: {pin: compiled(function) for pin, function in outputs.items()} for cell, outputs in library.items()}
    start = Netlist(arguments.start, arguments.liberty, functions, folder, arguments.top)
    patched = Netlist(arguments.patched, arguments.liberty, functions, folder, arguments.top)
    for name in set(start.cuts) ^ set(patched.cuts):
        cell_type = (start.cuts.get(name) or patched.cuts.get(name))[0]
        if not re.match(r"sg13g2_s?df", cell_type):
            sys.exit(f"compare: {cell_type} {name} is in one netlist only; only flip-flops may come and go")

    # renamed registers, then random simulation of both
    buffers = {cell for cell, outputs in library.items() if list(outputs.values()) == ["A"]}
    start_words = start.simulate(functions, word)
    alias, patched_words = match_renamed(start, patched, start_words, functions)
    rename = renamed(patched, alias)
    named = {alias.get(name, name): name for name in patched.registers}
    removed = sorted(set(start.registers) - set(named))
    added = sorted(name for old, name in named.items() if old not in start.registers)
    for end in set(start.ends) ^ set(patched_words):
        if end[0] != "reg":
            sys.exit(f"compare: {end} is in one netlist only")

    # ends that differ in simulation, and a proof of the others
    common = sorted(end for end in start.ends if end in patched_words and not (end[0] == "reg" and end[1] in removed))
    differ = {end for end in common if start_words[end] != patched_words[end]}
    same = [end for end in common if end not in differ]
    unproven = prove(start, patched, rename, same, arguments.liberty, folder, arguments.top)
    changed = sorted(differ | unproven)
    for end in changed:
        if end[0] == "reg" and end[2] == "CLK":
            sys.exit(f"compare: the clock of register {end[1]} changes; move it by hand")

    # patched ids of the changed and new ends
    patched_id = {rename(identity): identity for identity in patched.ends}
    ends = [patched_id[end] for end in changed]
    for name in added:
        ends += [("reg", name, "D"), ("reg", name, "RESET_B")]

    # The synthesized buffers are left out, and the database edit buffers
    # what drives more than the kit's fanout limit.
    def through(bit):
        while bit in patched.driver and patched.gates[patched.driver[bit]][0] in buffers:
            kind, pins, directions = patched.gates[patched.driver[bit]]
            bit = next(value for pin, value in pins.items() if directions[pin] == "input")
        return bit

    def tie(bit):
        gate = patched.driver.get(bit)
        if gate is None:
            return None
        kind, pins, directions = patched.gates[gate]
        return kind if all(directions[pin] == "output" for pin in pins) else None

    # the patched fan-in cones of those ends, up to the cut
    cone = set()
    stack = [through(patched.ends[end]) for end in ends]
    while stack:
        bit = stack.pop()
        gate = patched.driver.get(bit)
        if gate is None or gate in cone or tie(bit):
            continue
        cone.add(gate)
        kind, pins, directions = patched.gates[gate]
        stack += [through(bit) for pin, bit in pins.items() if directions[pin] == "input"]
    source_of = {bit: identity for identity, bit in patched.sources.items()}

    # cells of the patch, a tie cell for each constant input
    cells = []
    ties = 0

    def net(bit):
        nonlocal ties
        if bit in ("0", "1") or tie(bit):
            kind = tie(bit) or ("sg13g2_tiehi" if bit == "1" else "sg13g2_tielo")
            ties += 1
            output = next(iter(functions[kind]))
            cells.append(f"{tcl(f'{arguments.prefix}_tie_{ties}')} {kind} {tcl(f'{output} {arguments.prefix}_tie_{ties}_net')}")
            return f"{arguments.prefix}_tie_{ties}_net"
        if bit in source_of:
            return f"{arguments.prefix}_source_{bit}"
        return f"{arguments.prefix}_net_{bit}"

    for count, gate in enumerate(sorted(cone), 1):
        kind, pins, directions = patched.gates[gate]
        connections = []
        for pin, bit in sorted(pins.items()):
            connections += [pin, net(through(bit) if directions[pin] == "input" else bit)]
        cells.append(f"{tcl(f'{arguments.prefix}_{count}')} {kind} {tcl(' '.join(connections))}")

    def db_instance(identity):
        kind, name = identity[0], identity[1]
        if kind == "reg":
            old = alias.get(name, name)
            return start.registers[old] if old in start.registers else patched.registers[name]
        return name

    endpoints = []
    for end in ends:
        target = net(through(patched.ends[end]))
        if end[0] == "port":
            endpoints.append(f"port {tcl(end[1])} {{}} {target}")
        else:
            endpoints.append(f"pin {tcl(db_name(db_instance(end)))} {tcl(end[2])} {target}")

    # where the cones start: register outputs, macro and gate outputs, ports
    boundary = []
    used = {through(bit) for gate in cone for bit in patched.gates[gate][1].values()}
    used |= {through(patched.ends[end]) for end in ends}
    for bit, identity in sorted(source_of.items(), key=lambda item: str(item[0])):
        if bit not in used:
            continue
        if identity[0] == "port":
            boundary.append(f"{net(bit)} port {tcl(identity[1])} {{}}")
        else:
            boundary.append(f"{net(bit)} pin {tcl(db_name(db_instance(identity)))} {tcl(identity[2])}")

    # new flip-flops, each with its clock's root and the name of its output net
    new_flops = []
    for name in added:
        cell = patched.registers[name]
        identity = source_of.get(patched.cuts[cell][1]["CLK"])
        if identity is None:
            sys.exit(f"compare: the clock of new register {name} comes from logic")
        if identity[0] == "port":
            root = f"port {tcl(identity[1])} {{}}"
        else:
            root = f"pin {tcl(db_name(db_instance(identity)))} {identity[2]}"
        new_flops.append(f"{tcl(db_name(cell))} {SCAN_FLOP} {{{root}}} {tcl(db_name(name))}")

    with open(arguments.tcl, "w") as output:
        output.write(f"# written by flow/eco_netlist/compare.py from {arguments.start} and {arguments.patched}\n")
        output.write("set eco_removed_flops {\n" + "".join(f"    {tcl(db_name(start.registers[name]))}\n" for name in removed) + "}\n")
        output.write("set eco_new_flops {\n" + "".join(f"    {{{line}}}\n" for line in new_flops) + "}\n")
        output.write("set eco_cells {\n" + "".join(f"    {{{line}}}\n" for line in cells) + "}\n")
        output.write("set eco_boundary {\n" + "".join(f"    {{{line}}}\n" for line in boundary) + "}\n")
        output.write("set eco_endpoints {\n" + "".join(f"    {{{line}}}\n" for line in endpoints) + "}\n")

    registers = sorted({end[1] for end in changed if end[0] == "reg"})
    with open(arguments.report, "w") as output:
        output.write(f"start netlist    {arguments.start}\npatched netlist  {arguments.patched}\n")
        output.write(f"registers        {len(start.registers)} start, {len(patched.registers)} patched\n")
        output.write(f"renamed          {len(alias)}\n")
        output.write(f"changed ends     {len(changed)} ({len(differ)} by simulation, {len(unproven)} unproven of {len(same)})\n")
        output.write(f"changed registers {len(registers)}\nnew registers    {len(added)}\nremoved registers {len(removed)}\n")
        output.write(f"patch cells      {len(cells)} ({ties} tie cells)\n\n")
        for new, old in sorted(alias.items()):
            output.write(f"renamed  {old} -> {new}\n")
        for end in changed:
            output.write(f"changed  {end[0]} {end[1]} {end[2]}\n")
        for name in added:
            output.write(f"new      {name}\n")
        for name in removed:
            output.write(f"removed  {name}\n")
    print(Path(arguments.report).read_text().split("\n\n")[0])


if __name__ == "__main__":
    main()
