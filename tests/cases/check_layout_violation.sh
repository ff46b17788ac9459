#!/usr/bin/env bash
# =============================================================================
# check_layout_violation.sh  Layout check on one violation and negative hold
# =============================================================================
# Writes the reports of a routed bank with one router DRC violation and a
# hold slack of -3.2 ps at the slow corner, and expects the layout check to
# fail on both and pass the setup slack. The case has its own empty list of
# open items, so that no row of signoff/pending can hide the misses.
set -uo pipefail
work=build/checks/layout_violation
reports=$work/reports/asap7/ttc_bank/base
logs=$work/logs/asap7/ttc_bank/base
rm -rf "$work"
mkdir -p "$reports" "$logs"
: >"$work/pending"

# Router DRC report
cat >"$reports/5_route_drc.rpt" <<'EOF'
violation type: Metal Spacing
	srcs: net:u_read.s8_word[17] net:u_read.s8_word[18]
	bbox = (52.1040, 140.3360) - (52.1280, 140.4000) on Layer M4
EOF

# Final report
cat >"$logs/6_report.log" <<'EOF'
final slow setup
Group                                 Slack
-------------------------------------------
clk                                    12.4

final slow hold
Group                                 Slack
-------------------------------------------
clk                                    -3.2

final fast setup
Group                                 Slack
-------------------------------------------
clk                                    88.0

final fast hold
Group                                 Slack
-------------------------------------------
clk                                     6.1

tns max 0.0
EOF
printf '%s\n' "                              12.4   slack (MET)" >"$reports/ttc_final_setup.rpt"
printf '%s\n' "                              -3.2   slack (VIOLATED)" >"$reports/ttc_final_hold.rpt"

# Check
if python3 scripts/check_layout.py ttc_bank --work "$work" --pending "$work/pending" >"$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "FAIL  the layout check passed a DRC violation and a negative hold slack"
  exit 1
fi
cat "$work/check.log"
grep -q "^FAIL *layout_ttc_bank_drc  1 router DRC violation$" "$work/check.log" || { echo "FAIL  the DRC violation was not counted"; exit 1; }
grep -q "^FAIL *layout_ttc_bank_hold  worst hold slack -3.2 ps" "$work/check.log" || { echo "FAIL  the hold slack was not found"; exit 1; }
grep -q "^PASS *layout_ttc_bank_setup  worst setup slack 12.4 ps" "$work/check.log" || { echo "FAIL  the setup slack was misread"; exit 1; }
echo "PASS  the layout check fails on one DRC violation and on a negative hold slack"
