#!/usr/bin/env bash
# =============================================================================
# equivalence_inverted_gate.sh  Equivalence check on one inverted gate
# =============================================================================
# Turns the buffer that drives the bank's rs_valid port into an inverter and
# expects the check to find the difference (exit 1), not to pass or to give
# no answer.
set -uo pipefail
compared=${1:?compared netlist of ttc_bank}
build=${BUILD:-build}
bad=$build/checks/inverted_gate.v
mkdir -p "$build/checks"

# The buffer's instance line comes just before its output pin's line.
awk '
  /^ *\.Y\(rs_valid\)\);/ && previous ~ /^ (BUF|HB)[^ ]*_ASAP7_75t_(L|R|SL) / {
    sub(/^ [^ ]*_ASAP7_75t_/, " INVx2_ASAP7_75t_", previous)
  }
  NR > 1 { print previous }
  { previous = $0 }
  END { print previous }
' "$compared" >"$bad"
if cmp -s "$compared" "$bad"; then
  echo "FAIL  the case could not invert a gate"
  exit 1
fi
diff "$compared" "$bad"

make --no-print-directory eqcheck-ttc_bank BUILD="$build" EQCHECK_NETLIST="$bad" \
  EQCHECK_WORK="$build/checks/inverted_gate" EQCHECK_WALL_S=${EQCHECK_WALL_S:-1200} >"$build/checks/inverted_gate.log" 2>&1
result=$(grep -E "^(PASS|FAIL)  eqcheck-ttc_bank" "$build/checks/inverted_gate.log")
echo "$result"
case $result in
  PASS*)         echo "FAIL  the equivalence check passed a netlist with an inverted gate"; exit 1 ;;
  *"exit 1  "*)  echo "PASS  the equivalence check finds an inverted gate" ;;
  *)             echo "FAIL  the equivalence check ended without finding the difference"; exit 1 ;;
esac
