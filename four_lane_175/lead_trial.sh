#!/usr/bin/env bash
# The SRAM lead trial behind SRAM_CLOCK_LEAD_TARGET: the derivative's signed-off
# layout and its sign-off extraction, timed at this revision's period with the
# SRAM clock pins moved earlier (scripts/sram_lead_trial.tcl), one corner a
# session. Paths are absolute, since the trial's sessions run from elsewhere.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

export CORE_PERIOD=5.70 SCAN_APB_BUDGET=10.0
export LEAD_ODB=$root/${LEAD_ODB:-build/flow_four_lane/results/ihp-sg13g2/molding_tpd/eco/6_final.odb}
export LEAD_SPEF_DIR=$root/${LEAD_SPEF_DIR:-build/signoff/molding_tpd_four_lane/parasitics}
export LEAD_OUT=$root/${LEAD_OUT:-build/lead_four_lane_175}
export LEAD_STEPS="0 0.1 0.2 0.3 0.4 0.5"
mkdir -p "$LEAD_OUT"
openroad -exit -no_init -threads 2 scripts/sram_lead_trial.tcl
