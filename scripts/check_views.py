import json
import math
import re
import sys

# ports that no timed path reaches, with the reason
UNTIMED = {
    "axi_awaddr[0]": "unread, the register port ignores the two low address bits",
    "axi_awaddr[1]": "unread, the register port ignores the two low address bits",
    "axi_araddr[0]": "unread, the register port ignores the two low address bits",
    "axi_araddr[1]": "unread, the register port ignores the two low address bits",
    "axi_bresp[0]": "constant 0, the port answers only OKAY or SLVERR",
    "axi_rresp[0]": "constant 0, the port answers only OKAY or SLVERR",
}
UNTIMED_FUNC = re.compile(r"^(scan_en|scan_in\[\d\]|scan_out\[\d\])$")

# Sign-off counts the budgets from a reference flop whose arrival is derated early and late, and the views from the
# mean arrival between the two, so port slack may differ by the derated part of the arrival, taken as 10% of it.
BUDGET_SHARE = 0.10

# The model has one arc for each edge, from the longest path, so its shortest clock to output is the longest one's
# and can be later than the netlist's. Its longest clock to output misses part of the wire delay of a long port net
# (rpt_valid, 25 fF at the end of a long route). Both are bounded, not matched.
ARC_TOLERANCE = {("input", "setup"): 1.0, ("input", "hold"): 1.0, ("output", "setup"): 15.0, ("output", "hold"): 30.0}
ARC_PORTS = ["est_ready", "obs_i[0]", "axi_wdata[0]", "scan_in[2]", "est_valid", "rpt_innov[0]", "axi_rdata[0]"]


def read_ports(path):
    ports = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4:
            name, direction, setup, hold = fields
        elif len(fields) == 3:
            name, setup, hold = fields
            direction = None
        else:
            raise ValueError(f"{path}: unreadable line {line.strip()!r}")
        ports[name] = (direction, number(setup), number(hold))
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


def number(text):
    value = float(text)
    return None if math.isinf(value) or math.isnan(value) else value


def top(netlist, output):
    """A top with the block's own ports, each wired straight to the block."""
    text = open(netlist).read()
    module = re.search(r"^module malchin_kct\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        print("FAIL no module malchin_kct in the netlist")
        return 1
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(2), re.M)
    if not declarations:
        print("FAIL no port declarations in malchin_kct")
        return 1
    lines = ["module malchin_kct_top ("]
    lines.append(",\n".join(f"    {name}" for _, _, name in declarations))
    lines.append(");")
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width or ''}{name};")
    lines.append("  malchin_kct block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in declarations))
    lines.append("  );")
    lines.append("endmodule")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"INFO top with {len(declarations)} ports written to {output}")
    return 0


def budgets(mode, flat_path, signoff_path, sdc_path):
    """Port slack with the view's SDC against the slack with the sign-off constraints."""
    flat = read_ports(flat_path)
    signoff = read_ports(signoff_path)
    arrival = mean_arrivals(open(sdc_path).read())
    failures = 0
    if set(flat) != set(signoff):
        print(f"FAIL the port lists differ: {sorted(set(flat) ^ set(signoff))[:5]}")
        failures += 1
    worst = {}
    untimed = []
    for name in sorted(set(flat) & set(signoff)):
        _, flat_setup, flat_hold = flat[name]
        _, signoff_setup, signoff_hold = signoff[name]
        if name in UNTIMED or (mode == "func" and UNTIMED_FUNC.match(name)):
            continue
        if flat_setup is None and flat_hold is None:
            if signoff_setup is None and signoff_hold is None:
                untimed.append(name)
            else:
                print(f"FAIL {name} has no timed path with the view, but has at sign-off")
                failures += 1
            continue
        clock = port_delays(open(sdc_path).read(), name)[0]
        for check, ours, theirs in (("setup", flat_setup, signoff_setup), ("hold", flat_hold, signoff_hold)):
            if (ours is None) != (theirs is None):
                print(f"FAIL {name} {check} slack {ours} with the view, {theirs} at sign-off")
                failures += 1
            elif ours is not None and abs(ours - theirs) > abs(worst.get(clock, (0.0, ""))[0]):
                worst[clock] = (ours - theirs, f"{name} {check}")
    if untimed:
        print(f"INFO {len(untimed)} ports have no timed path in the {mode} mode, as at sign-off: {untimed[:4]} ...")
    for clock, (difference, where) in sorted(worst.items()):
        bound = BUDGET_SHARE * arrival[clock]
        print(f"INFO {mode} {clock}: largest port slack difference to sign-off {difference:+.1f} ps ({where}), "
              f"bound {bound:.1f} ps")
        if abs(difference) > bound:
            print(f"FAIL {where} differs from sign-off by {difference:+.1f} ps, more than {bound:.1f} ps")
            failures += 1
    return 1 if failures else 0


def mean_arrivals(text):
    """Each clock's mean arrival, which is the minimum input delay of the view because every minimum budget is 0."""
    arrivals = {}
    for clock, value in re.findall(r"set_input_delay -clock (\w+) -min ([-\d.]+) ", text):
        arrivals.setdefault(clock, float(value))
        if arrivals[clock] != float(value):
            raise ValueError(f"{clock} has minimum input delays {arrivals[clock]} and {value}")
    if not arrivals:
        raise ValueError("no minimum input delays")
    return arrivals


def arcs(corner, model_path, nominal_path, derated_path, sdc_path):
    """The model's port slack against the nominal netlist's for the same constraints, and a table of a few arcs."""
    model = read_ports(model_path)
    nominal = read_ports(nominal_path)
    derated = read_ports(derated_path)
    failures = 0
    if not set(model) == set(nominal) == set(derated):
        print(f"FAIL the model and the netlist have different ports: {sorted(set(model) ^ set(nominal))[:5]}")
        failures += 1
    worst = {}
    compared = 0
    for name in sorted(set(model) & set(nominal)):
        if name in UNTIMED:
            continue
        direction, model_setup, model_hold = model[name]
        _, flat_setup, flat_hold = nominal[name]
        for check, ours, theirs in (("setup", model_setup, flat_setup), ("hold", model_hold, flat_hold)):
            if (ours is None) != (theirs is None):
                print(f"FAIL {name} {check}: {ours} with the model, {theirs} in the netlist")
                failures += 1
                continue
            if ours is None:
                continue
            compared += 1
            key = (direction, check)
            if abs(ours - theirs) > abs(worst.get(key, (0.0, ""))[0]):
                worst[key] = (ours - theirs, name)
    print(f"INFO {corner}: {compared} port checks compared between the model and the nominal netlist")
    for (direction, check), (difference, name) in sorted(worst.items()):
        tolerance = ARC_TOLERANCE[(direction, check)]
        print(f"INFO {corner} {direction} {check}: largest model minus netlist slack {difference:+.2f} ps ({name}), "
              f"bound {tolerance} ps")
        if direction == "output" and difference > 1.0:
            print(f"NOTE {corner}: the model's {check} slack at {name} is {difference:.2f} ps optimistic")
        if abs(difference) > tolerance:
            print(f"FAIL {name} {check} differs by {difference:+.2f} ps, more than {tolerance} ps")
            failures += 1

    # the arcs that the slack stands for, with the derated netlist beside them
    text = open(sdc_path).read()
    periods = {name: float(period) for period, name in
               re.findall(r"create_clock -name \w+ -period ([\d.]+) \[get_ports (\w+)\]", text)}
    uncertainty = {kind: float(value) for kind, value in
                   re.findall(r"set_clock_uncertainty -(setup|hold) ([\d.]+)", text)}
    print(f"ARCS {corner.upper()}")
    print(f"ARCS {'port':<14} {'arc':<22} {'Liberty':>9} {'nominal':>9} {'difference':>10} {'derated':>9}")
    for name in ARC_PORTS:
        if name not in model or name not in nominal or name not in derated:
            print(f"FAIL {name} is not a port")
            failures += 1
            continue
        direction = model[name][0]
        clock, delay_max, delay_min = port_delays(text, name)
        period = periods[clock]

        # input: setup slack = T - d - setup - u, hold slack = d - hold - u
        # output: setup slack = T - d - delay - u, hold slack = delay + d - u
        def setup_arc(slack):
            return period - delay_max - uncertainty["setup"] - slack

        def hold_arc(slack):
            return delay_min - uncertainty["hold"] - slack if direction == "input" else \
                slack - delay_min + uncertainty["hold"]

        labels = (f"setup to {clock}", f"hold to {clock}") if direction == "input" else \
            (f"{clock} to output, max", f"{clock} to output, min")
        for label, convert, index in ((labels[0], setup_arc, 1), (labels[1], hold_arc, 2)):
            values = [convert(table[name][index]) if table[name][index] is not None else math.nan
                      for table in (model, nominal, derated)]
            print(f"ARCS {name:<14} {label:<22} {values[0]:9.2f} {values[1]:9.2f} {values[0] - values[1]:10.2f} "
                  f"{values[2]:9.2f}")
    return 1 if failures else 0


def port_delays(text, name):
    """Clock, max and min delay of the group that holds the port, from the SDC view's own lines."""
    groups = {}
    for variable, body in re.findall(r"set (\w+) \[get_ports \{?([^\]]*?)\}?\]", text, re.S):
        groups[variable] = body.split()
    found = {}
    for clock, side, value, variable in re.findall(
            r"set_(?:input|output)_delay -clock (\w+) -(min|max) ([-\d.]+) \$(\w+)", text):
        patterns = groups.get(variable, [])
        if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns):
            found["clock"] = clock
            found[side] = float(value)
    if set(found) != {"clock", "min", "max"}:
        raise ValueError(f"no input or output delay found for {name}")
    return found["clock"], found["max"], found["min"]


def liberty_ports(path):
    """Pin names of the Liberty model, where a bus lists its bits as pins."""
    return set(re.findall(r'^\s*pin\("?([\w\[\]]+)"?\)', open(path).read(), re.M))


def netlist(json_path, lef_path, liberty_path, chains_path):
    design = json.load(open(json_path))
    failures = 0
    module = design["modules"].get("malchin_kct")
    if module is None:
        print("FAIL no module malchin_kct in the netlist")
        return 1
    ports = set()
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        ports.update([name] if width == 1 else [f"{name}[{offset + index}]" for index in range(width)])
    lef = set(re.findall(r"^  PIN (\S+)", open(lef_path).read(), re.M)) - {"VDD", "VSS"}
    liberty = liberty_ports(liberty_path)
    print(f"INFO netlist top malchin_kct, {len(ports)} port bits, {len(module['cells'])} cells")
    for other, names in (("LEF", lef), ("Liberty", liberty)):
        if names != ports:
            print(f"FAIL the netlist and the {other} differ in ports: only in the netlist "
                  f"{sorted(ports - names)[:5]}, only in the {other} {sorted(names - ports)[:5]}")
            failures += 1

    # every chain element is a cell of the netlist, of its kind
    cells = module["cells"]
    count = 0
    for line in open(chains_path):
        fields = line.split()
        if not fields or fields[0] not in ("flop", "lockup"):
            continue
        kind, name = fields[0], fields[-1]
        cell = cells.get(name)
        prefix = "SDFH" if kind == "flop" else "DLL"
        if cell is None or not cell["type"].startswith(prefix):
            print(f"FAIL chain element {name} is not a {prefix} cell of the netlist")
            failures += 1
        count += 1
    print(f"INFO {count} chain elements found in the netlist")
    if count == 0:
        print("FAIL the chain file lists no elements")
        failures += 1
    return 1 if failures else 0


def main():
    command, arguments = sys.argv[1], sys.argv[2:]
    try:
        if command == "top":
            return top(*arguments)
        if command == "budgets":
            return budgets(*arguments)
        if command == "arcs":
            return arcs(*arguments)
        if command == "netlist":
            return netlist(*arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {command}: {error}")
        return 1
    print(f"FAIL unknown command {command}")
    return 1


sys.exit(main())
