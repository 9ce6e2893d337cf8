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

# A bad input must make the check fail with its own message. An exit status alone is not enough, because a
# crash or a missing file also gives one.
fails_with() {
  local expected=$1
  shift
  local output
  output=$("$@" 2>&1)
  local status=$?
  printf '%s\n' "$output"
  if [ "$status" -eq 0 ]; then
    echo "expected a failure, the check passed"
    return 1
  fi
  if ! grep -qF -- "$expected" <<<"$output"; then
    echo "exit $status, but no line with: $expected"
    return 1
  fi
  echo "failed as expected: $(grep -F -m 1 -- "$expected" <<<"$output")"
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
step xprop_no_reset fails_with "FAIL est_valid unknown" tests/xprop/no_reset.sh
step unit_datapath tests/units/dp_datapath.sh
step unit_scheduler tests/units/core_sched.sh
step rc_fit_self_test python3 scripts/rc_fit.py selftest

# flow through placement, with its gates and the floorplan check
step flow make ci-flow
step signoff_early signoff run signoff/malchin_kct.toml --early "$placed" -j 8 --out build/ci/signoff_early
step vt_share python3 scripts/check_vt.py "$netlist"
step vt_share_limit fails_with "FAIL SLVT share" python3 scripts/check_vt.py --limit 5 "$netlist"
step utilization python3 scripts/check_utilization.py "$placed"
step utilization_aspect fails_with "FAIL aspect ratio" python3 scripts/check_utilization.py --aspect-limit 1.1 "$placed"
step utilization_die fails_with "FAIL die" python3 scripts/check_utilization.py --die 169.218 136.174 "$placed"
step scan_shift tests/scan/run.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
