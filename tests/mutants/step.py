#!/usr/bin/env python3
import json
import sys


# The inductive step of k-induction, as a wrapper around a harness. The flow
# starts every register of the harness free, and the wrapper's output rises
# only where the harness's output rises for the first time, in cycle CYCLES.
# Without a counterexample, CYCLES cycles that hold the property, from any
# state, always lead to one more.
def main(source, top, cycles, target):
    ports = json.load(open(source))["modules"][top]["ports"]
    if ports.get("bad", {}).get("direction") != "output":
        sys.exit(f"{top}: no output bad")

    lines = [f"module step_{top} ("]
    declared = []
    for name, port in ports.items():
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declared.append(f"    {port['direction']} logic {vector}{name}")
    lines.append(",\n".join(declared))
    lines.append(");")
    lines.append("")
    lines.append("    logic [7:0] cycle = 8'd0;")
    lines.append("    logic       seen = 1'b0;")
    lines.append("    logic       failed;")
    lines.append("")
    connections = ", ".join(f".{name}({'failed' if name == 'bad' else name})" for name in ports)
    lines.append(f"    {top} u_harness ({connections});")
    lines.append("")
    lines.append("    always_ff @(posedge clk) begin")
    lines.append(f"        if (cycle != 8'd{cycles}) begin")
    lines.append("            cycle <= cycle + 8'd1;")
    lines.append("        end")
    lines.append("        seen <= seen || failed;")
    lines.append("    end")
    lines.append("")
    lines.append(f"    assign bad = failed && !seen && (cycle == 8'd{cycles});")
    lines.append("")
    lines.append("endmodule")
    open(target, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: step.py HARNESS.json TOP CYCLES OUT.sv")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4])
