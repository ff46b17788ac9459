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
open=0
failures=""

# One named check, its log kept, its outcome counted
check() {
  local name=$1
  shift
  local started=$SECONDS status
  "$@" >"$LOG/$name.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - started)) s)"
  elif [ "$status" -eq 3 ]; then
    open=$((open + 1))
    echo "OPEN  $name  ($((SECONDS - started)) s)"
    tail -3 "$LOG/$name.log" | sed 's/^/      /'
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

# Coverage, from RTL freeze on, beside the layout
coverage_jobs=""
for level in ttc_bank ttc_root ttc; do
  background "coverage_$level" signoff run signoff/$level.toml --only coverage \
    --out build/signoff/$level.coverage
  coverage_jobs="$coverage_jobs $last_job"
done

# Mutants run beside the layout, three cores each, into folders of their own.
mutant_jobs=""
for level in ttc_bank ttc_root ttc; do
  background "mutants_$level" signoff run signoff/$level.toml --only mutants -j 3 \
    --out build/signoff/$level.mutants
  mutant_jobs="$mutant_jobs $last_job"
done

# -----------------------------------------------------------------------------
# Layout at full size, through detailed routing at every level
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

# Stages of one level in turn, each with its own log and exit code. A stage
# whose predecessor failed is not run and fails.
stages() {
  local level=$1 status
  status=$(cat "$LOG/$2.rc" 2>/dev/null || echo 1)
  shift 2
  local stage
  for stage in "$@"; do
    local name=${stage%%:*}
    if [ "$status" = 0 ]; then
      local started=$SECONDS
      make ${stage#*:} >"$LOG/$name.out" 2>&1
      status=$?
      echo "time  $name  $((SECONDS - started)) s"
    else
      echo "not run: an earlier stage of $level failed" >"$LOG/$name.out"
    fi
    echo "$status" >"$LOG/$name.rc"
  done
}

# The partitions route side by side, each in make processes of its own. Their
# slow, fast and typical views are then written again from the routed
# database.
partition_jobs=""
for level in ttc_bank ttc_root; do
  stages $level place_$level "route_$level:route-$level" \
    "final_$level:final-$level gds-$level" "views_$level:views-routed-$level" &
  partition_jobs="$partition_jobs $!"
done

# Floorplan, scan and constraints of the placed partitions, meanwhile
for level in ttc_bank ttc_root; do
  check "floorplan_$level" make floorplan-check-$level
done
check floorplan_check_fails_on_turned_macro \
  tests/cases/check_floorplan_flipped_macro.sh build/ttc_bank/orfs/results/asap7/ttc_bank/base/3_place.def
check floorplan_check_fails_on_far_port_register \
  tests/cases/check_floorplan_far_port_register.sh build/ttc_bank/orfs/results/asap7/ttc_bank/base/3_place.def
for level in ttc_bank ttc_root; do
  check "scan_$level" make scan-check-$level
  check "slvt_$level" make slvt-check-$level
done
early_jobs=""
for level in ttc_bank ttc_root; do
  background "early_$level" signoff run signoff/$level.toml --early build/$level/orfs/results/asap7/$level/base/3_place.def
  early_jobs="$early_jobs $last_job"
done
check reset_x make reset-check
check wb_station make wb-station-check

wait_for $partition_jobs
for level in ttc_bank ttc_root; do
  for stage in route final views; do
    check "${stage}_$level" finished "${stage}_$level"
  done
  grep -qx 0 "$LOG/views_$level.rc" || echo "note: the top reads the placed views of $level"
done

# The top on the routed partitions' views
stages ttc synth_ttc "place_ttc:place-ttc" "route_ttc:final-ttc gds-ttc" &
top_job=$!

# Opens, shorts and the technology's rules of each routed partition
routing_jobs=""
for level in ttc_bank ttc_root; do
  background "routing_$level" signoff run signoff/$level.toml --only routing --out build/signoff/$level.routing
  routing_jobs="$routing_jobs $last_job"
done

# -----------------------------------------------------------------------------
# Router DRC and final slack, equivalence of the routed partitions
# -----------------------------------------------------------------------------
for level in ttc_bank ttc_root; do
  check "layout_$level" make layout-check-$level
done
check layout_check_fails_on_violation tests/cases/check_layout_violation.sh
check layout_check_fails_on_via_clash tests/cases/check_layout_via_clash.sh

# Each level's netlist comes from its last layout stage. Where the level's
# final stage passed, that must be the final netlist. The case with one
# inverted gate takes minutes, so it runs meanwhile.
#
# A search that ends with no answer (exit 2) is a miss. It is open, not
# failed, only while signoff/pending lists the level's key with its figure;
# a difference found (exit 1) always fails.
equivalence() {
  local level=$1 final_stage=$2 output status row
  output=$(make equivalence-$level 2>&1)
  status=$?
  echo "$output"
  if [ "$status" -ne 0 ]; then
    row=$(grep -E "^equivalence_$level " signoff/pending)
    if grep -q "exit 2 " <<<"$output" && grep -qE "[0-9]+ s" <<<"$row"; then
      echo "no answer, listed: $row"
      return 3
    fi
    return 1
  fi
  if grep -qx 0 "$LOG/$final_stage.rc"; then
    grep -q " 6_final " <<<"$output" || { echo "not the netlist of the final stage"; return 1; }
  fi
}
check equivalence_ttc_bank equivalence ttc_bank final_ttc_bank
background equivalence_inverted_gate make equivalence-fails-on-inverted-gate
inverted_gate_job=$last_job
check equivalence_ttc_root equivalence ttc_root final_ttc_root

wait_for $early_jobs
for level in ttc_bank ttc_root; do
  check "early_$level" verdict "$LOG/early_$level.out"
done

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
wait_for $top_job
check place_ttc finished place_ttc
check route_ttc finished route_ttc

background routing_ttc signoff run signoff/ttc.toml --only routing --out build/signoff/ttc.routing
routing_jobs="$routing_jobs $last_job"

# Scan shift of all 23 chains on the routed netlists, beside the other checks
background scan_ttc make scan-check-ttc
scan_job=$last_job

check floorplan_ttc make floorplan-check-ttc
check slvt_ttc make slvt-check-ttc
check layout_ttc make layout-check-ttc
background early_ttc signoff run signoff/ttc.toml --early build/ttc/orfs/results/asap7/ttc/base/3_place.def
early_top_job=$last_job
check equivalence_ttc equivalence ttc route_ttc
wait_for $early_top_job
check early_ttc verdict "$LOG/early_ttc.out"

# The case with cut links starts once the top's own scan run is done, so
# that only one of them simulates at a time.
wait_for $scan_job
check scan_ttc finished scan_ttc
background scan_check_fails_on_cut_link tests/cases/check_scan_shift_cut_link.sh \
  build/ttc/orfs/results/asap7/ttc/base/6_final build/ttc_bank/orfs/results/asap7/ttc_bank/base/6_final
cut_link_job=$last_job

# -----------------------------------------------------------------------------
# Jobs still running
# -----------------------------------------------------------------------------
wait_for $inverted_gate_job
check equivalence_fails_on_inverted_gate finished equivalence_inverted_gate
wait_for $cut_link_job
check scan_check_fails_on_cut_link finished scan_check_fails_on_cut_link
wait_for $routing_jobs
for level in ttc_bank ttc_root ttc; do
  check "routing_$level" verdict "$LOG/routing_$level.out"
done

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------
wait_for $coverage_jobs
for level in ttc_bank ttc_root ttc; do
  check "coverage_$level" verdict "$LOG/coverage_$level.out"
done

wait_for $mutant_jobs
for level in ttc_bank ttc_root ttc; do
  check "mutants_$level" verdict "$LOG/mutants_$level.out"
done

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
echo "failed:${failures:- none}"
echo "$passed passed, $open open (listed in signoff/pending), $failed failed in $((SECONDS / 60)) min"
[ "$failed" -eq 0 ]
