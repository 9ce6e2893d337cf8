#!/usr/bin/env bash
# The landing checks: function sign-off, the project's own tests, and the flow through placement.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/results.txt
: >"$results"
passed=0
failed=0

step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)" | tee -a "$results"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), see $log" | tee -a "$results"
    tail -n 20 "$log"
  fi
}

placed=build/flow/results/asap7/malchin_kct/base/3_place.odb
netlist=build/flow/results/asap7/malchin_kct/base/1_2_yosys.v

# function
step signoff_function signoff run signoff/malchin_kct.toml --only lock,design,bench,coverage,mutants -j 8 \
  --out build/ci/signoff_function
step model_self_test python3 model/kct_model.py --self-test
step elaborate tests/taps/elaborate.sh
step taps28 tests/taps/run.sh
step xprop tests/xprop/run.sh
step unit_datapath tests/units/dp_datapath.sh
step unit_scheduler tests/units/core_sched.sh

# flow through placement, with its gates and the floorplan check
step flow make ci-flow
step signoff_early signoff run signoff/malchin_kct.toml --early "$placed" -j 8 --out build/ci/signoff_early
step vt_share python3 scripts/check_vt.py "$netlist"
step utilization python3 scripts/check_utilization.py --start-utilization 56 "$placed"
step scan_shift tests/scan/run.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
