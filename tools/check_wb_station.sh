#!/usr/bin/env bash
# =============================================================================
# check_wb_station.sh  Write-back station assertion runs in Poppy
# =============================================================================
# The clean run starts with both inputs valid before reset, through a short
# reset pulse as a random start can give, and must pass.
# The second drives both inputs after reset and must stop on the assertion.
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/checks/wb_station
mkdir -p "$OUT"
FILES="rtl/common/ttc_pkg.sv rtl/common/ttc_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv rtl/top/ttc_wb_station.sv tests/cases/wb_station_tb.sv"

poppy sim $FILES --top wb_station_tb --seed 1 > "$OUT/clean.log" 2>&1
clean=$?
poppy sim $FILES --top wb_station_tb --seed 1 +both_after_reset > "$OUT/both.log" 2>&1
both=$?

verdict=0
if [ "$clean" -eq 0 ] && grep -q "end of run" "$OUT/clean.log"; then
  echo "PASS  wb_station  no assertion from an all-ones start or a short reset pulse"
else
  echo "FAIL  wb_station  clean run exited $clean"
  tail -5 "$OUT/clean.log"
  verdict=1
fi
if [ "$both" -ne 0 ] && grep -q "one_input" "$OUT/both.log"; then
  echo "PASS  wb_station  assertion fires on both inputs valid"
else
  echo "FAIL  wb_station  run with both inputs valid exited $both without the assertion"
  tail -5 "$OUT/both.log"
  verdict=1
fi
exit $verdict
