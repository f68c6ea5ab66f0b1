#!/usr/bin/env bash
# The project's own checks on the final block, for the targets that signoff does not measure. Each check runs even
# when one before it failed; every result is one PASS or FAIL line in the summary, and the exit status is non-zero
# when any check failed or could not run.
#   DATABASE, SPEF     final database and its extracted parasitics
#   OUT                folder for the logs and summary.txt
set -uo pipefail
cd "$(dirname "$0")/../.."

: "${DATABASE:?final database}" "${SPEF:?final SPEF}" "${OUT:?output folder}"
export FLOW_BLOCK_DIR=${FLOW_BLOCK_DIR:-flow/gpc}
OPENROAD="openroad -no_init -no_splash -threads ${NUM_CORES:-4} -exit"
mkdir -p "$OUT"
summary=$OUT/summary.txt
: > "$summary"
failed=0

# run NAME PATTERN COMMAND...: the command's log goes to OUT/NAME.log, and the lines matching PATTERN to the summary
run() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$OUT/$name.log" 2>&1
  local status=$?
  local lines
  lines=$(grep -E "$pattern" "$OUT/$name.log")
  if [[ $status -eq 0 ]]; then
    echo "PASS $name" | tee -a "$summary"
  else
    echo "FAIL $name (exit $status, see $OUT/$name.log)" | tee -a "$summary"
    failed=1
  fi
  if [[ -n $lines ]]; then
    sed 's/^/    /' <<< "$lines" | tee -a "$summary"
  fi
}

for file in "$DATABASE" "$SPEF"; do
  if [[ ! -f $file ]]; then
    echo "FAIL inputs: no $file" | tee -a "$summary"
    exit 1
  fi
done

run reset '^(PASS|FAIL)' tests/reset/run.sh
run scan '^(PASS|FAIL|netlist)' tests/scan/run.sh
for corner in SS TT FF; do
  for mode in func shift; do
    run "insertion_delay_${corner}_$mode" '^(Insertion|FAIL|[0-9]+ clock pins)' \
      env DATABASE="$DATABASE" SPEF="$SPEF" CHECK_CORNER=$corner CHECK_SDC=constraints/gpc_$mode.sdc \
      $OPENROAD flow/check/insertion_delay.tcl
  done
done
run utilization '^(Utilization|Die|FAIL)' env DATABASE="$DATABASE" $OPENROAD flow/check/floorplan_targets.tcl
run slvt_share '^(SLVT|FAIL)' env DATABASE="$DATABASE" $OPENROAD flow/check/slvt_share.tcl
for mode in func shift; do
  run "hold_$mode" '^(Hold|FAIL)' \
    env DATABASE="$DATABASE" SPEF="$SPEF" CHECK_MODE=$mode CHECK_SDC=constraints/gpc_$mode.sdc \
    $OPENROAD flow/check/bank_hold.tcl
done
run bank_to_engine '^(Bank|cycle|[1-4] |worst)' \
  env DATABASE="$DATABASE" SPEF="$SPEF" $OPENROAD flow/report/bank_to_engine.tcl

if [[ $failed -ne 0 ]]; then
  echo "Own checks: at least one failed, see $summary"
  exit 1
fi
echo "Own checks: all passed"
