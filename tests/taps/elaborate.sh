#!/usr/bin/env bash
# Elaborates the RTL at every legal TAPS, and at illegal ones where the package's check must stop it.
set -uo pipefail
cd "$(dirname "$0")/../.."

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
build=build/tests/elaborate
mkdir -p "$build"
passed=0
failed=0

elaborate() {
  verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR --top-module malchin_kct -GTAPS="$1" \
    sim/fakeram_256x64.sv $files >"$build/taps_$1.log" 2>&1
}

for taps in 24 28 32 36 40; do
  if elaborate "$taps"; then
    echo "elaborate TAPS=$taps: pass"
    passed=$((passed + 1))
  else
    echo "elaborate TAPS=$taps: FAIL (see $build/taps_$taps.log)"
    failed=$((failed + 1))
  fi
done

# the package must refuse these
for taps in 20 30 44; do
  if elaborate "$taps"; then
    echo "refuse TAPS=$taps: FAIL, elaborated"
    failed=$((failed + 1))
  elif grep -q "TAPS must be" "$build/taps_$taps.log"; then
    echo "refuse TAPS=$taps: pass"
    passed=$((passed + 1))
  else
    echo "refuse TAPS=$taps: FAIL, stopped by something other than the TAPS check (see $build/taps_$taps.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
