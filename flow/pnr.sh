#!/usr/bin/env bash
# ============================================================================
# pnr.sh
# Place and route the image on one seed
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

seed=$1
json=${2:-build/synth/pipers_vio.json}
out=build/pnr/seed$seed
mkdir -p "$out"

PLACEMENT_DUMP="$out/placement.json" \
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$json" --lpf constraints/pipers_vio.lpf \
  --placer static --router router2 --seed "$seed" --threads "${PNR_THREADS:-3}" \
  --timing-allow-fail \
  --pre-route flow/dump_placement.py \
  --textcfg "$out/pipers_vio.config" \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" \
  --log "$out/pnr.log"
status=$?
echo "$status" > "$out/exit_status"
exit 0
