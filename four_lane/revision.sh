#!/usr/bin/env bash
# writes the four-lane derivative's sources into the folder given
# (build/revisions/four_lane by default), from the repository root: revision
# ECO 3 as eco/stop_switch/revision.sh writes it, with LANES at 4 in its copy
# of molding_tpd.sv and no other change
set -euo pipefail

revision=${1:-build/revisions/four_lane}
eco/stop_switch/revision.sh "$revision"

# the lane count, exactly once
top="$revision/rtl/molding_tpd.sv"
count=$(grep -c '^    parameter int LANES = 2$' "$top" || true)
if [ "$count" != 1 ]; then
    echo "four lane: expected one 'parameter int LANES = 2' in $top, found $count" >&2
    exit 1
fi
sed -i 's/^    parameter int LANES = 2$/    parameter int LANES = 4/' "$top"
echo "four-lane derivative sources written to $revision"
