#!/usr/bin/env bash
# ==================================================================
# check_floorplan_flipped.sh    Floorplan check against a flipped macro
# ==================================================================

# The check must fail, and name the macro orientation, on a placed
# database in which one macro of a pair has been turned round.

set -uo pipefail
database=${1:?placed database}
: "${ORFS:?}"
project=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

IN_DB=$database OUT_DB=$work/flipped.odb \
  openroad -no_init -exit "$project/tests/cases/flip_macro.tcl" > "$work/flip.log" 2>&1
if [ ! -f "$work/flipped.odb" ]; then
  cat "$work/flip.log"
  echo "FAIL  could not write the flipped database"
  exit 1
fi

eval "$ORFS run RUN_SCRIPT=$project/scripts/check_floorplan.tcl CHECK_DB=$work/flipped.odb \
  FLOORPLAN_DB=$(dirname "$database")/2_floorplan.odb RUN_LOG_NAME_STEM=check_flipped" \
  > "$work/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |^      ' "$work/check.log"

if [ $status -ne 0 ] && grep -q '^FAIL  macro orientation and pins' "$work/check.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "0 passed, 1 failed"
exit 1
