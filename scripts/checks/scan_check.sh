#!/usr/bin/env bash
# ==================================================================
# scan_check.sh    Chain trace and shift simulation of a database
# ==================================================================

set -uo pipefail

database=$1
out=$2
models=$3

mkdir -p "$out"
CHECK_DB=$database CHECK_OUT=$out \
  openroad -no_init -no_splash -exit "$(dirname "$0")/scan_chains.tcl" > "$out/chains.log" 2>&1
status=$?
grep '^CHAINS' "$out/chains.log"
if [ $status -ne 0 ] || ! grep -q '^CHAINS PASS' "$out/chains.log"; then
  echo "SCAN FAIL chains of $database could not be traced, see $out/chains.log"
  exit 1
fi

python3 "$(dirname "$0")/gate_sim.py" scan --design "$out/netlist.v" --chains "$out/chains.hex" \
  --models "$models" --out "$out/sim"
