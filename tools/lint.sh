#!/usr/bin/env bash
# ============================================================================
# lint.sh
# Verilator lint of the whole image
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

files=$(grep -v '^\s*#' flow/rtl.f | grep -v '^\s*$')
for file in $files; do
  [ -f "$file" ] || { echo "lint: missing $file"; exit 1; }
done

# simulation branches, then the SYNTHESIS branches with the primitive stubs
log=$(mktemp)
for defines in "" "-DSYNTHESIS"; do
  verilator --lint-only -Wall $defines tb/models/ecp5_stubs.v $files --top-module pipers_vio_top > "$log" 2>&1 || true
  cat "$log"
  if grep -qE "^%(Error|Warning)" "$log"; then
    echo "lint ${defines:-(no defines)}: $(grep -cE '^%(Error|Warning)' "$log") messages"
    exit 1
  fi
done
echo "lint: clean, $(echo $files | wc -w) files, with and without SYNTHESIS"
