#!/usr/bin/env bash
# =============================================================================
# ci_checks.sh  Checks run on every landing
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOG=build/ci
mkdir -p "$LOG"
passed=0
failed=0
failures=""

# Run one named check, keep its log, count the outcome
check() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" >"$LOG/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  ($((SECONDS - started)) s)"
    tail -15 "$LOG/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run passes when its verdict is PASS, OPEN or PARTIAL
signoff_ok() {
  local log=$1
  shift
  signoff "$@" >"$log" 2>&1
  local status=$?
  tail -3 "$log"
  [ $status -eq 0 ] && grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"
}

# -----------------------------------------------------------------------------
# Lock, design and bench at every level
# -----------------------------------------------------------------------------
check lock signoff lock

for level in ttc_bank ttc_root ttc; do
  ( signoff_ok "$LOG/function_$level.out" run signoff/$level.toml --only lock,design,bench ) \
    >"$LOG/function_$level.status" 2>&1 &
done
wait
for level in ttc_bank ttc_root ttc; do
  check "function_$level" grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$LOG/function_$level.out"
done

# -----------------------------------------------------------------------------
# Layout at full size
# -----------------------------------------------------------------------------
check synth make synth-ttc_bank synth-ttc_root synth-ttc

( make place-ttc_bank >"$LOG/place_ttc_bank.out" 2>&1; echo $? >"$LOG/place_ttc_bank.rc" ) &
( make place-ttc_root >"$LOG/place_ttc_root.out" 2>&1; echo $? >"$LOG/place_ttc_root.rc" ) &
wait
for level in ttc_bank ttc_root; do
  check "place_$level" test "$(cat $LOG/place_$level.rc)" = 0
done
check place_ttc make place-ttc

for level in ttc_bank ttc_root ttc; do
  placed=build/$level/orfs/results/asap7/$level/base/3_place.def
  check "floorplan_$level" make floorplan-check-$level
  check "early_$level" signoff_ok "$LOG/early_$level.out" run signoff/$level.toml --early "$placed"
done

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------
for level in ttc_bank ttc_root; do
  check "scan_$level" make scan-check-$level
done
for level in ttc_bank ttc_root ttc; do
  check "slvt_$level" make slvt-check-$level
done
check reset_x make reset-check

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
