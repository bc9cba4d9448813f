#!/usr/bin/env bash
# writes the 175 MHz speed grade's sources into the folder given (build/revisions/speed_grade
# by default), from the repository root: the frozen RTL with rtl.patch of this folder applied,
# and the design JSON with clk at 5.70 ns
set -euo pipefail

revision=${1:-build/revisions/speed_grade}
patches=$(dirname "$0")

# frozen RTL, patched
# The patch must apply exactly, so a change of the frozen files that moves its
# context stops here instead of landing with fuzz.
rm -rf "$revision"
mkdir -p "$revision"
cp -r rtl design.json "$revision/"
patch -p1 -d "$revision" --batch --forward --fuzz=0 --no-backup-if-mismatch <"$patches/rtl.patch"

# design JSON of the speed grade
# The bench and its vectors stay those of the checkout, which the speed grade
# is judged by unchanged.
python3 - "$revision" <<'PY'
import json
import sys
from pathlib import Path

revision = sys.argv[1]
design = json.loads(Path(revision, "design.json").read_text())
design["files"] = ["{}/{}".format(revision, name) for name in design["files"]]
for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = 5.70
        clock["target_ns"] = 5.70
Path(revision, "design.json").write_text(json.dumps(design, indent=2) + "\n")
PY
echo "speed grade sources written to $revision"
