#!/usr/bin/env bash
# =============================================================================
# eqcheck_level.sh  One level's layout netlist against its RTL
# =============================================================================
set -uo pipefail

level=$EQCHECK_LEVEL
started=$SECONDS

# eqcheck refuses a path through a symbolic link, so every folder is taken
# at its real path.
mkdir -p "$EQCHECK_WORK"
work=$(cd -P "$EQCHECK_WORK" && pwd)
rm -rf "$work/in" "$work/$level".*.v "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"

fail() {
  echo "FAIL  eqcheck-$level  $*"
  exit 1
}

# -----------------------------------------------------------------------------
# Netlist of the last layout stage
# -----------------------------------------------------------------------------
if [ -n "${EQCHECK_NETLIST:-}" ]; then
  stage=given
  cp "$EQCHECK_NETLIST" "$work/in/net.v" || fail "cannot read $EQCHECK_NETLIST"
else
  stage=""
  for candidate in 6_final 5_route 4_cts 3_place; do
    if [ -s "$EQCHECK_RESULTS/$candidate.odb" ]; then
      stage=$candidate
      break
    fi
  done
  [ -n "$stage" ] || fail "no placed layout in $EQCHECK_RESULTS"
  EQCHECK_ODB=$EQCHECK_RESULTS/$stage.odb \
  EQCHECK_FULL=$work/$level.$stage.v \
  EQCHECK_COMPARED=$work/in/net.v \
    "$LAYPNR" -no_init -exit tools/eqcheck_netlist.tcl >"$work/netlist.log" 2>&1 ||
    { tail -20 "$work/netlist.log"; fail "netlist of $stage not written"; }
fi

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------
# Scan is stitched in layout, so scan_out is left out of both sides.
ref_args=(--top "$level" --remove-port scan_out --threads "$EQCHECK_THREADS")
for library in $EQCHECK_LIBS; do
  ref_args+=(--lib "$library")
done
for box in $EQCHECK_BOXES; do
  ref_args+=(--blackbox "$box")
done
"$GATESYN" ref "${ref_args[@]}" --findings "$work/findings.txt" -o "$work/in/ref.v" \
  $EQCHECK_SOURCES >"$work/ref.log" 2>&1 ||
  { tail -20 "$work/ref.log"; fail "reference not written"; }

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
quoted() {
  local item list=""
  for item in "$@"; do
    list="$list${list:+, }'$item'"
  done
  echo "[$list]"
}

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: $(quoted $EQCHECK_LIBS)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted $EQCHECK_CLOCKS)"
  echo "constants: {scan_en: 0}"
  if [ -d "$EQCHECK_STAGES" ]; then
    echo "hints: $(quoted "$(cd -P "$EQCHECK_STAGES" && pwd)")"
  fi
  echo "threads: $EQCHECK_THREADS"
  echo "budget_wall_s: $EQCHECK_WALL_S"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} >"$work/job.yaml"

# With two clocks the pulse and crossing guard is turned off, so glitches
# and clock crossings are not checked here.
set -- $EQCHECK_CLOCKS
if [ $# -gt 1 ]; then
  echo "control_rule: off" >>"$work/job.yaml"
fi

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
(cd "$work" && "$EQCHECK" --config job.yaml) >"$work/run.log" 2>&1
status=$?
grep -m1 "Verdict:" "$work/run.log" | sed 's/^.*\] //'

# Only exit 0 is a proof; 2 means the search gave no answer.
seconds=$((SECONDS - started))
if [ "$status" -eq 0 ]; then
  echo "PASS  eqcheck-$level  $stage  exit 0  $seconds s"
else
  tail -20 "$work/run.log"
  echo "FAIL  eqcheck-$level  $stage  exit $status  $seconds s"
fi
exit "$status"
