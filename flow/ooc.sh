#!/usr/bin/env bash
# ============================================================================
# ooc.sh
# Out-of-context synthesis and timing of one unit
# ============================================================================
# Usage: [OOC_PADS=fabric] flow/ooc.sh TOP FREQ_MHZ "SEEDS" [OUT [FILE...]]
set -uo pipefail
cd "$(dirname "$0")/.."

top=$1
freq=$2
seeds=${3:-1 2}
out=${4:-build/ooc/$top}
shift $(( $# < 4 ? $# : 4 ))
mkdir -p "$out"

# image sources, then any wrapper that holds the top
files="$(grep -v '^\s*#' flow/rtl.f | grep -v '^\s*$' | tr '\n' ' ') $*"

# An out-of-context netlist has no I/O cells, so the pads of usb_io and
# their delay elements cannot be placed. With OOC_PADS=fabric usb_io alone is
# read without SYNTHESIS, which Yosys otherwise defines itself, so it keeps
# its pad registers as fabric flip-flops and its tristates become plain logic.
pads=
tristates=
if [ "${OOC_PADS:-}" = fabric ]; then
  files=$(echo " $files " | sed 's# rtl/host/usb_io.v # #')
  pads="read_verilog -nosynthesis rtl/host/usb_io.v"
  tristates="proc; tribuf -formal"
fi

# synthesis, same options as the image
export TMPDIR=/tmp
yosys -q -l "$out/synth.log" -p "
  read_verilog -DSYNTHESIS $files
  $pads
  hierarchy -top $top
  $tristates
  scratchpad -set abc9.nomfs 1
  synth_ecp5 -nowidelut -cmp2softlogic -top $top
  setattr -mod -unset keep_hierarchy *mem_arbiter* *sdram_ctrl*
  flatten
  opt_clean
  write_json $out/$top.json
  tee -q -o $out/stat.txt stat
" || { echo "ooc: synthesis of $top failed"; exit 1; }
python3 tools/synth_summary.py "$out/stat.txt" > "$out/summary.txt"

# place and route, one seed a process
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/$top.json" \
    --out-of-context --freq "$freq" --placer static --seed "$seed" --threads 1 \
    --timing-allow-fail --report "$out/seed$seed.report.json" \
    --log "$out/seed$seed.log" > /dev/null 2>&1 &
done
wait

# figures
status=0
cat "$out/summary.txt"
for seed in $seeds; do
  # the last report of each clock is the routed one
  lines=$(grep -E "Max frequency for clock" "$out/seed$seed.log" |
          awk '{ match($0, /clock .[^ ]*/); key = substr($0, RSTART, RLENGTH); last[key] = $0 }
               END { for (k in last) print last[k] }')
  if [ -z "$lines" ] || ! grep -q "Routing complete\|Program finished normally" "$out/seed$seed.log"; then
    echo "seed$seed: no routed timing result in $out/seed$seed.log"
    status=1
  else
    echo "$lines" | sed "s/^/seed$seed: /"
  fi
done
exit $status
