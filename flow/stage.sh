#!/usr/bin/env bash
# ==================================================================
# stage.sh    Runs one flow stage when its inputs changed
# ==================================================================
#
# The checkout is laid anew each session, so every file looks newer
# than the databases. A stage is therefore judged by a hash of its
# inputs' content, kept beside its database. When the hash matches,
# the stage's results take the date of its record, which was written
# when the stage ended, so that they stay in flow order and keep their
# dates against the files made from them (the views), and the flow
# skips them. When it differs, the results are removed and the stage
# runs.

set -euo pipefail

stage=$1
: "${ORFS:?}" "${RESULTS:?}" "${PROJECT:?}" "${FLOW_SDC:?}"
tcl=$PROJECT/flow/tcl

# Settings of config.mk up to the end of a section. A stage depends
# on its own section and the ones before it, never on a later one.
settings_of() {
  awk -v last="$1" '
    prev ~ /^# -+$/ && $0 ~ /^# [A-Z]/ {
      if (seen) { stop = 1; exit }
      if (substr($0, 3) == last) seen = 1
    }
    NR > 1 { print prev }
    { prev = $0 }
    END { if (!stop) print prev; if (!seen) exit 1 }
  ' "$PROJECT"/flow/config.mk
}

# Stage table
case $stage in
  synth)
    section="Synthesis"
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
    section="Floorplan"
    target=floorplan
    database=2_floorplan.odb
    previous=1_synth.odb
    outputs=('2_*')
    inputs=("$tcl"/setup.tcl "$tcl"/outline.tcl "$tcl"/revision.tcl "$tcl"/floorplan.tcl "$tcl"/pdn.tcl "$tcl"/scan.tcl)
    ;;
  gplace)
    section="Placement"
    target=3_3_place_gp
    database=3_3_place_gp.odb
    previous=2_floorplan.odb
    outputs=('3_1_*' '3_2_*' '3_3_*')
    inputs=("$tcl"/setup.tcl "$tcl"/pins.tcl "$tcl"/stitch.tcl "$tcl"/supply.tcl "$tcl"/spares.tcl)
    ;;
  place)
    section="Placement"
    target=place
    database=3_place.odb
    previous=3_3_place_gp.odb
    outputs=('3_4_*' '3_5_*' '3_place*')
    inputs=("$tcl"/setup.tcl "$tcl"/supply.tcl "$tcl"/place_repair.tcl "$tcl"/place_report.tcl)
    ;;
  cts)
    section="Clock tree"
    target=cts
    database=4_cts.odb
    previous=3_place.odb
    outputs=('4_*')
    inputs=("$tcl"/setup.tcl "$tcl"/clock.tcl "$tcl"/clock_leaves.tcl "$tcl"/clock_gates.tcl "$tcl"/clock_macros.tcl "$tcl"/clock_repair.tcl
            "$tcl"/timing.tcl "$FLOW_SDC" "$PROJECT"/constraints/common/*.tcl)
    ;;
  grt)
    section="Routing"
    target=grt
    database=5_1_grt.odb
    previous=4_cts.odb
    outputs=('5_1_*' route.guide)
    inputs=("$tcl"/route_layers.tcl "$tcl"/route_report.tcl "$tcl"/timing.tcl)
    ;;
  route)
    section="Detailed routing"
    target=route
    database=5_route.odb
    previous=5_1_grt.odb
    outputs=('5_2_*' '5_3_*' '5_route*')
    inputs=()
    ;;
  final)
    section="Final"
    target=final
    database=6_final.odb
    previous=5_route.odb
    outputs=('6_1_fill*' log:6_report.log '6_final.odb' '6_final.def' '6_final.v' '6_final.sdc'
             '6_final.spef' '6_1_merged.gds' '6_final.gds')
    inputs=("$tcl"/layer_rc.tcl "$tcl"/final_report.tcl "$tcl"/timing.tcl)
    ;;
  ecoplace)
    section="ECO"
    database=5_eco_place.odb
    previous=6_final.odb
    previous_dir=${PREVIOUS_RESULTS:?}
    outputs=('5_eco_*' log:eco.log)
    inputs=("$tcl"/eco.tcl "$tcl"/eco_slew.tcl "$tcl"/eco_clock.tcl "$tcl"/setup.tcl "$tcl"/route_layers.tcl
            "$tcl"/layer_rc.tcl "$tcl"/timing.tcl)
    target="run RUN_SCRIPT=$tcl/eco.tcl RUN_LOG_NAME_STEM=eco ECO_DB=$previous_dir/6_final.odb \
            ECO_SDC=$previous_dir/6_final.sdc ECO_SPEF=$previous_dir/6_final.spef ECO_PLACED=$RESULTS/5_eco_place.odb \
            ECO_GUIDES=$RESULTS/5_eco_guides.txt"
    ;;
  eco)
    section="ECO"
    database=6_final.odb
    previous=5_eco_place.odb
    previous_dir=$RESULTS
    outputs=('6_1_fill*' log:6_report.log log:eco_route.log '6_final.odb' '6_final.def'
             '6_final.v' '6_final.sdc' '6_final.spef' '6_1_merged.gds' '6_final.gds')
    inputs=("$tcl"/eco_route.tcl "$tcl"/route_layers.tcl "$tcl"/layer_rc.tcl "$tcl"/final_report.tcl "$tcl"/timing.tcl)
    target="run RUN_SCRIPT=$tcl/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
            ECO_PLACED=$RESULTS/5_eco_place.odb ECO_GUIDES=$RESULTS/5_eco_guides.txt ECO_OUT=$RESULTS/6_1_fill.odb \
            && cp $RESULTS/6_1_fill.sdc $RESULTS/6_final.sdc && $ORFS do-6_report do-gds"
    ;;
  vtswap)
    section="Vt swap"
    database=6_final.odb
    previous=6_final.odb
    previous_dir=${PREVIOUS_RESULTS:?}
    outputs=('6_1_fill*' log:6_report.log log:vt_swap.log '6_final.odb' '6_final.def' '6_final.v'
             '6_final.sdc' '6_final.spef' '6_1_merged.gds' '6_final.gds')
    inputs=("$tcl"/vt_swap.tcl "$tcl"/layer_rc.tcl "$tcl"/final_report.tcl "$tcl"/timing.tcl)
    target="run RUN_SCRIPT=$tcl/vt_swap.tcl RUN_LOG_NAME_STEM=vt_swap VT_DB=$previous_dir/6_final.odb \
            VT_SDC=$previous_dir/6_final.sdc VT_SPEF=$previous_dir/6_final.spef VT_OUT=$RESULTS/6_1_fill.odb \
            && cp $RESULTS/6_1_fill.sdc $RESULTS/6_final.sdc && $ORFS do-6_report do-gds"
    ;;
  holdfix)
    section="Hold fix"
    database=6_final.odb
    previous=6_final.odb
    previous_dir=${PREVIOUS_RESULTS:?}
    outputs=('6_1_fill*' log:6_report.log log:hold_fix.log '6_final.odb' '6_final.def' '6_final.v'
             '6_final.sdc' '6_final.spef' '6_1_merged.gds' '6_final.gds')
    inputs=("$tcl"/hold_fix.tcl "$tcl"/route_layers.tcl "$tcl"/supply.tcl "$tcl"/layer_rc.tcl
            "$tcl"/final_report.tcl "$tcl"/timing.tcl)
    target="run RUN_SCRIPT=$tcl/hold_fix.tcl RUN_LOG_NAME_STEM=hold_fix HOLD_DB=$previous_dir/6_final.odb \
            HOLD_SDC=$previous_dir/6_final.sdc HOLD_SPEF=$previous_dir/6_final.spef HOLD_OUT=$RESULTS/6_1_fill.odb \
            && cp $RESULTS/6_1_fill.sdc $RESULTS/6_final.sdc && $ORFS do-6_report do-gds"
    ;;
  pinfix)
    section="Pins"
    database=6_final.odb
    previous=6_final.odb
    previous_dir=${PREVIOUS_RESULTS:?}
    outputs=('6_1_fill*' log:6_report.log log:pin_fix.log '6_final.odb' '6_final.def' '6_final.v'
             '6_final.sdc' '6_final.spef' '6_1_merged.gds' '6_final.gds')
    inputs=("$tcl"/pin_fix.tcl "$tcl"/route_layers.tcl "$tcl"/layer_rc.tcl "$tcl"/final_report.tcl
            "$tcl"/timing.tcl "${PIN_LEF:?}")
    target="run RUN_SCRIPT=$tcl/pin_fix.tcl RUN_LOG_NAME_STEM=pin_fix PIN_DB=$previous_dir/6_final.odb \
            PIN_SDC=$previous_dir/6_final.sdc PIN_LEF=$PIN_LEF PIN_OUT=$RESULTS/6_1_fill.odb \
            && cp $RESULTS/6_1_fill.sdc $RESULTS/6_final.sdc && $ORFS do-6_report do-gds"
    ;;
  metaleco)
    section="Vt swap"
    database=6_final.odb
    previous=6_final.odb
    previous_dir=${PREVIOUS_RESULTS:?}
    outputs=('6_1_fill*' log:6_report.log log:metal_eco.log '6_final.odb' '6_final.def' '6_final.v'
             '6_final.sdc' '6_final.spef' '6_1_merged.gds' '6_final.gds')
    inputs=("$tcl"/metal_eco.tcl "$tcl"/route_layers.tcl "$tcl"/layer_rc.tcl "$tcl"/final_report.tcl
            "$tcl"/timing.tcl "${METAL_EDITS:?}")
    target="run RUN_SCRIPT=$tcl/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco METAL_DB=$previous_dir/6_final.odb \
            METAL_SDC=$previous_dir/6_final.sdc METAL_EDITS=$METAL_EDITS METAL_OUT=$RESULTS/6_1_fill.odb \
            && cp $RESULTS/6_1_fill.sdc $RESULTS/6_final.sdc && $ORFS do-6_report do-gds"
    ;;
  *)
    echo "stage.sh: unknown stage '$stage'" >&2
    exit 2
    ;;
esac
if ! settings=$(settings_of "$section"); then
  echo "stage.sh: config.mk has no section '$section'" >&2
  exit 2
fi

# Input hash
mkdir -p "$RESULTS"
record=$RESULTS/$database.inputs
listing=$(mktemp)
trap 'rm -f "$listing"' EXIT
{
  echo "settings ${FLOW_SETTINGS:-}"
  if [ -n "$previous" ]; then
    previous_record=${previous_dir:-${PREVIOUS_RESULTS:-$RESULTS}}/$previous.inputs
    if [ ! -f "$previous_record" ]; then
      echo "stage.sh: $previous has no input record; run the earlier stage first" >&2
      exit 1
    fi
    echo "previous $(head -n 1 "$previous_record")"
  fi
  echo "$(sha256sum <<< "$settings" | cut -d' ' -f1) flow/config.mk up to $section"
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
logs=${RESULTS/\/results\//\/logs\/}
expand() {
  case $1 in
    log:*) ls -d "$logs/${1#log:}" 2>/dev/null || true ;;
    *)     ls -d $1 2>/dev/null | sort || true ;;
  esac
}
cd "$RESULTS"
if [ -f "$record" ] && [ "$(head -n 1 "$record")" = "$key" ] && [ -f "$database" ]; then
  echo "stage.sh: $stage inputs unchanged ($key), results kept"
  for pattern in "${outputs[@]}"; do
    for file in $(expand "$pattern"); do
      touch -r "$record" "$file"
    done
  done
  # The flow is not called: a stage run through the flow's 'run' target
  # (the ECO round) would run again whatever its results' dates.
  exit 0
else
  echo "stage.sh: $stage inputs changed, stage runs"
  if [ -f "$record" ]; then
    diff <(tail -n +2 "$record") "$listing" | sed -n 's/^> /stage.sh:   changed /p' || true
  fi
  for pattern in "${outputs[@]}"; do
    for file in $(expand "$pattern"); do
      rm -f "$file"
    done
  done
  rm -f "$record"
fi
cd "$PROJECT"

# Run
eval "$ORFS $target"
{ echo "$key"; cat "$listing"; } > "$record"
