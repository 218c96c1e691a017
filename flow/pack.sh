#!/usr/bin/env bash
# ============================================================================
# pack.sh
# Pack the synthesized image for the device
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

json=${1:-build/synth/pipers_vio.json}
out=${2:-build/pack}
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$json" --lpf constraints/pipers_vio.lpf \
  --pack-only --log "$out/pack.log"
