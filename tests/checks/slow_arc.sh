#!/usr/bin/env bash
# ==================================================================
# slow_arc.sh    Liberty view with one timing table made slower
# ==================================================================

# Usage: slow_arc.sh VIEW PIN TIMING_TYPE TABLE DELAY_PS OUTPUT

set -euo pipefail

view=$1
pin=$2
type=$3
table=$4
delay=$5
output=$6

mkdir -p "$(dirname "$output")"

# Every entry of the first matching table grows by the delay. Exactly
# one table must change, or the bad input is not the one intended.
{
  echo "/* $(basename "$view") with the $type $table table of $pin made $delay ps slower, by tests/checks/slow_arc.sh */"
  awk -v pin="$pin" -v type="$type" -v table="$table" -v delay="$delay" '
    /^ *pin\("/ { inside = index($0, "pin(\"" pin "\")") > 0; arc = "" }
    inside && /timing_type *:/ { arc = $0; sub(/.*timing_type *: */, "", arc); sub(/ *;.*/, "", arc) }
    inside && arc == type && !changed && index($0, table "(") > 0 { found = 1 }
    found && !changed && /^ *values\("/ {
      match($0, /"[^"]*"/)
      count = split(substr($0, RSTART + 1, RLENGTH - 2), entries, ",")
      list = ""
      for (i = 1; i <= count; i++) {
        list = list (i > 1 ? "," : "") sprintf("%.5f", entries[i] + delay)
      }
      $0 = substr($0, 1, RSTART) list substr($0, RSTART + RLENGTH - 1)
      changed = 1
    }
    { print }
    END { exit changed ? 0 : 1 }
  ' "$view"
} > "$output" || {
  echo "SLOW ARC FAIL no $type $table table of $pin in $view"
  rm -f "$output"
  exit 1
}
echo "slow arc: $output, $pin $type $table +$delay ps"
