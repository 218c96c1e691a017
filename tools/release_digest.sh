#!/usr/bin/env bash
# ============================================================================
# release_digest.sh
# Digest of a scenario's stream at an earlier commit
# ============================================================================
#
# usage: tools/release_digest.sh COMMIT SCENARIO OUT [TITLE]
#
# Runs tb/top/run.sh SCENARIO in a detached worktree of COMMIT under
# build/, so the bench, RTL and model are those of that commit, and writes
# the word count and digest of its device stream to OUT.

set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: tools/release_digest.sh COMMIT SCENARIO OUT [TITLE]" >&2
    exit 2
fi
commit=$1
scenario=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
full=$(git rev-parse --verify "$commit^{commit}")
title=${4:-Device stream of $scenario at commit ${full:0:7}}
work=$root/build/release_digest/${full:0:7}

# the defaults of run.sh, as at the commit itself
unset BUILD DUT SIM RTL_LIST NETLIST COVERAGE TB_PLUSARGS TB_SEED

git worktree remove --force "$work" 2>/dev/null || rm -rf "$work"
git worktree add --detach "$work" "$full" > /dev/null
(cd "$work" && tb/top/run.sh "$scenario")

python3 tools/stream_digest.py write --stream "$work/build/toptb/run/$scenario/capture.bin" --out "$out" \
    --title "$title" \
    --source "the capture.bin of tb/top/run.sh $scenario in a worktree of commit ${full:0:7}, written by \
tools/release_digest.sh"
git worktree remove --force "$work"
