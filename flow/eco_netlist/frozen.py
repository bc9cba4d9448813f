import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("names", nargs="+", help="the variants from the base on, in order")
parser.add_argument("--work", default="build/flow")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# removed cells and new flip-flops of every ECO since the base, the only
# exceptions to the base's layout
removed = []
flops = []
for name in arguments.names:
    results = Path(arguments.work) / "results/ihp-sg13g2/molding_tpd" / name
    report = Path(arguments.work) / "reports/ihp-sg13g2/molding_tpd" / name / "6_0_eco_netlist.txt"
    removed += [line.split(None, 1)[1].replace("\\", "") for line in report.read_text().splitlines()
                if line.startswith("removed ")]
    edits = (results / "6_0_eco_netlist.tcl").read_text()
    flops += [flop.replace("\\", "") for flop in re.findall(r"^    \{\{(\S+)\} sg13g2_sdfrbpq_1", edits, re.M)]
if not removed and not flops:
    raise SystemExit(f"frozen.py: the reports of {', '.join(arguments.names)} list no removed cell and no new flip-flop")
removed = sorted(set(removed))
flops = sorted(set(flops))


def quoted(names):
    return "[\n" + "".join(f'    "{name}",\n' for name in sorted(names)) + "]"


text = f"""# Written by flow/eco_netlist/frozen.py from the netlist ECO's report of the
# variants {', '.join(arguments.names)}; {len(removed)} removed cells and {len(flops)} new flip-flops.
[frozen]
start = "$flow_work/results/ihp-sg13g2/molding_tpd/eco/6_final.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = {quoted(removed + flops)}
reason = "the netlist ECO removes the old fan-in cones of the changed registers and adds flip-flops on existing clock leaves; the SRAMs, the other cells, the clock tree and the TopMetal1 supply straps stay as signed off"
"""
Path(arguments.output).write_text(text)
print(f"frozen.py: {len(removed)} removed cells and {len(flops)} flip-flops excepted in {arguments.output}")
