#!/usr/bin/env bash
# ============================================================================
# need_tools.sh
# Install missing tools from Debian, fail by name
# ============================================================================
# Usage: tools/need_tools.sh ci|release
set -uo pipefail

# command and the Debian package that provides it; sby and yices-smt2 (the
# fetch proof of the LK unit test) have no Debian package, so a missing one
# fails by name
tools="make:make g++:g++ python3:python3 yosys:yosys nextpnr-ecp5:nextpnr-ecp5
       ecppack:fpga-trellis verilator:verilator iverilog:iverilog sby: yices-smt2:"
case "${1:-ci}" in
  ci)      ;;
  release) tools="$tools rumur:rumur" ;;
  *)       echo "need_tools: unknown set ${1}" >&2; exit 2 ;;
esac

missing() {
  for entry in $tools; do
    command -v "${entry%%:*}" > /dev/null || echo "$entry"
  done
}

# The document check imports docutils with the python3 first on PATH, and so
# does this check. Debian refuses pip into its own interpreter, so the module
# comes from python3-docutils. That package serves /usr/bin/python3 only, and
# another python3 ahead of it on PATH (pyenv, a venv) must bring its own.
has_docutils() {
  python3 -c "import docutils" 2> /dev/null
}

packages=$(missing | sed 's/.*://' | grep -v '^$' | sort -u | tr '\n' ' ')
has_docutils || packages="${packages}python3-docutils "
if [ -n "$packages" ]; then
  echo "need_tools: installing $packages"
  export DEBIAN_FRONTEND=noninteractive
  apt-get update -q && apt-get install -y -q $packages
fi

hash -r
still=$(missing | sed 's/:.*//' | tr '\n' ' ')
if [ -n "$still" ]; then
  echo "need_tools: missing after installation: $still" >&2
  exit 1
fi
if ! has_docutils; then
  echo "need_tools: the Python module docutils is missing for $(command -v python3)" >&2
  exit 1
fi
echo "need_tools: every tool of the ${1:-ci} set is present"
