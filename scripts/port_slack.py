import re
import sys
from pathlib import Path

# least setup slack at slow and hold slack at fast of each port group in mode
# func, from a sign-off run's timing tables (timing/func/CORNER/sta.tsv) or
# from scripts/port_timing.tcl's reports
GROUPS = [
    ("``scan_in[6:0]``", r"scan_in\[[0-6]\]"),
    ("``scan_in[7]``", r"scan_in\[7\]"),
    ("``pt_in``", r"pt_in\[\d+\]"),
    ("``dec_ready``", r"dec_ready"),
    ("``slot_*`` inputs", r"slot_(valid|sof|data\[\d+\])"),
    ("``scan_out[6:0]``", r"scan_out\[[0-6]\]"),
    ("``scan_out[7]``", r"scan_out\[7\]"),
    ("``pt_out``", r"pt_out\[\d+\]"),
    ("``slot_ready``", r"slot_ready"),
    ("``dec_*`` outputs", r"dec_(valid|sof|eof|rows|data\[\d+\])"),
    ("``apb_*``", r"apb_\w+(\[\d+\])?"),
]


def least(path, side):
    if not path.is_file():
        sys.exit(f"FAIL port slack: no {path}")
    found = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) != 7:
            sys.exit(f"FAIL port slack: unread line in {path}: {line.strip()}")
        slack, end, start = float(fields[4]), fields[5], fields[6]
        for port in (end, start):
            if "/" in port:
                continue
            for label, pattern in GROUPS:
                if re.fullmatch(pattern, port) and (label not in found or slack < found[label][0]):
                    found[label] = (slack, port)
    return found


def least_by_port(path, side):
    if not path.is_file():
        sys.exit(f"FAIL port slack: no {path}")
    found = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "port":
            continue
        if len(fields) != 4 or fields[1] != side:
            sys.exit(f"FAIL port slack: unread line in {path}: {line.strip()}")
        port, slack = fields[2], float(fields[3])
        for label, pattern in GROUPS:
            if re.fullmatch(pattern, port) and (label not in found or slack < found[label][0]):
                found[label] = (slack, port)
    return found


# A sign-off run's tables list each endpoint's worst path only, so a port
# whose paths are nowhere the worst (dec_ready at four lanes) is missing
# there. With --ports, the figures come from scripts/port_timing.tcl, one
# file at slow and one at fast.
if sys.argv[1] == "--ports":
    setup = least_by_port(Path(sys.argv[2]), "max")
    hold = least_by_port(Path(sys.argv[3]), "min")
else:
    run = Path(sys.argv[1])
    setup = least(run / "timing/func/slow_1p08V_125C/sta.tsv", "max")
    hold = least(run / "timing/func/fast_1p32V_m40C/sta.tsv", "min")
rule = "=" * 18 + "  " + "=" * 37 + "  " + "=" * 37
print(rule)
print("%-18s  %-37s  %-37s" % ("Ports in ``func``", "Least setup slack at slow", "Least hold slack at fast"))
print(rule)
for label, pattern in GROUPS:
    if label not in setup or label not in hold:
        sys.exit(f"FAIL port slack: no path of {label}")
    cells = []
    for slack, port in (setup[label], hold[label]):
        name = "" if label in ("``dec_ready``", "``slot_ready``") else " (``%s``)" % port
        cells.append("%+.3f ns%s" % (slack, name))
    print("%-18s  %-37s  %-37s" % (label, cells[0], cells[1]))
print(rule)
