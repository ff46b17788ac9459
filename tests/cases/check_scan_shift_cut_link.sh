#!/usr/bin/env bash
# =============================================================================
# check_scan_shift_cut_link.sh  Top scan check on netlists with cut links
# =============================================================================
# Leaves the SI pin of the first scan flop open in copies of the routed top's
# and bank's netlists. Their DEFs stay as routed, so the chain trace passes
# and only the simulation can see the cuts. The check must fail on one bank
# chain in all four banks and on one top chain, and on no other chain.
set -uo pipefail
top=${1:?stem of the routed ttc}
bank=${2:?stem of the routed ttc_bank}
work=${CASE_OUT:-build/checks/scan_cut_link}
rm -rf "$work"
mkdir -p "$work"

# Netlist copies with one SI pin open
for level in ttc ttc_bank; do
  stem=$top
  [ "$level" = ttc_bank ] && stem=$bank
  ln -s "$(realpath "$stem.def")" "$work/$level.def"
  perl -0pe 'print STDERR "SI of $2 left open in '"$level"'\n" if s/(\n\s*SDF\w+\s+(\S+)\s[^;]*?\.SI\()[^)]*\)/$1)/' \
    "$stem.v" >"$work/$level.v"
  if cmp -s "$stem.v" "$work/$level.v"; then
    echo "FAIL  the case could not cut a link in $level"
    exit 1
  fi
done

if make --no-print-directory scan-check-ttc ${BUILD:+BUILD=$BUILD} SCAN_OUT="$work/check" \
    SCAN_STEM_ttc="$work/ttc" SCAN_STEM_ttc_bank="$work/ttc_bank" >"$work/check.log" 2>&1; then
  echo "FAIL  the scan check passed netlists with cut links"
  exit 1
fi

# Chains with a problem: j, 4 + j, 8 + j and 12 + j through the banks, and
# one of the top's own chains 20 to 22
failing=$(sed -nE 's/^      chain ([0-9]+): .*(wrong|first known|no result|bench ran).*/\1/p' "$work/check.log" |
  sort -n | xargs)
read -r -a chains <<<"$failing"
grep -E "^(FAIL|PASS)  scan_shift" "$work/check.log"
if [ "${#chains[@]}" -ne 5 ]; then
  echo "FAIL  expected 5 failing chains, got: ${failing:-none}"
  exit 1
fi
first=${chains[0]}
if [ "$first" -ge 4 ] || [ "${chains[1]}" -ne $((first + 4)) ] || [ "${chains[2]}" -ne $((first + 8)) ] ||
   [ "${chains[3]}" -ne $((first + 12)) ] || [ "${chains[4]}" -lt 20 ] || [ "${chains[4]}" -gt 22 ]; then
  echo "FAIL  failing chains $failing are not one bank chain in four banks and one top chain"
  exit 1
fi
echo "PASS  the scan check fails on chains $failing, those cut in the bank's and the top's netlists"
