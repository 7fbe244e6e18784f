#!/bin/sh
# Build and run the unit tests of the shared units with Verilator.
# Usage: tests/unit/shared/run.sh [test ...]   (default: every test)
# Output goes under $UNIT_BUILD/shared/unit (default build/).
set -u
cd "$(dirname "$0")/../../.."
build=${UNIT_BUILD:-build}/shared/unit
models="models/fakeram_256x64.v models/fakeram7_128x64.v models/ICGx1_ASAP7_75t_R.v"
tests="${*:-wrappers reset_sync wifi_pipe out_arb cfg_ring top}"
status=0
for test in $tests; do
  case $test in
    wrappers) rtl="rtl/bdm_sync.sv rtl/bdm_clock_gate.sv rtl/bdm_sram_256x64.sv rtl/bdm_sram_128x64.sv $models" ;;
    reset_sync) rtl="rtl/bdm_reset_sync.sv" ;;
    wifi_pipe) rtl="rtl/bdm_wifi_pipe.sv rtl/bdm_reset_sync.sv" ;;
    out_arb) rtl="rtl/bdm_pkg.sv rtl/bdm_reset_sync.sv rtl/bdm_out_arb.sv" ;;
    cfg_ring) rtl="rtl/bdm_pkg.sv rtl/bdm_sync.sv rtl/bdm_reset_sync.sv rtl/bdm_cfg_ring.sv" ;;
    top) rtl="rtl/bdm_pkg.sv $(ls rtl/*.sv rtl/lane/*.sv | grep -v bdm_pkg.sv) $models" ;;
    *) echo "$test: unknown test"; status=1; continue ;;
  esac
  mkdir -p "$build/$test"
  if ! verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module "${test}_tb" -Mdir "$build/$test" -o "${test}_tb" \
      $rtl "tests/unit/shared/${test}_tb.sv" > "$build/$test/build.log" 2>&1; then
    echo "$test: BUILD FAILED (see $build/$test/build.log)"
    status=1
    continue
  fi
  if "$build/$test/${test}_tb" > "$build/$test/run.log" 2>&1; then
    echo "$test: $(grep -E 'passed, [0-9]+ failed' "$build/$test/run.log")"
  else
    echo "$test: FAILED: $(grep -E 'passed, [0-9]+ failed|FAIL|Error|fatal' "$build/$test/run.log" | head -5)"
    status=1
  fi
done
exit $status
