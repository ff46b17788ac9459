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

# One named check, its log kept, its outcome counted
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

# Jobs side by side, each leaving its exit code beside its log
background() {
  local name=$1
  shift
  ( "$@" >"$LOG/$name.out" 2>&1; echo $? >"$LOG/$name.rc" ) &
  last_job=$!
}

# Wait for the named jobs only, so that long jobs run on meanwhile
wait_for() {
  local job
  for job in "$@"; do
    wait "$job"
  done
}
finished() {
  local name=$1
  tail -20 "$LOG/$name.out"
  [ -s "$LOG/$name.rc" ] && [ "$(cat "$LOG/$name.rc")" = 0 ]
}

# A sign-off run passes when its verdict is PASS, OPEN or PARTIAL
verdict() {
  local log=$1
  tail -12 "$log"
  grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"
}

# -----------------------------------------------------------------------------
# Lock, design and bench at every level
# -----------------------------------------------------------------------------
check lock signoff lock

function_jobs=""
for level in ttc_bank ttc_root ttc; do
  background "function_$level" signoff run signoff/$level.toml --only lock,design,bench
  function_jobs="$function_jobs $last_job"
done
wait_for $function_jobs
for level in ttc_bank ttc_root ttc; do
  check "function_$level" verdict "$LOG/function_$level.out"
done

# Mutants run beside the layout, three cores each, into folders of their own.
mutant_jobs=""
for level in ttc_bank ttc_root ttc; do
  background "mutants_$level" signoff run signoff/$level.toml --only mutants -j 3 \
    --out build/signoff/$level.mutants
  mutant_jobs="$mutant_jobs $last_job"
done

# -----------------------------------------------------------------------------
# Layout at full size, through placement
# -----------------------------------------------------------------------------
background place_ttc_bank make place-ttc_bank
jobs_now=$last_job
background place_ttc_root make place-ttc_root
jobs_now="$jobs_now $last_job"
background synth_ttc make synth-ttc
wait_for $jobs_now $last_job
for job in place_ttc_bank place_ttc_root synth_ttc; do
  check "$job" finished "$job"
done

background views_ttc_bank make views-ttc_bank views-typical-ttc_bank
jobs_now=$last_job
background views_ttc_root make views-ttc_root views-typical-ttc_root
wait_for $jobs_now $last_job
for job in views_ttc_bank views_ttc_root; do
  check "$job" finished "$job"
done
check place_ttc make place-ttc

# The top routes on the partitions' placed views. The partitions stop at
# placement until their global routes fit (runs part-b2 to part-b4).
check route_ttc make final-ttc gds-ttc

# Opens, shorts and the technology's rules on the routed top, meanwhile
background routing_ttc signoff run signoff/ttc.toml --only routing --out build/signoff/ttc.routing
routing_job=$last_job

# -----------------------------------------------------------------------------
# Floorplan, scan and constraints of each placed level
# -----------------------------------------------------------------------------
for level in ttc_bank ttc_root ttc; do
  check "floorplan_$level" make floorplan-check-$level
done
check floorplan_check_fails_on_turned_macro \
  tests/cases/check_floorplan_flipped_macro.sh build/ttc_bank/orfs/results/asap7/ttc_bank/base/3_place.def

jobs_now=""
for level in ttc_bank ttc_root ttc; do
  background "early_$level" signoff run signoff/$level.toml --early build/$level/orfs/results/asap7/$level/base/3_place.def
  jobs_now="$jobs_now $last_job"
done
wait_for $jobs_now
for level in ttc_bank ttc_root ttc; do
  check "early_$level" verdict "$LOG/early_$level.out"
done

# -----------------------------------------------------------------------------
# Equivalence of each level's last layout netlist with its RTL
# -----------------------------------------------------------------------------
# The case with one inverted gate takes minutes, so it runs meanwhile.
check equivalence_ttc_bank make equivalence-ttc_bank
background equivalence_inverted_gate make equivalence-fails-on-inverted-gate
inverted_gate_job=$last_job
check equivalence_ttc_root make equivalence-ttc_root
check equivalence_ttc make equivalence-ttc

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

wait_for $inverted_gate_job
check equivalence_fails_on_inverted_gate finished equivalence_inverted_gate
wait_for $routing_job
check routing_ttc verdict "$LOG/routing_ttc.out"

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------
wait_for $mutant_jobs
for level in ttc_bank ttc_root ttc; do
  check "mutants_$level" verdict "$LOG/mutants_$level.out"
done

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
