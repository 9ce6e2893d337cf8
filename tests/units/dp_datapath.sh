#!/usr/bin/env bash
# usage: tests/units/dp_datapath.sh [--full] [TAPS]
set -uo pipefail
cd "$(dirname "$0")/../.."

full=""
if [ "${1:-}" = "--full" ]; then
  full="--full"
  shift
fi
taps=${1:-32}
build=build/tests/units/dp_datapath_$taps
mkdir -p "$build"

if ! python3 tests/units/dp_datapath_gen.py "$build/vectors" --taps "$taps" $full >"$build/gen.log" 2>&1; then
  echo "FAIL vectors (see $build/gen.log)"
  exit 1
fi

if ! verilator --binary --timing -j 2 -Wno-fatal -GTAPS="$taps" --top-module dp_datapath_tb -Mdir "$build/obj" \
    rtl/malchin_kct_pkg.sv rtl/clock_gate.sv rtl/kf_predict.sv rtl/kf_gain.sv rtl/kf_update.sv rtl/link_acc.sv \
    tests/units/dp_datapath_tb.sv >"$build/build.log" 2>&1; then
  echo "FAIL build (see $build/build.log)"
  exit 1
fi

"$build/obj/Vdp_datapath_tb" +vectors="$build/vectors" | tee "$build/sim.log"
tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
if [ -z "$tally" ]; then
  echo "FAIL simulation gave no result"
  exit 1
fi
case "$tally" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
