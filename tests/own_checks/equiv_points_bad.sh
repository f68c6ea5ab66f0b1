#!/usr/bin/env bash
# The equiv points check (flow/check/equiv_points.py) on two inputs that it must reject: it passes when the check
# fails on both with a FAIL line and a non-zero exit.
#   BASE_DUMP, VARIANT_DUMP  release 2.0's final netlist and the variant's synthesized netlist as the ECO's patch
#                            step dumps them (default build/gpc_stall/eco/base_netlist.txt and variant_netlist.txt)
set -uo pipefail
cd "$(dirname "$0")/../.."
BASE_DUMP=${BASE_DUMP:-build/gpc_stall/eco/base_netlist.txt}
VARIANT_DUMP=${VARIANT_DUMP:-build/gpc_stall/eco/variant_netlist.txt}
OUT=${OUT:-build/own_checks_bad/equiv_points}
mkdir -p "$OUT"
for file in "$BASE_DUMP" "$VARIANT_DUMP"; do
  [[ -f $file ]] || { echo "FAIL equiv points bad inputs: no $file"; exit 1; }
done

status=0
for case in changed unread; do
  python3 flow/check/equiv_points.py "tests/cases/equiv_points/$case.txt" "$BASE_DUMP" "$VARIANT_DUMP" \
    "$OUT/$case" > "$OUT/$case.log" 2>&1
  exit_status=$?
  if [[ $exit_status -ne 0 ]] && grep -q '^FAIL' "$OUT/$case.log"; then
    echo "PASS equiv_points $case rejected: $(grep -m1 '^FAIL' "$OUT/$case.log")"
  else
    echo "FAIL equiv_points $case accepted a bad input (exit $exit_status, see $OUT/$case.log)"
    status=1
  fi
done
exit $status
