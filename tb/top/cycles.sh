#!/usr/bin/env bash
# ============================================================================
# cycles.sh
# worst_case_tail with cycle accounting and its breakdown
# ============================================================================
#
# usage: [BUILD=DIR] [TB_SEED=N] tb/top/cycles.sh

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build/toptb}

TB_PLUSARGS="+cycle_probe ${TB_PLUSARGS:-}" BUILD="$build" tb/top/run.sh worst_case_tail
python3 tools/cycle_breakdown.py "$build/run/worst_case_tail" --frame 1 --cap 10 \
    | tee "$build/run/worst_case_tail/cycles.txt"
