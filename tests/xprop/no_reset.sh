#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/tests/xprop_bad
mkdir -p "$build"

# est_fifo.sv without the reset of est_valid
python3 - rtl/est_fifo.sv "$build/est_fifo.sv" <<'PYTHON' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"if \(!rst_n \|\| core_reset\) begin\s*est_valid <= 1'b0;\s*end else begin\s*"
                      r"(est_valid <= [^;]*;)\s*end", r"\1", text)
if count != 1:
    sys.exit(f"reset of est_valid not found in {sys.argv[1]}")
open(sys.argv[2], "w").write(text)
PYTHON
diff rtl/est_fifo.sv "$build/est_fifo.sv"

# The valid holds itself while est_ready is low, so it stays x through the idle cycles after reset and run.sh
# must report it.
XPROP_BUILD=$build tests/xprop/run.sh "$build/est_fifo.sv"
