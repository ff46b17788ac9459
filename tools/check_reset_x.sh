#!/usr/bin/env bash
# =============================================================================
# check_reset_x.sh  Four-state reset check run in Poppy
# =============================================================================
# Extra arguments are files compiled after the bench, such as a failure case.
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/checks/reset_x
SEED=${SEED:-1}
TIME_LIMIT=${TIME_LIMIT:-900}
mkdir -p "$OUT"

python3 scripts/check_reset_x.py files "$@" > "$OUT/files.f" || exit 1

timeout "$TIME_LIMIT" poppy sim -f "$OUT/files.f" --top check_reset_x_tb \
  --seed "$SEED" +seed="$SEED" --threads 4 --build-threads 4 > "$OUT/sim.log" 2>&1
status=$?

python3 scripts/check_reset_x.py verdict --status "$status" "$OUT/sim.log"
