#!/usr/bin/env bash
# =============================================================================
# check_floorplan_flipped_macro.sh  Floorplan check on a macro turned away
# =============================================================================
# Turns the first west data macro of a placed bank back to N, so that its pins
# face the die edge, and expects the floorplan check to fail on it.
set -uo pipefail
placed=${1:?placed DEF of ttc_bank}
bad=build/checks/flipped_macro.def
mkdir -p build/checks
sed -E '0,/u_storage\.g_data\\\[0\\\]\.u_data\.u_macro fakeram7_64x256 \+ (FIXED|FIRM|PLACED) \(([^)]*)\) FN/s//u_storage.g_data\\[0\\].u_data.u_macro fakeram7_64x256 + \1 (\2) N/' \
  "$placed" >"$bad"
if cmp -s "$placed" "$bad"; then
  echo "FAIL  the case could not turn the macro"
  exit 1
fi
if make --no-print-directory floorplan-check-ttc_bank CHECK_DEF=$bad >build/checks/flipped_macro.log 2>&1; then
  echo "FAIL  the floorplan check passed a macro turned away from the logic"
  exit 1
fi
grep "FAIL  macro_pins_face_logic" build/checks/flipped_macro.log || { echo "FAIL  another item failed"; exit 1; }
echo "PASS  the floorplan check fails on a macro turned away from the logic"
