#!/usr/bin/env python3
import argparse
import csv
import sys

import numpy as np

METALS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
UNUSED = ["M1", "M8", "M9", "V7", "V8"]

# a layer needs this many nets on it before its fitted value is proposed
LEAST_NETS = 100

# nets shorter than this in the placement estimate give no useful per-um ratio
LEAST_LENGTH = 1.0

BOOTSTRAP_ROUNDS = 40


def nnls(matrix, target, rounds=None):
    """Lawson-Hanson non-negative least squares."""
    rows, columns = matrix.shape
    passive = np.zeros(columns, dtype=bool)
    solution = np.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    tolerance = 10 * np.finfo(float).eps * np.linalg.norm(matrix, 1) * max(rows, columns)
    for _ in range(rounds or 3 * columns):
        if passive.all() or gradient[~passive].max(initial=-np.inf) <= tolerance:
            break
        candidates = np.where(~passive, gradient, -np.inf)
        passive[int(np.argmax(candidates))] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if trial[passive].min() > 0:
                solution = trial
                break
            blocking = passive & (trial <= 0)
            steps = solution[blocking] / (solution[blocking] - trial[blocking])
            step = steps.min()
            solution = solution + step * (trial - solution)
            passive &= solution > tolerance
            solution[~passive] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise SystemExit(f"{path}: no rows")
    return rows


def read_nets(path):
    rows = read_table(path)
    needed = ["net", "kind", "pins", "ports", "routed", "ext_c_ff", "ext_r_ohm", "pl_c_ff", "pl_r_ohm", "gr_c_ff", "gr_r_ohm",
              "ext_rdl_mean_ohm", "pl_rdl_mean_ohm"]
    needed += [f"{layer}_um" for layer in METALS + ["M1", "M8", "M9"]]
    needed += [f"{cut}_vias" for cut in CUTS + ["V7", "V8"]]
    missing = [name for name in needed if name not in rows[0]]
    if missing:
        raise SystemExit(f"{path}: missing columns {', '.join(missing)}")
    return rows


def read_settings(path):
    settings = {}
    for row in read_table(path):
        try:
            settings[row["name"]] = (float(row["resistance_ohm"]), float(row["capacitance_ff"]))
        except (KeyError, ValueError):
            raise SystemExit(f"{path}: unparsed row {row}")
    for name in ["signal", "clock"] + METALS + CUTS:
        if name not in settings:
            raise SystemExit(f"{path}: no setting for {name}")
    return settings


def column(rows, name):
    try:
        return np.array([float(row[name]) for row in rows])
    except ValueError:
        raise SystemExit(f"column {name} holds a value that is not a number")


def select(rows, settings):
    """Nets with an extraction and all three estimates; the reasons for the rest."""
    dropped = {}
    kept = []
    for row in rows:
        if row["ext_c_ff"] == "":
            reason = "no D_NET in the extraction" + (" (single pin, unrouted)" if row["pins"] == "1" else "")
        elif row["pl_c_ff"] == "" or row["gr_c_ff"] == "":
            reason = "missing from an estimate"
        elif row["routed"] != "1":
            reason = "no routed wire"
        elif any(float(row[f"{layer}_um"]) > 0 for layer in ["M1", "M8", "M9"]) or \
                any(float(row[f"{cut}_vias"]) > 0 for cut in ["V7", "V8"]):
            reason = "wire on M1, M8 or M9"
        else:
            kept.append(row)
            continue
        dropped[reason] = dropped.get(reason, 0) + 1
    return kept, dropped


def estimator_class(rows, settings):
    """Wire RC that the placement estimate applied to each net, checked against its own resistors.

    Apart from its wire, the estimate puts a fixed resistance at every instance pin (pin access, or the via stack
    up to the clock layer), so R - r * C / c divided by the instance pin count is the same for every net of a
    class. Nets with a port are left out of the check because the port gets a different, smaller resistance."""
    kinds = np.array([row["kind"] for row in rows])
    classes = np.where(kinds == "clock_trunk", "clock", "signal")
    capacitance = column(rows, "pl_c_ff")
    resistance = column(rows, "pl_r_ohm")
    pins = column(rows, "pins") - column(rows, "ports")
    ports = column(rows, "ports")
    per_pin = {}
    for name in ["signal", "clock"]:
        r, c = settings[name]
        mask = (classes == name) & (ports == 0)
        values = (resistance[mask] - r * capacitance[mask] / c) / pins[mask]
        typical = float(np.median(values))
        off = np.abs(values - typical) > 0.05
        if off.any():
            raise SystemExit(f"{off.sum()} nets of class {name} do not follow the {name} wire RC of the estimate; "
                             "the net classes or the RC settings are not those of the estimate")
        per_pin[name] = typical
    return classes, per_pin


def fit_layers(rows, target_name):
    matrix = np.column_stack([column(rows, f"{layer}_um") for layer in METALS] +
                             [column(rows, f"{cut}_vias") for cut in CUTS])
    target = column(rows, target_name)
    solution = nnls(matrix, target)
    residual = target - matrix @ solution
    generator = np.random.default_rng(1)
    samples = []
    for _ in range(BOOTSTRAP_ROUNDS):
        pick = generator.integers(0, len(rows), len(rows))
        samples.append(nnls(matrix[pick], target[pick]))
    spread = np.std(samples, axis=0)
    counts = (matrix > 0).sum(axis=0)
    return solution, spread, counts, residual, target


def describe_residual(residual, target, unit):
    rms = np.sqrt(np.mean(residual ** 2))
    relative = residual / np.maximum(target, 1e-12)
    return (f"rms {rms:.4g} {unit} ({100 * rms / np.mean(target):.1f}% of the mean {np.mean(target):.4g} {unit}), "
            f"median relative {100 * np.median(relative):+.1f}%, 10th to 90th percentile "
            f"{100 * np.percentile(relative, 10):+.1f}% to {100 * np.percentile(relative, 90):+.1f}%")


def layer_report(rows, settings, label):
    print(f"\nPer-layer fit, {label} nets ({len(rows)})")
    print(f"{'layer':6} {'nets':>6} {'platform R':>11} {'fitted R':>15} {'ratio':>6} "
          f"{'platform C':>11} {'fitted C':>15} {'ratio':>6}  use")
    results = {}
    c_fit, c_spread, counts, c_residual, c_target = fit_layers(rows, "ext_c_ff")
    r_fit, r_spread, _, r_residual, r_target = fit_layers(rows, "ext_r_ohm")
    for index, layer in enumerate(METALS + CUTS):
        platform_r, platform_c = settings[layer]
        supported = counts[index] >= LEAST_NETS
        results[layer] = (r_fit[index], c_fit[index], supported)
        r_ratio = r_fit[index] / platform_r if platform_r > 0 else float("nan")
        c_ratio = c_fit[index] / platform_c if platform_c > 0 else float("nan")
        platform_c_text = f"{platform_c:.4g}" if layer in METALS else "-"
        c_ratio_text = f"{c_ratio:6.2f}" if layer in METALS else "     -"
        print(f"{layer:6} {counts[index]:6d} {platform_r:11.4g} {r_fit[index]:8.4g}+-{r_spread[index]:<6.2g} "
              f"{r_ratio:6.2f} {platform_c_text:>11} {c_fit[index]:8.4g}+-{c_spread[index]:<6.2g} {c_ratio_text}  "
              f"{'fitted' if supported else 'too few nets'}")
    print("units: R in ohm per um (metal) or ohm per via (cut), C in fF per um (metal) or fF per via (cut); "
          f"+- is the spread over {BOOTSTRAP_ROUNDS} bootstrap resamples of the nets")
    print(f"C residual: {describe_residual(c_residual, c_target, 'fF')}")
    print(f"R residual: {describe_residual(r_residual, r_target, 'ohm')}")
    return results


def effective(rows, settings, per_pin, name):
    r_set, c_set = settings[name]
    length = column(rows, "pl_c_ff") / c_set
    keep = length >= LEAST_LENGTH
    short = int((~keep).sum())
    length = length[keep]
    pins = (column(rows, "pins") - column(rows, "ports"))[keep]
    extracted_c = column(rows, "ext_c_ff")[keep]
    extracted_r = column(rows, "ext_r_ohm")[keep]
    fixed = per_pin[name] * pins
    c_ratio = extracted_c / length
    r_ratio = (extracted_r - fixed) / length
    # the driver-to-load path has the fixed resistance at two pins
    path_ext = column(rows, "ext_rdl_mean_ohm")[keep]
    path_est = column(rows, "pl_rdl_mean_ohm")[keep]
    usable = (path_ext >= 0) & (path_est >= 0)
    path_wire = (path_est[usable] - 2 * per_pin[name]) / r_set
    path_scale = np.sum(path_ext[usable] - 2 * per_pin[name]) / np.sum(path_wire)
    return {
        "nets": int(keep.sum()), "short": short,
        "c": np.sum(extracted_c) / np.sum(length), "c_mean": np.mean(c_ratio), "c_std": np.std(c_ratio),
        "c_p10": np.percentile(c_ratio, 10), "c_p90": np.percentile(c_ratio, 90),
        "r": np.sum(extracted_r - fixed) / np.sum(length), "r_mean": np.mean(r_ratio), "r_std": np.std(r_ratio),
        "r_p10": np.percentile(r_ratio, 10), "r_p90": np.percentile(r_ratio, 90),
        "r_path": path_scale, "path_nets": int(usable.sum()),
        "set": (r_set, c_set),
    }


def estimate_error(rows, prefix):
    extracted_c = column(rows, "ext_c_ff")
    extracted_r = column(rows, "ext_r_ohm")
    c = column(rows, f"{prefix}_c_ff")
    r = column(rows, f"{prefix}_r_ohm")
    return (np.sum(c) / np.sum(extracted_c), np.median(c / extracted_c), np.sum(r) / np.sum(extracted_r),
            np.median(r / np.maximum(extracted_r, 1e-9)))


def fit(arguments):
    settings = read_settings(arguments.settings)
    rows = read_nets(arguments.nets)
    kept, dropped = select(rows, settings)
    print(f"{len(rows)} nets in {arguments.nets}, {len(kept)} used")
    for reason, count in sorted(dropped.items()):
        print(f"  dropped {count}: {reason}")
    if len(kept) < 10 * (len(METALS) + len(CUTS)):
        raise SystemExit("too few nets to fit")
    _, per_pin = estimator_class(kept, settings)
    print(f"fixed resistance per pin in the placement estimate: {per_pin['signal']:.2f} ohm with the signal RC, "
          f"{per_pin['clock']:.2f} ohm with the clock RC")

    kinds = np.array([row["kind"] for row in kept])
    print("\nEstimate over extraction, all nets of a kind (sum ratio, median of net ratios)")
    print(f"{'kind':12} {'nets':>6} {'pl C':>12} {'pl R':>12} {'gr C':>12} {'gr R':>12}")
    for kind in ["signal", "clock_leaf", "clock_trunk"]:
        subset = [row for row, k in zip(kept, kinds) if k == kind]
        placement = estimate_error(subset, "pl")
        global_route = estimate_error(subset, "gr")
        print(f"{kind:12} {len(subset):6d} {placement[0]:5.3f} {placement[1]:5.3f} {placement[2]:5.3f} "
              f"{placement[3]:5.3f} {global_route[0]:5.3f} {global_route[1]:5.3f} {global_route[2]:5.3f} "
              f"{global_route[3]:5.3f}")

    signal_rows = [row for row, k in zip(kept, kinds) if k == "signal"]
    clock_rows = [row for row, k in zip(kept, kinds) if k != "signal"]
    signal_layers = layer_report(signal_rows, settings, "signal")
    layer_report(clock_rows, settings, "clock (leaf and trunk)")

    print("\nEffective wire RC over the placement estimate's length "
          f"(nets of at least {LEAST_LENGTH} um in the estimate)")
    groups = [("signal", "signal", [row for row, k in zip(kept, kinds) if k == "signal"]),
              ("clock_leaf", "signal", [row for row, k in zip(kept, kinds) if k == "clock_leaf"]),
              ("clock_trunk", "clock", [row for row, k in zip(kept, kinds) if k == "clock_trunk"])]
    found = {}
    for label, name, subset in groups:
        values = effective(subset, settings, per_pin, name)
        found[label] = values
        print(f"{label:12} {values['nets']:6d} nets ({values['short']} shorter dropped), estimated with the {name} RC "
              f"{values['set'][0]:.4g} ohm/um, {values['set'][1]:.4g} fF/um")
        print(f"    C {values['c']:.4f} fF/um (sum ratio); per net mean {values['c_mean']:.4f}, std {values['c_std']:.4f}, "
              f"10th to 90th percentile {values['c_p10']:.4f} to {values['c_p90']:.4f}")
        print(f"    R {values['r']:.2f} ohm/um (sum ratio, fixed pin resistance taken off); per net mean "
              f"{values['r_mean']:.2f}, std {values['r_std']:.2f}, 10th to 90th percentile {values['r_p10']:.2f} to "
              f"{values['r_p90']:.2f}")
        print(f"    R on the driver-to-load paths {values['r_path']:.2f} ohm/um ({values['path_nets']} nets)")

    print("\nProposed settings (kohm and fF; layers with too few nets keep the platform value)")
    for layer in METALS:
        r, c, supported = signal_layers[layer]
        if not supported:
            r, c = settings[layer][0], settings[layer][1]
        print(f"set_layer_rc -layer {layer} -resistance {r / 1000:.5E} -capacitance {c:.5E}")
    for cut in CUTS:
        r, _, supported = signal_layers[cut]
        if not supported:
            r = settings[cut][0]
        print(f"set_layer_rc -via {cut} -resistance {r / 1000:.3E}")
    signal = found["signal"]
    trunk = found["clock_trunk"]
    print(f"set_wire_rc -signal -resistance {signal['r'] / 1000:.5E} -capacitance {signal['c']:.5E}")
    print(f"set_wire_rc -clock -resistance {trunk['r'] / 1000:.5E} -capacitance {trunk['c']:.5E}")


def slack(arguments):
    def load(path):
        table = {}
        for row in read_table(path):
            try:
                table[row["endpoint"]] = {key: (float(row[key]) if row[key] != "" else None)
                                          for key in ["slack_ps", "arrival_ps", "required_ps", "launch_clock_ps",
                                                      "capture_clock_ps"]}
            except (KeyError, ValueError):
                raise SystemExit(f"{path}: unparsed row {row}")
        return table

    before = load(arguments.estimate)
    after = load(arguments.extracted)
    worst = sorted(after, key=lambda name: after[name]["slack_ps"])[:arguments.count]
    common = [name for name in worst if name in before]
    print(f"{len(worst)} worst endpoints of {arguments.extracted}, {len(common)} found in {arguments.estimate}")
    if not common:
        raise SystemExit("no endpoint in common")
    print(f"{'difference, extracted minus estimate (ps)':44} {'mean':>8} {'std':>8} {'min':>8} {'max':>8} {'n':>5}")
    items = [("slack", "slack_ps", 1), ("slack, paths launched by a register", "registers", 1),
             ("capture clock arrival", "capture_clock_ps", 1),
             ("launch clock arrival", "launch_clock_ps", 1), ("data arrival", "arrival_ps", 1),
             ("data path after the launch clock", None, 1)]
    for label, key, _ in items:
        values = []
        for name in common:
            if key == "registers":
                if after[name]["launch_clock_ps"] is None or before[name]["launch_clock_ps"] is None:
                    continue
                values.append(after[name]["slack_ps"] - before[name]["slack_ps"])
            elif key is None:
                if after[name]["launch_clock_ps"] is None or before[name]["launch_clock_ps"] is None:
                    continue
                values.append((after[name]["arrival_ps"] - after[name]["launch_clock_ps"]) -
                              (before[name]["arrival_ps"] - before[name]["launch_clock_ps"]))
            else:
                if after[name][key] is None or before[name][key] is None:
                    continue
                values.append(after[name][key] - before[name][key])
        values = np.array(values)
        print(f"{label:44} {values.mean():8.2f} {values.std():8.2f} {values.min():8.2f} {values.max():8.2f} "
              f"{len(values):5d}")
    worst_before = min(row["slack_ps"] for row in before.values())
    worst_after = min(row["slack_ps"] for row in after.values())
    print(f"worst slack: estimate {worst_before:.2f} ps, extracted {worst_after:.2f} ps")


def self_test(_arguments):
    generator = np.random.default_rng(7)
    truth = np.array([0.5, 0.0, 2.0, 0.25])
    matrix = generator.uniform(0, 10, (400, 4))
    recovered = nnls(matrix, matrix @ truth + generator.normal(0, 0.01, 400))
    if not np.allclose(recovered, truth, atol=0.01):
        raise SystemExit(f"nnls did not recover {truth}: {recovered}")
    # a negative coefficient must come out as zero, not below it
    recovered = nnls(matrix, matrix @ np.array([1.0, -1.0, 1.0, 0.0]))
    if recovered.min() < 0 or recovered[1] != 0.0:
        raise SystemExit(f"nnls let a coefficient go negative: {recovered}")

    import tempfile
    import os
    with tempfile.TemporaryDirectory() as folder:
        bad = os.path.join(folder, "nets.csv")
        with open(bad, "w") as handle:
            handle.write("net,kind,pins\nn1,signal,2\n")
        try:
            read_nets(bad)
        except SystemExit as error:
            print(f"bad table refused as it must be: {error}")
        else:
            raise SystemExit("a table without its columns was read")
        settings = os.path.join(folder, "rc.csv")
        with open(settings, "w") as handle:
            handle.write("name,resistance_ohm,capacitance_ff\nsignal,abc,0.17\n")
        try:
            read_settings(settings)
        except SystemExit as error:
            print(f"bad settings refused as they must be: {error}")
        else:
            raise SystemExit("a setting that is not a number was read")
    print("2 passed, 0 failed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("fit", help="per-layer and effective RC from the per-net table")
    command.add_argument("nets")
    command.add_argument("settings")
    command.set_defaults(run=fit)
    command = commands.add_parser("slack", help="endpoint slack, extracted against estimate")
    command.add_argument("estimate")
    command.add_argument("extracted")
    command.add_argument("--count", type=int, default=200)
    command.set_defaults(run=slack)
    command = commands.add_parser("selftest")
    command.set_defaults(run=self_test)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
