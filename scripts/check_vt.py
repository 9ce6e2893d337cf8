#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

FLAVOURS = ("R", "L", "SL", "SRAM")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "always",
            "initial", "function", "task", "parameter", "localparam", "endmodule", "logic", "defparam"}


# odb side, run under openroad -python

def odb_worker(path):
    import odb
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        raise RuntimeError(f"no design in {path}")
    masters = collections.Counter()
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        masters[(master.getName(), master.getType())] += 1
    for (name, kind), count in sorted(masters.items()):
        print(f"MASTER {name} {kind} {count}")
    print("END")


def read_odb(path):
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", os.path.abspath(__file__),
               "--odb-worker", path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RuntimeError(f"openroad could not run: {error}")
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "END" not in lines:
        messages = [line for line in (result.stdout + result.stderr).splitlines() if not re.match(r"\s*\d+# ", line)]
        tail = "\n".join(messages[-5:])
        raise RuntimeError(f"openroad could not read {path} (exit {result.returncode})\n{tail}")
    masters = collections.Counter()
    for line in lines:
        if line.startswith("MASTER "):
            _, name, kind, count = line.split()
            masters[(name, kind)] += int(count)
    return masters


# verilog side, flattened from the top module

def read_verilog(path, top=None):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        body = match.group(2)
        cells = collections.Counter()
        for instance in INSTANCE.finditer(body):
            kind = instance.group(1)
            if kind not in KEYWORDS:
                cells[kind] += 1
        modules[match.group(1)] = cells
    if not modules:
        raise RuntimeError(f"no module in {path}")
    if top is None:
        used = {kind for cells in modules.values() for kind in cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise RuntimeError(f"cannot tell the top module among {', '.join(tops) or 'none'}, give --top")
        top = tops[0]
    if top not in modules:
        raise RuntimeError(f"no module {top} in {path}")

    def flatten(name, depth):
        if depth > 64:
            raise RuntimeError(f"module {name} instantiates itself")
        total = collections.Counter()
        for kind, count in modules[name].items():
            if kind in modules:
                for inner, inner_count in flatten(kind, depth + 1).items():
                    total[inner] += count * inner_count
            else:
                total[(kind, "")] += count
        return total

    return flatten(top, 0)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--odb-worker":
        odb_worker(sys.argv[2])
        return 0

    parser = argparse.ArgumentParser(description="Counts ASAP7 cells by threshold flavour and holds the SLVT share.")
    parser.add_argument("netlist", help="Verilog netlist or ODB")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent (35)")
    arguments = parser.parse_args()
    passed = failed = 0

    def check(name, ok):
        nonlocal passed, failed
        print(("pass " if ok else "FAIL ") + name)
        if ok:
            passed += 1
        else:
            failed += 1

    def close():
        print(f"{passed} passed, {failed} failed")
        return 1 if failed else 0

    path = arguments.netlist
    try:
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} is not a file")
        if path.endswith(".odb"):
            masters = read_odb(path)
        else:
            masters = read_verilog(path, arguments.top)
    except (RuntimeError, OSError, UnicodeDecodeError) as error:
        print(error)
        check(f"read {path}", False)
        return close()
    check(f"read {path}", True)

    counts = collections.Counter()
    physical = 0
    other = collections.Counter()
    for (name, kind), count in masters.items():
        match = CELL.search(name)
        if kind in PHYSICAL_TYPES or (match and PHYSICAL.match(name)):
            physical += count
        elif match:
            counts[match.group(1)] += count
        else:
            other[name] += count

    cells = sum(counts.values())
    for flavour in FLAVOURS:
        share = 100.0 * counts[flavour] / cells if cells else 0.0
        print(f"{FLAVOUR_NAMES[flavour]:<5} {counts[flavour]:>8}  {share:5.1f}%")
    print(f"cells {cells}, physical-only cells left out {physical}")
    for name, count in sorted(other.items()):
        print(f"not a standard cell: {name} x {count}")
    check(f"standard cells found ({cells})", cells > 0)
    if cells:
        share = 100.0 * counts["SL"] / cells
        check(f"SLVT share {share:.1f}% at most {arguments.limit:g}%", share <= arguments.limit)
    return close()


if __name__ == "__main__":
    sys.exit(main())
