#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

import flow_outline

PLATFORM_LEFS = (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_SRAM_1x_220121a.lef",
    "fakeram_256x64.lef",
)
PHYSICAL_TYPES = {"CORE_SPACER"}


# database side, run under openroad -python

def odb_worker(path, lefs):
    import odb
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        database = odb.read_db(database, path)
    else:
        for lef in lefs:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    if database is None or database.getChip() is None:
        raise RuntimeError(f"no design in {path}")
    block = database.getChip().getBlock()
    die = block.getDieArea()
    core = block.getCoreArea()
    rows = [row.getBBox() for row in block.getRows()]
    site = block.getRows()[0].getSite() if rows else None
    cell_area = macro_area = filler_area = 0
    cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
            macros += 1
        elif master.getType() in PHYSICAL_TYPES:
            filler_area += area
        else:
            cell_area += area
            cells += 1
    summary = {
        "dbu": block.getDbUnitsPerMicron(),
        "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
        "die_polygon": [[point.getX(), point.getY()] for point in block.getDieAreaPolygon().getPoints()],
        "core": [core.xMin(), core.yMin(), core.xMax(), core.yMax()],
        "rows": [min(r.xMin() for r in rows), min(r.yMin() for r in rows), max(r.xMax() for r in rows),
                 max(r.yMax() for r in rows)] if rows else None,
        "site": [site.getWidth(), site.getHeight()] if site else None,
        "cell_area": cell_area,
        "macro_area": macro_area,
        "filler_area": filler_area,
        "cells": cells,
        "macros": macros,
    }
    print("SUMMARY " + json.dumps(summary))


def read_design(path, lefs):
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", os.path.abspath(__file__),
               "--odb-worker", path] + lefs
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RuntimeError(f"openroad could not run: {error}")
    for line in result.stdout.splitlines():
        if line.startswith("SUMMARY ") and result.returncode == 0:
            return json.loads(line[len("SUMMARY "):])
    messages = [line for line in (result.stdout + result.stderr).splitlines() if not re.match(r"\s*\d+# ", line)]
    tail = "\n".join(messages[-5:])
    raise RuntimeError(f"openroad could not read {path} (exit {result.returncode})\n{tail}")


def corners(points):
    result = []
    for point in points:
        if not result or point != result[-1]:
            result.append(point)
    if len(result) > 1 and result[0] == result[-1]:
        result.pop()
    return result


def is_rectangle(points):
    xs = {x for x, _ in points}
    ys = {y for _, y in points}
    return len(points) == 4 and len(xs) == 2 and len(ys) == 2 and len(set(map(tuple, points))) == 4


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "--odb-worker":
        odb_worker(sys.argv[2], sys.argv[3:])
        return 0

    parser = argparse.ArgumentParser(
        description="Reports the outline, areas and utilization of a placed design and compares its die and core "
                    "with DIE_AREA and CORE_AREA of the flow.")
    parser.add_argument("design", help="ODB, or DEF read with the LEFs")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF for a DEF, repeatable (default: the ASAP7 platform LEFs and fakeram_256x64)")
    flow_outline.add_arguments(parser)
    parser.add_argument("--aspect-limit", type=float, default=1.3, help="largest aspect ratio (1.3)")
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

    path = arguments.design
    lefs = arguments.lef
    if not path.endswith(".odb") and not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, name) for name in PLATFORM_LEFS]
    try:
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} is not a file")
        for lef in lefs:
            if not os.path.isfile(lef):
                raise RuntimeError(f"{lef} is not a file")
        design = read_design(os.path.abspath(path), [os.path.abspath(lef) for lef in lefs])
    except (RuntimeError, ValueError) as error:
        print(error)
        check(f"read {path}", False)
        return close()
    check(f"read {path}", True)

    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = (value / dbu for value in design["die"])
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    core = design["core"]
    if core[2] <= core[0] and design["rows"]:
        core = design["rows"]
    core_x0, core_y0, core_x1, core_y1 = (value / dbu for value in core)
    core_width, core_height = core_x1 - core_x0, core_y1 - core_y0
    cell_area = design["cell_area"] / dbu ** 2
    macro_area = design["macro_area"] / dbu ** 2
    filler_area = design["filler_area"] / dbu ** 2
    core_area = core_width * core_height

    print(f"die          {die_width:.3f} x {die_height:.3f} um at ({die_x0:.3f}, {die_y0:.3f})")
    print(f"core         {core_width:.3f} x {core_height:.3f} um at ({core_x0:.3f}, {core_y0:.3f}), "
          f"{core_area:.1f} um2")
    print(f"cells        {design['cells']}, {cell_area:.1f} um2 (fillers left out, {filler_area:.1f} um2)")
    print(f"macros       {design['macros']}, {macro_area:.1f} um2")

    outline = corners(design["die_polygon"]) or [[die_x0, die_y0], [die_x1, die_y0], [die_x1, die_y1], [die_x0, die_y1]]
    rectangle = die_width > 0 and die_height > 0 and is_rectangle(outline)
    check(f"outline is a rectangle ({len(outline)} corners)", rectangle)
    if die_width > 0 and die_height > 0:
        aspect = max(die_width, die_height) / min(die_width, die_height)
        print(f"aspect ratio {aspect:.3f} (width over height {die_width / die_height:.3f})")
        check(f"aspect ratio {aspect:.3f} at most {arguments.aspect_limit:g}", aspect <= arguments.aspect_limit)
    else:
        check("aspect ratio of an empty outline", False)

    if core_area > 0:
        utilization = 100.0 * (cell_area + macro_area) / core_area
        print(f"utilization  {utilization:.2f}% (cells and macros over the core)")
        inside = die_x0 <= core_x0 and die_y0 <= core_y0 and core_x1 <= die_x1 and core_y1 <= die_y1
        check("core lies inside the die", inside)
    else:
        check("core area defined", False)

    # frozen outline
    if design["site"] is None:
        check("rows in the design", False)
        return close()
    try:
        expected_die, expected_core = flow_outline.expected_boxes(arguments, flow_outline.read_config(), dbu,
                                                                  *design["site"])
    except (OSError, ValueError) as error:
        print(error)
        check("expected outline", False)
        return close()
    check(*flow_outline.compare("die", design["die"], expected_die, dbu))
    check(*flow_outline.compare("core", core, expected_core, dbu))
    return close()


if __name__ == "__main__":
    sys.exit(main())
