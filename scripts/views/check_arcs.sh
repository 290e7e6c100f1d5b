#!/usr/bin/env bash
# ==================================================================
# check_arcs.sh    Boundary arcs of one timing view
# ==================================================================

# Usage: check_arcs.sh CORNER LIBERTY OUT, with the view settings of
# mk/views.mk and the corner's libraries in the environment.

set -uo pipefail

corner=$1
liberty=$2
out=$3
mkdir -p "$out"

VIEWS_CORNER=$corner VIEWS_OUTPUT=$out/reference_$corner.csv \
  timeout 3600 openroad -no_init -no_splash -exit "$(dirname "$0")/arcs_reference.tcl" \
  > "$out/reference_$corner.log" 2>&1
status=$?
grep '^VIEWS ' "$out/reference_$corner.log"
if [ $status -ne 0 ]; then
  echo "ARCS FAIL ${corner^^}: the block could not be timed (exit $status), see $out/reference_$corner.log"
  exit 1
fi

python3 "$(dirname "$0")/check_arcs.py" --corner "$corner" --liberty "$liberty" \
  --reference "$out/reference_$corner.csv" --tolerance "${VIEWS_TOLERANCE:-3.0}" \
  --report "$out/arcs_$corner.txt"
