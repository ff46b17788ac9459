#!/usr/bin/env bash
# =============================================================================
# check_scan_shift.sh  Scan shift check of a laid-out level in Poppy
# =============================================================================
# Usage: tools/check_scan_shift.sh LEVEL [DEF [PREPARE_OPTIONS...]]
set -uo pipefail
cd "$(dirname "$0")/.."

LEVEL=${1:?level}
DEF=${2:-build/$LEVEL/orfs/results/asap7/$LEVEL/base/3_place.def}
shift $(( $# < 2 ? $# : 2 ))
OUT=${OUT:-build/checks/scan_$LEVEL}
TIME_LIMIT=${TIME_LIMIT:-1200}

python3 scripts/check_scan_shift.py prepare --level "$LEVEL" --def "$DEF" --out "$OUT" "$@" || exit 1

timeout "$TIME_LIMIT" poppy sim -f "$OUT/files.f" --top check_scan_shift_tb --seed 1 \
  -nospecify --threads 4 --build-threads 4 > "$OUT/sim.log" 2>&1
status=$?

python3 scripts/check_scan_shift.py verdict "$OUT" --status "$status"
