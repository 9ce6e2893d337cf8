#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

case_folder=${1:-tests/cases/workload28}
build=build/tests/taps
mkdir -p "$build"
passed=0
failed=0

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if verilator --binary --timing -j 2 -Wno-fatal -GTAPS=28 --top-module taps_tb -Mdir "$build/obj" \
    sim/fakeram_256x64.sv $files tests/taps/taps_tb.sv >"$build/build.log" 2>&1; then
  echo "pass build"
  passed=$((passed + 1))
else
  echo "FAIL build (see $build/build.log)"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

"$build/obj/Vtaps_tb" +case="$case_folder" >"$build/sim.log" 2>&1
status=$?
grep -v -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log"

# fold the testbench's own tally into this one
tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
if [ -z "$tally" ]; then
  echo "FAIL simulation gave no result (exit $status)"
  failed=$((failed + 1))
else
  read -r tb_passed _ tb_failed _ <<<"$tally"
  passed=$((passed + tb_passed))
  failed=$((failed + tb_failed))
  if [ "$status" -ne 0 ] && [ "$tb_failed" -eq 0 ]; then
    echo "FAIL simulation exit $status"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
