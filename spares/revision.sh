#!/usr/bin/env bash
# writes the tape-out base's sources into the folder given (build/revisions/spares
# by default), from the repository root: revision ECO 2, the frozen RTL with the
# rounding and early-stop patches, and its bench
set -euo pipefail

revision=${1:-build/revisions/spares}
eco/early_stop/revision.sh "$revision"
echo "tape-out base sources written to $revision"
