#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${XPROP_BUILD:-build/tests/xprop}
mkdir -p "$build"
passed=0
failed=0

# a file given as an argument replaces the design file of the same name
files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      echo "using $replacement for $file"
      file=$replacement
    fi
  done
  files+=("$file")
done

# Icarus 13 cannot read the RTL as written: case inside (reg_axi), a variable index into a packed array of
# packed arrays or structs (pass_sched, kf_predict), and a localparam of a two-dimensional packed type, on which
# its elaborator aborts (kf_gain). The design is then elaborated into plain Verilog by yosys-slang. Registers
# without reset still start at x, but if and case become muxes, which pass an x on where the RTL would take
# the else branch, so this is the stricter check.
if iverilog -g2012 -o "$build/xprop.vvp" -s xprop_tb sim/fakeram_256x64.sv "${files[@]}" \
    tests/xprop/xprop_tb.sv >"$build/iverilog_rtl.log" 2>&1; then
  echo "icarus reads the RTL as written"
else
  echo "icarus cannot read the RTL, its first errors:"
  grep -P 'error|sorry: (?!constant selects)|assert|Abort' "$build/iverilog_rtl.log" | awk -F: '!seen[$1]++' |
    sed 's/^/  /'
  if yosys -q -l "$build/yosys.log" -p "read_slang --top malchin_kct --blackboxed-module fakeram_256x64 \
      sim/fakeram_256x64.sv ${files[*]}; write_verilog -noattr $build/malchin_kct_elaborated.v" >/dev/null 2>&1 &&
    iverilog -g2012 -o "$build/xprop.vvp" -s xprop_tb sim/fakeram_256x64.sv "$build/malchin_kct_elaborated.v" \
      tests/xprop/xprop_tb.sv >"$build/iverilog.log" 2>&1; then
    echo "simulating the yosys-slang elaboration $build/malchin_kct_elaborated.v"
  else
    echo "FAIL build (see $build/yosys.log and $build/iverilog.log)"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
  fi
fi
echo "pass build"
passed=$((passed + 1))

vvp -n "$build/xprop.vvp" >"$build/sim.log" 2>&1
status=$?
grep -v -E '^[0-9]+ passed, [0-9]+ failed$|^ERROR: |^ +Time: ' "$build/sim.log"

# failed immediate asserts of the design, which an x operand also fails
asserts=$(grep -c '^ERROR: ' "$build/sim.log")
if [ "$asserts" -eq 0 ]; then
  echo "pass design assertions hold"
  passed=$((passed + 1))
else
  echo "FAIL design assertions failed $asserts times, first at $(grep -m 1 '^ERROR: ' "$build/sim.log" | cut -c 8-)"
  failed=$((failed + 1))
fi

tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
if [ -z "$tally" ]; then
  echo "FAIL simulation gave no result (exit $status)"
  failed=$((failed + 1))
else
  read -r sim_passed _ sim_failed _ <<<"$tally"
  passed=$((passed + sim_passed))
  failed=$((failed + sim_failed))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
