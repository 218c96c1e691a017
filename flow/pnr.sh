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

# PNR_ROUTE_ONLY=1 routes the placement that an earlier run left
if [ "${PNR_ROUTE_ONLY:-0}" != 1 ]; then
  rm -f "$out/placed.json" "$out/place.log"
fi
rm -f "$out/route.lpf" "$out/report.json" "$out/routed.json" "$out/pipers_vio.config" "$out/placement.json" \
      "$out/pnr.log" "$out/exit_status" "$out/command" "$out/nextpnr_version" "$out/inputs" \
      "$out/routed.sdf" "$out/sdf.log" "$out/census.txt" "$out/census.json"

# Release runs take nextpnr's exit status as it is. A census run keeps
# --timing-allow-fail, so its figures never count as a release result.
mode=${PNR_MODE:-release}
case "$mode" in
  release) options=() ;;
  census)  options=(--timing-allow-fail) ;;
  *)       echo "pnr.sh: unknown PNR_MODE $mode" >&2; echo 2 > "$out/exit_status"; exit 1 ;;
esac

# Placement and routing run apart, so that a placement can be routed again
# without placing it anew. A netlist read back after placement has lost the
# LPF's clock constraints, so the routing run gets them again on the global
# nets that packing made (route_constraints.py).
router=${PNR_ROUTER:-router1}
lpf=${PNR_LPF:-constraints/pipers_vio.lpf}
floorplan=${PNR_FLOORPLAN:-}
if [ -n "$floorplan" ] && [ ! -f "$floorplan" ]; then
  echo "pnr.sh: floorplan script $floorplan not found" >&2
  echo 2 > "$out/exit_status"
  exit 1
fi

# inputs of the run, so that two runs can be told apart. The raw netlist
# MD5 and nextpnr's checksums change with the src attributes (Yosys install
# path, RTL line numbers), so the netlist is also hashed without them.
{
  echo "$(md5sum < "$json" | cut -d' ' -f1) netlist"
  echo "$(python3 tools/netlist_hash.py "$json") stripped"
  echo "$(md5sum < "$lpf" | cut -d' ' -f1) lpf"
  [ -n "$floorplan" ] && echo "$(md5sum < "$floorplan" | cut -d' ' -f1) floorplan"
  echo "$(md5sum < "$(command -v nextpnr-ecp5)" | cut -d' ' -f1) nextpnr-ecp5"
} > "$out/inputs"

# nextpnr 0.11.1 places and routes differently when only the lengths of its
# file arguments or the locale change, so it runs inside the seed folder on
# fixed names with a fixed environment, and a run gives the same result from
# any checkout and shell.
root=$PWD
ln -sfn "$(realpath "$json")" "$out/netlist.json"
cp "$lpf" "$out/constraints.lpf"
cp flow/dump_placement.py "$out/dump_placement.py"
pre_place=()
if [ -n "$floorplan" ]; then
  cp "$floorplan" "$out/floorplan.py"
  pre_place=(--pre-place floorplan.py)
fi
cd "$out"

clean=(env -i PATH="$PATH" HOME=/)
place=("${clean[@]}" nextpnr-ecp5 --85k --package CABGA554 --speed 8
  --json netlist.json --lpf constraints.lpf
  --placer static --router "$router" --seed "$seed" --threads "${PNR_THREADS:-3}"
  "${options[@]}" "${pre_place[@]}" --no-route
  --write placed.json
  --log place.log)
route=("${clean[@]}" PLACEMENT_DUMP=placement.json nextpnr-ecp5 --85k --package CABGA554 --speed 8
  --json placed.json --lpf route.lpf
  --no-pack --no-place --threads "${PNR_THREADS:-3}"
  "${options[@]}"
  --pre-route dump_placement.py
  --textcfg pipers_vio.config
  --report report.json --detailed-timing-report
  --write routed.json
  --log pnr.log)
echo "${place[*]}" > command
echo "${route[*]}" >> command
nextpnr-ecp5 --version > nextpnr_version 2>&1

# A release placement that misses timing still writes its netlist. The
# placed netlist carries the router named at placement among its settings,
# which overrides the command line, so it is set to the one wanted here.
if [ "${PNR_ROUTE_ONLY:-0}" = 1 ]; then
  status=0
else
  "${place[@]}" > place.out 2>&1
  status=$?
fi
if [ -s placed.json ] &&
   sed -i 's/"router": "router[12]"/"router": "'"$router"'"/' placed.json &&
   python3 "$root/tools/route_constraints.py" constraints.lpf placed.json route.lpf; then
  "${route[@]}" > /dev/null 2>&1
  status=$?
else
  echo "pnr.sh: placement of seed $seed failed" >&2
  [ $status -eq 0 ] && status=1
fi
echo $status > exit_status
exit 0
