#!/usr/bin/env bash
# ==================================================================
# stage.sh    Runs one flow stage when its inputs changed
# ==================================================================
#
# The checkout is laid anew each session, so every file looks newer
# than the databases. A stage is therefore judged by a hash of its
# inputs' content, kept beside its database. When the hash matches,
# the stage's results are touched in flow order and the flow skips
# them. When it differs, the results are removed and the stage runs.

set -euo pipefail

stage=$1
: "${ORFS:?}" "${RESULTS:?}" "${PROJECT:?}" "${FLOW_SDC:?}"
tcl=$PROJECT/flow/tcl

# Stage table
case $stage in
  synth)
    target=synth
    database=1_synth.odb
    previous=
    outputs=(clock_period.txt '1_*')
    if [ -n "${VERILOG_FILES:-}" ]; then
      read -r -a inputs <<< "$VERILOG_FILES"
    else
      inputs=("$PROJECT"/rtl/*.sv)
    fi
    inputs+=("$FLOW_SDC")
    ;;
  floorplan)
    target=floorplan
    database=2_floorplan.odb
    previous=1_synth.odb
    outputs=('2_*')
    inputs=("$tcl"/setup.tcl "$tcl"/outline.tcl "$tcl"/floorplan.tcl "$tcl"/pdn.tcl "$tcl"/scan.tcl)
    ;;
  gplace)
    target=3_3_place_gp
    database=3_3_place_gp.odb
    previous=2_floorplan.odb
    outputs=('3_1_*' '3_2_*' '3_3_*')
    inputs=("$tcl"/setup.tcl "$tcl"/pins.tcl "$tcl"/stitch.tcl "$tcl"/supply.tcl)
    ;;
  place)
    target=place
    database=3_place.odb
    previous=3_3_place_gp.odb
    outputs=('3_4_*' '3_5_*' '3_place*')
    inputs=("$tcl"/setup.tcl "$tcl"/supply.tcl "$tcl"/place_repair.tcl "$tcl"/place_report.tcl)
    ;;
  *)
    echo "stage.sh: unknown stage '$stage'" >&2
    exit 2
    ;;
esac
inputs+=("$PROJECT"/flow/config.mk)

# Input hash
mkdir -p "$RESULTS"
record=$RESULTS/$database.inputs
listing=$(mktemp)
trap 'rm -f "$listing"' EXIT
{
  echo "settings ${FLOW_SETTINGS:-}"
  if [ -n "$previous" ]; then
    if [ ! -f "$RESULTS/$previous.inputs" ]; then
      echo "stage.sh: $previous has no input record; run the earlier stage first" >&2
      exit 1
    fi
    echo "previous $(head -n 1 "$RESULTS/$previous.inputs")"
  fi
  for file in "${inputs[@]}"; do
    if [ ! -f "$file" ]; then
      echo "stage.sh: input $file of stage $stage is missing" >&2
      exit 1
    fi
    echo "$(sha256sum < "$file" | cut -d' ' -f1) ${file#"$PROJECT"/}"
  done
} > "$listing"
key=$(sha256sum < "$listing" | cut -d' ' -f1)

# Reuse or clean
cd "$RESULTS"
if [ -f "$record" ] && [ "$(head -n 1 "$record")" = "$key" ] && [ -f "$database" ]; then
  echo "stage.sh: $stage inputs unchanged ($key), results kept"
  for pattern in "${outputs[@]}"; do
    for file in $(ls -d $pattern 2>/dev/null | sort); do
      touch "$file"
    done
  done
else
  echo "stage.sh: $stage inputs changed, stage runs"
  if [ -f "$record" ]; then
    diff <(tail -n +2 "$record") "$listing" | sed -n 's/^> /stage.sh:   changed /p' || true
  fi
  for pattern in "${outputs[@]}"; do
    rm -f $pattern
  done
  rm -f "$record"
fi
cd "$PROJECT"

# Run
eval "$ORFS $target"
{ echo "$key"; cat "$listing"; } > "$record"
