#!/usr/bin/env bash
# Mutant 30 (class_step[0] stuck at 1 in tap_store) against the real logic, on a copy of the RTL with probe
# ports. prove_cut must pass, and its negative control (the read class loaded at step 2 only, with a one-row
# init sweep) must fail.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
work=${FORMAL_BUILD:-$project/build/formal/mutant30}

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$project"/rtl/*.sv "$work/rtl/"
patch -s -p1 -d "$work" < "$here/probes.patch" || { echo "FAIL the probe patch does not apply"; exit 1; }
cp "$here/mutant30.sby" "$here/proof_top.v" "$here/fakeram_free.v" "$work/"
cd "$work"

status=0
sby -f mutant30.sby prove_cut > prove_cut.out 2>&1
if grep -q "DONE (PASS" prove_cut.out; then
  echo "PASS prove_cut: the mutant's read class equals the real one"
else
  echo "FAIL prove_cut, see $work/prove_cut.out"
  status=1
fi
sby -f mutant30.sby control_cut_bmc > control_cut.out 2>&1
if grep -q "DONE (FAIL" control_cut.out; then
  echo "PASS control_cut_bmc fails on the planted difference, as it must"
else
  echo "FAIL control_cut_bmc did not find the planted difference, see $work/control_cut.out"
  status=1
fi
exit $status
