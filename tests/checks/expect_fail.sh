#!/usr/bin/env bash
# ==================================================================
# expect_fail.sh    Passes when a check fails with the given message
# ==================================================================

# Usage: expect_fail.sh PATTERN COMMAND...

pattern=$1
shift

output=$("$@" 2>&1)
status=$?
line=$(grep -E -m 1 -- "$pattern" <<< "$output")

if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "expected failure: $line"
  exit 0
fi
echo "$output" | tail -n 20
echo "NOT FAILED AS EXPECTED (exit $status, pattern '$pattern'): $*"
exit 1
