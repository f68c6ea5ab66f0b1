#!/usr/bin/env bash
# Each own check on the back end, run once on a database that it must reject: it passes when every check fails
# there with a FAIL line and a non-zero exit.
#   DATABASE  the clock tree before repair (default build/gpc/cts/gpc_tree.odb): hold at FF is not yet repaired
set -uo pipefail
cd "$(dirname "$0")/../.."
export FLOW_BLOCK_DIR=${FLOW_BLOCK_DIR:-flow/gpc}
DATABASE=${DATABASE:-build/gpc/cts/gpc_tree.odb}
OUT=${OUT:-build/own_checks_bad}
OPENROAD="openroad -no_init -no_splash -threads 4 -exit"
mkdir -p "$OUT"
[[ -f $DATABASE ]] || { echo "FAIL bad inputs: no $DATABASE"; exit 1; }

status=0
# expect_fail NAME COMMAND...: the command must exit non-zero and print a FAIL line
expect_fail() {
  local name=$1
  shift
  "$@" > "$OUT/$name.log" 2>&1
  local exit_status=$?
  if [[ $exit_status -ne 0 ]] && grep -q '^FAIL' "$OUT/$name.log"; then
    echo "PASS $name rejected: $(grep -m1 '^FAIL' "$OUT/$name.log")"
  else
    echo "FAIL $name accepted a bad input (exit $exit_status, see $OUT/$name.log)"
    status=1
  fi
}

for kind in insertion slvt; do
  env DATABASE="$DATABASE" BAD_KIND=$kind BAD_DATABASE="$OUT/$kind.odb" $OPENROAD tests/own_checks/bad_input.tcl \
    > "$OUT/make_$kind.log" 2>&1 || { echo "FAIL bad inputs: could not write $OUT/$kind.odb"; exit 1; }
done

expect_fail insertion_delay env DATABASE="$OUT/insertion.odb" SPEF= CHECK_CORNER=SS CHECK_SDC=constraints/gpc_func.sdc \
  $OPENROAD flow/check/insertion_delay.tcl
expect_fail slvt_share env DATABASE="$OUT/slvt.odb" $OPENROAD flow/check/slvt_share.tcl
expect_fail hold_func env DATABASE="$DATABASE" SPEF= CHECK_MODE=func CHECK_SDC=constraints/gpc_func.sdc \
  $OPENROAD flow/check/bank_hold.tcl
expect_fail own_checks_inputs env DATABASE="$OUT/missing.odb" SPEF="$OUT/missing.spef" OUT="$OUT/runner" \
  flow/check/own_checks.sh
exit $status
