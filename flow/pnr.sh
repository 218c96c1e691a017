#!/usr/bin/env bash
# ============================================================================
# pnr.sh
# Place and route the image on one seed
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

seed=$1
json=${2:-build/synth/pipers_vio.json}
out=${3:-build/pnr}/seed$seed
mkdir -p "$out"
rm -f "$out/report.json" "$out/routed.json" "$out/pipers_vio.config" "$out/placement.json" \
      "$out/pnr.log" "$out/exit_status" "$out/command" "$out/nextpnr_version"

# Release runs take nextpnr's exit status as it is. A census run keeps
# --timing-allow-fail, so its figures never count as a release result.
mode=${PNR_MODE:-release}
case "$mode" in
  release) options=() ;;
  census)  options=(--timing-allow-fail) ;;
  *)       echo "pnr.sh: unknown PNR_MODE $mode" >&2; echo 2 > "$out/exit_status"; exit 1 ;;
esac

# optional floorplan
if [ -n "${PNR_FLOORPLAN:-}" ]; then
  if [ ! -f "$PNR_FLOORPLAN" ]; then
    echo "pnr.sh: floorplan script $PNR_FLOORPLAN not found" >&2
    echo 2 > "$out/exit_status"
    exit 1
  fi
  options+=(--pre-place "$PNR_FLOORPLAN")
fi

command=(nextpnr-ecp5 --85k --package CABGA554 --speed 8
  --json "$json" --lpf "${PNR_LPF:-constraints/pipers_vio.lpf}"
  --placer static --router router2 --seed "$seed" --threads "${PNR_THREADS:-3}"
  "${options[@]}"
  --pre-route flow/dump_placement.py
  --textcfg "$out/pipers_vio.config"
  --report "$out/report.json" --detailed-timing-report
  --write "$out/routed.json"
  --log "$out/pnr.log")
echo "${command[*]}" > "$out/command"
nextpnr-ecp5 --version > "$out/nextpnr_version" 2>&1

PLACEMENT_DUMP="$out/placement.json" "${command[@]}"
echo $? > "$out/exit_status"
exit 0
