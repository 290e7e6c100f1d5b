#!/usr/bin/env bash
# ==================================================================
# run.sh    Build and run the register and memory test unit tests
# ==================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_BUILD:-$root/build/unit}
mkdir -p "$work"

rtl=$root/rtl
macros=$root/sim/macros
status=0

# Build one testbench into its own folder and run it. With expect set
# to fail, the run must end in FAIL.
run_test() {
  local expect=$1
  local name=$2
  local top=$3
  shift 3
  local dir=$work/$name
  rm -rf "$dir"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" --Mdir "$dir" -o "$name" "$@" > "$dir.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $dir.build.log"
    status=1
    return
  fi
  timeout 120 "$dir/$name" > "$dir.log" 2>&1
  local result=$?
  if [ "$expect" = fail ]; then
    if [ $result -ne 0 ] && [ $result -ne 124 ] && grep -q "FAIL" "$dir.log"; then
      echo "PASS $name: failed as intended"
    else
      echo "FAIL $name: a planted fault went unreported"
      status=1
    fi
    return
  fi
  if [ $result -ne 0 ]; then
    grep -E "FAIL|ERROR" "$dir.log" | head -20
    echo "FAIL $name"
    status=1
    return
  fi
  if ! grep -q "^PASS" "$dir.log"; then
    echo "FAIL $name: no PASS line"
    status=1
    return
  fi
  grep "^PASS" "$dir.log"
}

collar_rtl=(
  "$rtl/vcq_pkg.sv"
  "$rtl/vcq_reset_sync.sv"
  "$rtl/vcq_bist_ctrl.sv"
  "$rtl/vcq_bist_collar.sv"
  "$rtl/vcq_mem_1rw_256x32.sv"
  "$rtl/vcq_mem_1r1w.sv"
)

# Clean macros pass
run_test pass bist_clean bist_collar_tb -GFAULTY=0 "${collar_rtl[@]}" \
  "$macros/fakeram7_256x32.sv" "$macros/fakeregfile_64x64.sv" "$macros/fakeregfile_128x64.sv" \
  "$root/tests/unit/bist_collar_tb.sv"

# Planted stuck cells are found
run_test pass bist_faulty bist_collar_tb -GFAULTY=1 "${collar_rtl[@]}" \
  "$macros/fakeram7_256x32_stuck.sv" "$macros/fakeregfile_64x64_stuck.sv" "$macros/fakeregfile_128x64.sv" \
  "$root/tests/unit/bist_collar_tb.sv"

# The testbench itself must reject stuck cells where it expects none
run_test fail bist_unexpected bist_collar_tb -GFAULTY=0 "${collar_rtl[@]}" \
  "$macros/fakeram7_256x32_stuck.sv" "$macros/fakeregfile_64x64_stuck.sv" "$macros/fakeregfile_128x64.sv" \
  "$root/tests/unit/bist_collar_tb.sv"

# Register port across one-sided resets
run_test pass regport regport_tb \
  "$rtl/vcq_pkg.sv" "$rtl/vcq_reset_sync.sv" "$rtl/vcq_sync_bit.sv" "$rtl/vcq_bist_ctrl.sv" \
  "$rtl/vcq_regport.sv" "$rtl/vcq_regs.sv" \
  "$root/tests/unit/regport_tb.sv"

exit $status
