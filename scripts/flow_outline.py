import re
from pathlib import Path

CONFIG = Path(__file__).resolve().parent.parent / "flow" / "config.mk"


def read_config(path=CONFIG):
    values = {}
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    for line in text.splitlines():
        match = re.match(r"export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def add_arguments(parser):
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="expected die in um (default: DIE_AREA of the flow configuration)")
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="expected core in um (default: CORE_AREA in whole sites and rows)")
    parser.add_argument("--core-origin", type=float, nargs=2, metavar=("X", "Y"),
                        help="expected lower left corner of the core in um (default: from CORE_AREA)")


def config_box(config, name, dbu):
    words = config.get(name, "").split()
    if len(words) != 4:
        raise ValueError(f"the flow configuration sets no {name}")
    return [round(float(word) * dbu) for word in words]


def expected_boxes(arguments, config, dbu, site_width, row_height):
    """Die and core in database units, from the options where given and from DIE_AREA and CORE_AREA otherwise."""
    if arguments.die:
        die_x, die_y = config_box(config, "DIE_AREA", dbu)[:2] if "DIE_AREA" in config else (0, 0)
        width, height = (round(value * dbu) for value in arguments.die)
        die = [die_x, die_y, die_x + width, die_y + height]
    else:
        die = config_box(config, "DIE_AREA", dbu)

    # the floorplan moves the core to the first site and row inside CORE_AREA and keeps whole sites and rows
    if arguments.core and arguments.core_origin:
        core_area = None
    else:
        core_area = config_box(config, "CORE_AREA", dbu)
    if arguments.core_origin:
        core_x, core_y = (round(value * dbu) for value in arguments.core_origin)
    else:
        core_x = -(-core_area[0] // site_width) * site_width
        core_y = -(-core_area[1] // row_height) * row_height
    if arguments.core:
        width, height = (round(value * dbu) for value in arguments.core)
    else:
        width = (core_area[2] - core_x) // site_width * site_width
        height = (core_area[3] - core_y) // row_height * row_height
    return die, [core_x, core_y, core_x + width, core_y + height]


def describe(box, dbu):
    x0, y0, x1, y1 = (value / dbu for value in box)
    return f"{x1 - x0:.3f} x {y1 - y0:.3f} um at ({x0:.3f}, {y0:.3f})"


def compare(name, actual, expected, dbu):
    """A line for the report and whether every edge lies within one database unit of the expected one."""
    same = all(abs(got - wanted) <= 1 for got, wanted in zip(actual, expected))
    return f"{name} {describe(actual, dbu)}, expected {describe(expected, dbu)}", same
