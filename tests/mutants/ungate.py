#!/usr/bin/env python3
import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe",
               "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe"}


# The proofs run on one clock, so each kit clock gate is replaced by what it does
# for its flops: they load on the edge of the gate's clock only while GATE was
# high before it. SCE must be tied low, as it is outside scan.
def main(source, target, clock_port):
    design = json.load(open(source))
    for name, module in design["modules"].items():
        if module.get("attributes", {}).get("blackbox"):
            continue
        cells = module["cells"]
        nets = {}
        for net_name, net in module["netnames"].items():
            for bit in net["bits"]:
                nets.setdefault(bit, net_name)
        clock = module["ports"].get(clock_port, {}).get("bits")
        if clock is None or len(clock) != 1:
            sys.exit(f"{name}: no one-bit port {clock_port}")
        clock = clock[0]

        gates = {}
        for cell_name, cell in list(cells.items()):
            if cell["type"] != GATE_CELL:
                continue
            pins = cell["connections"]
            if pins["SCE"] != ["0"]:
                sys.exit(f"{name}: {cell_name} has SCE on {pins['SCE']}, not tied low")
            if pins["CLK"] != [clock]:
                sys.exit(f"{name}: {cell_name} is not on {clock_port}")
            gates[pins["GCLK"][0]] = pins["GATE"][0]
            del cells[cell_name]

        added = 0
        for cell_name, cell in list(cells.items()):
            kind = cell["type"]
            pins = cell.get("connections", {})
            if "CLK" not in pins:
                if kind.startswith("$dlatch") or kind.startswith("$sr"):
                    sys.exit(f"{name}: {cell_name} is a {kind}, which the proof cannot hold")
                continue
            if pins["CLK"] == [clock]:
                continue
            bit = pins["CLK"][0]
            if bit not in gates or kind not in WITH_ENABLE:
                sys.exit(f"{name}: {cell_name} ({kind}) runs on {nets.get(bit, bit)}, neither {clock_port} nor a gate")
            if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
                sys.exit(f"{name}: {cell_name} takes the falling edge")
            enable = gates[bit]
            if kind in ("$dffe", "$adffe", "$aldffe"):
                # the gate and the flop's own enable both must hold
                joined = f"ungate_enable_{added}"
                added += 1
                polarity = cell["parameters"]["EN_POLARITY"].lstrip("0") == "1"
                own = pins["EN"][0]
                if not polarity:
                    inverted = f"{joined}_inverted"
                    cells[inverted] = {"hide_name": 1, "type": "$not",
                                       "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"},
                                       "port_directions": {"A": "input", "Y": "output"},
                                       "connections": {"A": [own], "Y": [f"__{inverted}"]}}
                    own = f"__{inverted}"
                cells[joined] = {"hide_name": 1, "type": "$and",
                                 "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "B_SIGNED": "0",
                                                "B_WIDTH": "1", "Y_WIDTH": "1"},
                                 "port_directions": {"A": "input", "B": "input", "Y": "output"},
                                 "connections": {"A": [own], "B": [enable], "Y": [f"__{joined}"]}}
                enable = f"__{joined}"
            cell["type"] = WITH_ENABLE[kind]
            cell["parameters"]["EN_POLARITY"] = "1"
            pins["CLK"] = [clock]
            pins["EN"] = [enable]
            cell.setdefault("port_directions", {})["EN"] = "input"

        # new one-bit nets get fresh numbers
        if added:
            highest = max(b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int))
            renumber = {}
            for cell in cells.values():
                for pin, bits in cell["connections"].items():
                    for i, b in enumerate(bits):
                        if isinstance(b, str) and b.startswith("__"):
                            if b not in renumber:
                                highest += 1
                                renumber[b] = highest
                            bits[i] = renumber[b]
    json.dump(design, open(target, "w"))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: ungate.py IN.json OUT.json CLOCK_PORT")
    main(*sys.argv[1:])
