#!/usr/bin/env bash
# writes the four-lane speed grade's sources into the folder given
# (build/revisions/four_lane_175 by default), from the repository root: the
# four-lane derivative's sources with speed_grade/rtl.patch applied, and the
# design JSON with clk at 5.70 ns
set -euo pipefail

revision=${1:-build/revisions/four_lane_175}

# the four-lane derivative
four_lane/revision.sh "$revision"

# the speed grade's register move
# The ECO patches leave tpd_lane_decode alone, so the patch must apply with no
# fuzz, and the module is then the one that tests/speed_grade proves.
patch -p1 -d "$revision" --batch --forward --fuzz=0 --no-backup-if-mismatch <speed_grade/rtl.patch

# clk at 5.70 ns
python3 - "$revision" <<'PYTHON'
import json
import sys
from pathlib import Path

path = Path(sys.argv[1], "design.json")
design = json.loads(path.read_text())
for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = 5.70
        clock["target_ns"] = 5.70
path.write_text(json.dumps(design, indent=2) + "\n")
PYTHON
echo "four-lane speed grade sources written to $revision"
