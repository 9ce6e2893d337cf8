#!/usr/bin/env bash
# usage: tests/units/core_sched.sh [TAPS]   (BUILD_DIR overrides the build folder)
set -uo pipefail
cd "$(dirname "$0")/../.."

taps=${1:-32}
build=${BUILD_DIR:-build/tests/units}/core_sched_$taps
mkdir -p "$build"

if ! verilator --binary --timing --assert -j 2 -Wno-fatal -GTAPS="$taps" --top-module core_sched_tb -Mdir "$build/obj" \
    rtl/malchin_kct_pkg.sv rtl/clock_gate.sv sim/fakeram_256x64.sv rtl/sram_bank.sv rtl/obs_in.sv rtl/pass_sched.sv \
    rtl/tap_store.sv rtl/est_fifo.sv tests/units/core_datapath_stub.sv tests/units/core_sched_tb.sv \
    >"$build/build.log" 2>&1; then
  echo "FAIL build (see $build/build.log)"
  exit 1
fi

"$build/obj/Vcore_sched_tb" | tee "$build/sim.log"
tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
if [ -z "$tally" ]; then
  echo "FAIL simulation gave no result"
  exit 1
fi
case "$tally" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
