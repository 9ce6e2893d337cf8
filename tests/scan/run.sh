#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
build=${SCAN_BUILD:-$project/build/tests/scan}
start=${START_ODB:-$project/build/flow/results/asap7/malchin_kct/base/3_3_place_gp.odb}
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
broken=0
if [ "${1:-}" = "--break" ]; then
  broken=1
fi

mkdir -p "$build"
rm -f "$build"/stitched.* "$build"/scan_chains.json "$build"/*.log
passed=0
failed=0

tally() {
  passed=$((passed + $(grep -c '^PASS' "$1")))
  failed=$((failed + $(grep -c '^FAIL' "$1")))
}

step_failed() {
  echo "FAIL $1 did not run to the end, see $2"
  failed=$((failed + 1))
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# stitch a copy of the placed database
if [ ! -f "$start" ]; then
  echo "FAIL no placed database at $start"
  failed=$((failed + 1))
  finish
fi
# the flow stitches after global placement, and then its placed database and chain file are checked as they are
flow_results=$(dirname "$start")
# FINAL_ODB names a later database of the same flow, such as the routed one
stitched=${FINAL_ODB:-$flow_results/3_place.odb}
# the tree step rewrites scan_chains.json in its new order, so the placed database goes with the stitch's copy
chains=$flow_results/scan_chains.json
if [ -z "${FINAL_ODB:-}" ] && [ -f "$flow_results/scan_chains_placed.json" ]; then
  chains=$flow_results/scan_chains_placed.json
fi
if [ -z "${START_ODB:-}" ] && [ -f "$chains" ] && [ -f "$stitched" ]; then
  cp "$chains" "$build/scan_chains.json"
  printf 'read_db %s\nwrite_db %s\nwrite_verilog %s\n' "$stitched" "$build/stitched.odb" \
    "$build/stitched.v" > "$build/export.tcl"
  if ! openroad -no_splash -threads 2 -exit "$build/export.tcl" > "$build/stitch.log" 2>&1; then
    step_failed "reading the flow's stitched database" "$build/stitch.log"
    finish
  fi
  echo "INFO chains stitched by the flow, $stitched"
else
  cp "$start" "$build/start.odb"
  if ! SCAN_BUILD=$build PROJECT_DIR=$project RESULTS_DIR=$build \
      openroad -no_splash -threads 2 -exit "$here/stitch.tcl" > "$build/stitch.log" 2>&1; then
    step_failed "stitching" "$build/stitch.log"
    finish
  fi
  grep -E 'FLW-0935|max displacement' "$build/stitch.log"
fi

# structure
openroad -no_splash -threads 2 -python -exit "$here/check_chains.py" \
  "$build/stitched.odb" "$build/scan_chains.json" > "$build/check.log" 2>&1
grep -E '^(PASS|FAIL|INFO)' "$build/check.log"
tally "$build/check.log"
grep -q ' passed, .* failed$' "$build/check.log" || step_failed "the chain check" "$build/check.log"

# cell models from Liberty, except the clock gate
liberty=$(ls "$libs"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{LVT,RVT,SLVT}_TT_* | tr '\n' ' ')
yosys -q -l "$build/models.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/models.v" ||
  step_failed "model generation" "$build/models.log"

# physical-only cells have no model
netlist=$build/sim_netlist.v
grep -v -E '^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);$' "$build/stitched.v" > "$netlist"

# one SI cut in a copy of the netlist
if [ "$broken" -eq 1 ]; then
  python3 - "$build/scan_chains.json" "$netlist" <<'EOF' || step_failed "breaking a chain" "$netlist"
import json
import re
import sys

chain = json.load(open(sys.argv[1]))["chains"][3]
flop = [element for element in chain["elements"] if element["kind"] == "flop"][chain["length"] // 2]
text = open(sys.argv[2]).read()
name = "\\" + flop["name"].replace("\\", "") + " "
start = text.index(" " + name)
end = text.index(");", start)
cell = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end], count=1)
open(sys.argv[2], "w").write(text[:start] + cell + text[end:])
print(f"cut SI of {flop['name']} in {chain['name']}")
EOF
fi

# shift simulation
plusargs=$(python3 -c "
import json, sys
for index, chain in enumerate(json.load(open(sys.argv[1]))['chains']):
    print(f'+length{index}={chain[\"length\"]} +parity{index}={chain[\"scan_out_parity\"]}')
" "$build/scan_chains.json")
if iverilog -g2012 -o "$build/scan_shift" -s scan_shift_tb "$build/models.v" "$here/icg_model.v" \
    "$project/sim/fakeram_256x64.sv" "$netlist" "$here/scan_shift_tb.sv" > "$build/compile.log" 2>&1; then
  # shellcheck disable=SC2086
  vvp -n "$build/scan_shift" $plusargs > "$build/sim.log" 2>&1
  grep -E '^(PASS|FAIL)|^chain' "$build/sim.log"
  tally "$build/sim.log"
  grep -q ' passed, .* failed$' "$build/sim.log" || step_failed "the shift simulation" "$build/sim.log"
else
  step_failed "compiling the shift simulation" "$build/compile.log"
fi

finish
