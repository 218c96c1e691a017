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

log=$(mktemp)
verilator --lint-only -Wall tb/models/ecp5_stubs.v $files --top-module pipers_vio_top > "$log" 2>&1 || true
cat "$log"
if grep -qE "^%(Error|Warning)" "$log"; then
  echo "lint: $(grep -cE '^%(Error|Warning)' "$log") messages"
  exit 1
fi
echo "lint: clean, $(echo $files | wc -w) files"
