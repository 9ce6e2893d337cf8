#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
views=${VIEWS_DIR:-$project/build/views}
results=${VIEWS_RESULTS:-$project/build/flow/results/asap7/malchin_kct/eco}
build=${VIEWS_TEST_BUILD:-$project/build/tests/views}
passed=0
failed=0

expect() {
  if [ "$1" = "$2" ]; then
    passed=$((passed + 1))
    echo "PASS $3"
  else
    failed=$((failed + 1))
    echo "FAIL $3${4:+, see $4}"
  fi
}

# A broken view must fail the check, with a FAIL line that names what broke.
fails_with() {
  local name=$1 pattern=$2 log=$3
  shift 3
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q -E "^FAIL .*$pattern" "$log"; then
    expect 1 1 "$name fails the check"
  else
    expect 0 1 "$name fails the check (exit $status, no FAIL line matching '$pattern')" "$log"
  fi
}

# a copy of the views folder, the large files linked
copy_views() {
  local copy=$build/$1
  rm -rf "$copy"
  mkdir -p "$copy/work"
  for file in "$views"/malchin_kct*; do
    ln -s "$file" "$copy/$(basename "$file")"
  done
  cp "$views"/work/*.sdc "$views"/work/signoff_ports_* "$copy/work/"
  echo "$copy"
}

if [ ! -s "$views/malchin_kct.lef" ] || [ ! -d "$views/work" ]; then
  echo "FAIL no views in $views, run make views or make views-only first"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$build"

# the views as built
scripts_check=$project/scripts/check_views.sh
"$scripts_check" "$views" > "$build/good.log" 2>&1
expect $? 0 "the views as built pass the check" "$build/good.log"

# a LEF with one pin taken out
copy=$(copy_views missing_pin)
rm "$copy/malchin_kct.lef"
python3 - "$views/malchin_kct.lef" "$copy/malchin_kct.lef" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
cut = re.sub(r"^  PIN est_ready\n.*?^  END est_ready\n", "", text, flags=re.M | re.S)
assert cut != text
open(sys.argv[2], "w").write(cut)
EOF
CHECK_VIEWS_STEPS="lef model" CHECK_VIEWS_CORNERS=ss fails_with "a LEF without est_ready" "LEF pins" \
  "$build/missing_pin.log" "$scripts_check" "$copy"
grep -q "missing from the LEF \['est_ready'\]" "$build/missing_pin.log"
expect $? 0 "the LEF check names the missing pin" "$build/missing_pin.log"

# a Liberty model with a port renamed
copy=$(copy_views renamed_port)
rm "$copy/malchin_kct_ss.lib"
sed 's/pin("est_ready")/pin("est_ready_n")/' "$views/malchin_kct_ss.lib" > "$copy/malchin_kct_ss.lib"
CHECK_VIEWS_STEPS="model netlist" CHECK_VIEWS_CORNERS=ss fails_with "a Liberty model with est_ready renamed" \
  "Liberty" "$build/renamed_port.log" "$scripts_check" "$copy"
grep -q "only in the Liberty \['est_ready_n'\]" "$build/renamed_port.log"
expect $? 0 "the netlist check names the renamed port" "$build/renamed_port.log"

# an SDC view whose output delays count the clock arrival the wrong way
copy=$(copy_views output_sign)
rm "$copy/malchin_kct_func_ss.sdc"
python3 - "$views/malchin_kct_func_ss.sdc" "$copy/malchin_kct_func_ss.sdc" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
arrival = float(re.search(r"set_input_delay -clock clk -min ([\d.]+) ", text).group(1))
def turn(match):
    return f"{match.group(1)} {float(match.group(2)) + 2 * arrival:.1f}"
wrong = re.sub(r"(set_output_delay -clock clk -max) ([-\d.]+)", turn, text)
assert wrong != text
open(sys.argv[2], "w").write(wrong)
EOF
CHECK_VIEWS_STEPS=flat CHECK_VIEWS_CORNERS=ss fails_with "a func SDC with the output delays moved the wrong way" \
  "func ss port slack as at sign-off" "$build/output_sign.log" "$scripts_check" "$copy"

# a chain file that disagrees with the netlist
python3 - "$results/scan_chains.json" "$build/swapped_chains.json" <<'EOF'
import json, sys
chains = json.load(open(sys.argv[1]))
elements = chains["chains"][3]["elements"]
elements[10], elements[11] = elements[11], elements[10]
json.dump(chains, open(sys.argv[2], "w"))
EOF
fails_with "a chain file with two flops of chain3 swapped" "chain3: .*first difference at element 10" \
  "$build/swapped_chains.log" openroad -no_splash -threads 4 -python -exit "$project/scripts/write_scan_chains.py" \
  "$results/6_final.odb" "$build/swapped_chains.json" "$build/swapped_chains.scan"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
