#!/usr/bin/env bash
# ==================================================================
# openroad_check.sh    One openroad check session and its verdict
# ==================================================================

# Usage: openroad_check.sh WORD LOG SCRIPT, with the script's settings
# in the environment. Passes only on exit 0 with a "WORD PASS" line.

set -uo pipefail

word=$1
log=$2
script=$3

mkdir -p "$(dirname "$log")"
timeout 3600 openroad -no_init -no_splash -exit "$script" > "$log" 2>&1
status=$?
grep "^$word " "$log"
if [ $status -ne 0 ] || ! grep -q "^$word PASS" "$log"; then
  grep -q "^$word FAIL" "$log" || echo "$word FAIL openroad ended without a verdict (exit $status), see $log"
  exit 1
fi
