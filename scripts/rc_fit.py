#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

signal_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
cut_names = ["V1", "V2", "V3", "V4", "V5", "V6"]
fitted_cuts = ["V1", "V2"]
platform_cuts = {"V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}
scale_step = 1.10
worst_target = 8.0
trunk_net = re.compile(r"clock_(trunk|spine)_[0-9]+_net")
trunk_min_length = 20.0
hold_scale_step = 0.80


def read_spef(path):
    names = {}
    capacitance = {}
    resistance = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key.replace("\\", ""))
                capacitance[net] = float(total) * 1000.0
                resistance[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*END", "*CAP", "*CONN")):
                section = "net"
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    return capacitance, resistance


def least_squares(rows, targets, weights):
    size = len(rows[0])
    normal = [[0.0] * (size + 1) for _ in range(size)]
    for row, target, weight in zip(rows, targets, weights):
        for i in range(size):
            if row[i] == 0.0:
                continue
            normal[i][size] += weight * row[i] * target
            for j in range(size):
                normal[i][j] += weight * row[i] * row[j]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(normal[r][column]))
        normal[column], normal[pivot] = normal[pivot], normal[column]
        if normal[column][column] == 0.0:
            sys.exit(f"rc fit: no data for coefficient {column}")
        for r in range(size):
            if r != column:
                factor = normal[r][column] / normal[column][column]
                for k in range(column, size + 1):
                    normal[r][k] -= factor * normal[column][k]
    return [normal[i][size] / normal[i][i] for i in range(size)]


def determination(rows, targets, coefficients):
    mean = sum(targets) / len(targets)
    total = sum((t - mean) ** 2 for t in targets)
    residual = sum((t - sum(c * x for c, x in zip(coefficients, row))) ** 2 for row, t in zip(rows, targets))
    return 1.0 - residual / total


def wire_fit(group, capacitance, resistance):
    rows = [[sum(net["length"].values())] for net in group]
    ones = [1.0] * len(group)
    wire_resistance = least_squares(rows, [resistance[net["net"]] for net in group], ones)[0]
    wire_capacitance = least_squares(rows, [capacitance[net["net"]] for net in group], ones)[0]
    return [wire_resistance, wire_capacitance]


def fit_layers(args):
    capacitance, resistance = read_spef(args.spef)

    # global-route lengths of each net
    nets = {"signal": [], "clock": []}
    with open(args.lengths) as table:
        header = table.readline().strip().split(",")
        for line in table:
            record = dict(zip(header, line.strip().rsplit(",", len(header) - 1)))
            if record["net"] not in capacitance:
                continue
            record["length"] = {layer: float(record[layer]) for layer in signal_layers}
            record["cuts"] = {cut: float(record[cut]) for cut in cut_names}
            nets[record["type"]].append(record)
    signal = nets["signal"]
    critical = sum(net["critical"] == "1" for net in signal)
    if len(signal) < 1000 or critical == 0:
        sys.exit(f"rc fit: {len(signal)} signal nets, {critical} on the worst paths, "
                 f"matched between {args.lengths} and {args.spef}")

    # Nets of the worst paths together weigh as much as all other nets.
    critical_weight = (len(signal) - critical) / critical
    weights = [critical_weight if net["critical"] == "1" else 1.0 for net in signal]

    # layer capacitance, fF/um
    rows = [[net["length"][layer] for layer in signal_layers] for net in signal]
    targets = [capacitance[net["net"]] for net in signal]
    layer_capacitance = least_squares(rows, targets, weights)
    capacitance_r2 = determination(rows, targets, layer_capacitance)

    # layer and via resistance, ohm/um and ohm
    rows = [[net["length"][layer] for layer in signal_layers] + [net["cuts"][cut] for cut in fitted_cuts]
            for net in signal]
    targets = [resistance[net["net"]]
               - sum(net["cuts"][cut] * platform_cuts[cut] for cut in cut_names if cut not in fitted_cuts)
               for net in signal]
    coefficients = least_squares(rows, targets, weights)
    resistance_r2 = determination(rows, targets, coefficients)

    fit = {
        "run": args.run,
        "nets": len(signal),
        "critical": critical,
        "critical_weight": critical_weight,
        "capacitance_r2": capacitance_r2,
        "resistance_r2": resistance_r2,
        "layers": {layer: [coefficients[i], layer_capacitance[i]] for i, layer in enumerate(signal_layers)},
        "cuts": dict(zip(fitted_cuts, coefficients[len(signal_layers):])),
        "signal_wire": wire_fit(signal, capacitance, resistance),
    }
    negative = [name for name, values in fit["layers"].items() if min(values) <= 0.0]
    negative += [name for name, value in fit["cuts"].items() if value <= 0.0]
    if negative:
        sys.exit(f"rc fit: non-positive values for {', '.join(negative)}")
    return fit


def report_fit(fit):
    print(f"rc fit: {fit['nets']} signal nets, {fit['critical']} on the worst paths weighted "
          f"{fit['critical_weight']:.1f}, R2 capacitance {fit['capacitance_r2']:.4f}, "
          f"resistance {fit['resistance_r2']:.4f}")
    for layer, (res, cap) in fit["layers"].items():
        print(f"rc fit: {layer} {res:6.2f} ohm/um {cap:.4f} fF/um")
    for cut, value in fit["cuts"].items():
        print(f"rc fit: {cut} {value:6.2f} ohm")


def fit_nets(args):
    fit = fit_layers(args)
    with open(os.path.join(args.folder, "fit.json"), "w") as output:
        json.dump(fit, output, indent=1)
    write_layer_rc(fit, 1.0, None, os.path.join(args.folder, "layer_rc_base.tcl"))
    write_layer_rc(fit, scale_step, None, os.path.join(args.folder, "layer_rc_step.tcl"))

    report_fit(fit)


def read_check(path):
    delays = {}
    with open(path) as report:
        for line in report:
            if line.startswith("#"):
                continue
            fields = line.split()
            delays[" ".join(fields[7:])] = (float(fields[1]), float(fields[2]))
    if len(delays) < 1000:
        sys.exit(f"rc fit: {path} holds {len(delays)} paths, 1000 needed")
    return delays


def read_trials(folder, prefix, what):
    with open(os.path.join(folder, f"{prefix}fit.json")) as source:
        fit = json.load(source)
    base = read_check(os.path.join(folder, f"{prefix}check_base.rpt"))
    step = read_check(os.path.join(folder, f"{prefix}check_step.rpt"))
    paths = [path for path in base if path in step]
    if len(paths) < 1000:
        sys.exit(f"rc fit: {len(paths)} paths in both {what}trial checks, 1000 needed")
    return fit, base, step, paths


# Path delay is taken as linear in the scale between the two trials.
def scaled_errors(base, step, paths, scale, step_scale):
    errors = []
    for path in paths:
        extracted, estimated = base[path]
        stepped = step[path][1]
        delay = estimated + (scale - 1.0) / (step_scale - 1.0) * (stepped - estimated)
        errors.append(100.0 * (delay - extracted) / extracted)
    return errors


def fit_scale(args):
    fit, base, step, paths = read_trials(args.folder, "", "")

    # The scale with the least mean error is chosen among those that keep every path within the
    # worst target.
    candidates = []
    for percent in range(80, 131):
        scale = percent / 100.0
        errors = scaled_errors(base, step, paths, scale, scale_step)
        mean = sum(abs(error) for error in errors) / len(errors)
        worst = max(abs(error) for error in errors)
        candidates.append((mean, worst, scale))
    within = [candidate for candidate in candidates if candidate[1] <= worst_target]
    if not within:
        sys.exit(f"rc fit: no scale keeps every path within {worst_target}%")
    mean, worst, scale = min(within)
    write_layer_rc(fit, scale, (mean, worst, len(paths)), args.output)
    print(f"rc fit: scale {scale:.2f}, predicted mean error {mean:.2f}%, worst {worst:.2f}% over "
          f"{len(paths)} paths")
    print(f"rc fit: written {args.output}")


def write_layer_rc(fit, scale, predicted, path):
    layers = {layer: [value * scale for value in values] for layer, values in fit["layers"].items()}
    cuts = {cut: value * scale for cut, value in fit["cuts"].items()}
    cuts.update({cut: value for cut, value in platform_cuts.items() if cut not in cuts})
    signal_wire = [value * scale for value in fit["signal_wire"]]

    lines = [f"# generated by scripts/rc_fit.tcl and scripts/rc_fit.py from run {fit['run']}, "
             "regenerate with make rc-fit", ""]
    lines += ["# per-layer resistance (kohm/um) and capacitance (fF/um)"]
    if predicted:
        lines += [
            f"# Every fitted value is scaled by {scale:.2f}. Net by net the fit matches the extracted total R and",
            "# C, but the estimated tree still gives less delay than the extracted network, so the scale is",
            f"# set from the delays of the {predicted[2]:,} worst setup paths.",
        ]
    lines += ["# M1 keeps the platform's figures. Global routes start on M2, so the estimate never uses M1.",
              "set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10"]
    for layer, (res, cap) in layers.items():
        lines.append(f"set_layer_rc -layer {layer} -resistance {res / 1000.0:.5E} -capacitance {cap:.5E}")
    lines += [
        "",
        "# supply layers",
        "# The technology gives M8 and M9 no resistance, and the grid analysis stops on that (PSM-0021).",
        "# These are the extraction rules' figures.",
        "set_layer_rc -layer M8 -resistance 8.4E-03",
        "set_layer_rc -layer M9 -resistance 8.9E-03",
        "",
        "# vias",
        "# V1 and V2 also carry the pin access that the global routes leave out. V3 and above keep the",
        "# platform's figures because this block has too few of them to fit.",
    ]
    for cut, value in sorted(cuts.items()):
        lines.append(f"set_layer_rc -via {cut} -resistance {value / 1000.0:.3E}")
    lines += [
        "",
        "# estimate wires",
        f"set_wire_rc -signal -resistance {signal_wire[0] / 1000.0:.5E} -capacitance {signal_wire[1]:.5E}",
        "# Clock wires take M5. The clock nets' own fit gave a mean register arrival at SS of 880 ps at",
        "# the tree stage of route-5 against 782 ps extracted, while M5 gave 701 ps against 727 in",
        "# route-4, so the fit is left out.",
        "set_wire_rc -clock -layer M5",
    ]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def write_hold_rc(fit, scale, path, note):
    lines = [
        f"# generated by scripts/rc_fit.tcl and scripts/rc_fit.py hold from run {fit['run']}, "
        "regenerate with make hold-fit",
        "",
        "# per-layer resistance (kohm/um) and capacitance (fF/um) at FF",
    ] + note
    for layer, (res, cap) in fit["layers"].items():
        lines.append(f"set_layer_rc -corner ff -layer {layer} -resistance {res * scale / 1000.0:.5E} "
                     f"-capacitance {cap * scale:.5E}")
    for cut, value in sorted(fit["cuts"].items()):
        lines.append(f"set_layer_rc -corner ff -via {cut} -resistance {value * scale / 1000.0:.3E}")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def fit_hold(args):
    fit = fit_layers(args)
    report_fit(fit)
    with open(os.path.join(args.folder, "hold_fit.json"), "w") as output:
        json.dump(fit, output, indent=1)
    write_hold_rc(fit, 1.0, os.path.join(args.folder, "hold_rc_base.tcl"), [])
    write_hold_rc(fit, hold_scale_step, os.path.join(args.folder, "hold_rc_step.tcl"), [])


def fit_hold_scale(args):
    fit, base, step, paths = read_trials(args.folder, "hold_", "hold ")

    # An estimate later than extraction gives an optimistic hold slack, and an earlier one only costs
    # repair, so the worst target bounds the late side alone. Of the scales within it, the one with
    # the least mean error is chosen, as for setup.
    candidates = []
    for percent in range(40, 131):
        scale = percent / 100.0
        errors = scaled_errors(base, step, paths, scale, hold_scale_step)
        mean = sum(abs(error) for error in errors) / len(errors)
        worst = max(errors)
        candidates.append((mean, worst, scale, sum(errors) / len(errors), min(errors)))
    within = [candidate for candidate in candidates if candidate[1] <= worst_target]
    if not within:
        sys.exit(f"rc fit: no hold scale keeps every path within {worst_target}% late")
    mean, worst, scale, signed, earliest = min(within)
    write_hold_rc(fit, scale, args.output, [
        f"# Fitted on the nets of the {len(paths):,} worst hold paths at FF, and every value scaled by {scale:.2f},",
        f"# the scale of least mean error on the delays of those paths that estimates none more than",
        f"# {worst_target:.0f}% late (mean {mean:.2f}%, signed {signed:+.2f}%, {earliest:+.2f}% to {worst:+.2f}% on the fit data).",
        "# A late estimate is an optimistic hold slack. The FF scene times hold, and its setup paths keep",
        "# more than 200 ps.",
    ])
    print(f"rc fit: hold scale {scale:.2f}, predicted mean error {mean:.2f}% (signed {signed:+.2f}%), "
          f"{earliest:+.2f}% to {worst:+.2f}% over {len(paths)} paths")
    print(f"rc fit: written {args.output}")


def fit_trunk(args):
    capacitance, resistance = read_spef(args.spef)
    trunk = []
    with open(args.lengths) as table:
        header = table.readline().strip().split(",")
        for line in table:
            record = dict(zip(header, line.strip().rsplit(",", len(header) - 1)))
            if record["type"] == "clock" and trunk_net.fullmatch(record["net"]) and record["net"] in capacitance:
                record["length"] = sum(float(record[layer]) for layer in signal_layers)
                trunk.append(record)
    long_nets = [net for net in trunk if net["length"] >= trunk_min_length]
    if len(long_nets) < 5:
        sys.exit(f"rc fit: {len(long_nets)} trunk and spine nets of {trunk_min_length:.0f} um or more, "
                 f"matched between {args.lengths} and {args.spef}")

    # one value per um for each of R and C over the long nets, which carry the trunk's delay
    length = sum(net["length"] for net in long_nets)
    wire_resistance = sum(resistance[net["net"]] for net in long_nets) / length
    wire_capacitance = sum(capacitance[net["net"]] for net in long_nets) / length
    ratios = [capacitance[net["net"]] / (net["length"] * wire_capacitance) for net in long_nets]
    lines = [
        f"# generated by scripts/rc_fit.py trunk from run {args.run}, regenerate with make trunk-fit",
        "",
        f"# {len(long_nets)} trunk and spine nets of {trunk_min_length:.0f} um or more, {length:.0f} um in all.",
        f"# Net by net the extracted capacitance is {min(ratios):.2f} to {max(ratios):.2f} times this value.",
        f"set ::trunk_rc(resistance) {wire_resistance / 1000.0:.5E}",
        f"set ::trunk_rc(capacitance) {wire_capacitance:.5E}",
    ]
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"rc fit: trunk {len(long_nets)} nets, {length:.0f} um, {wire_resistance:.2f} ohm/um, "
          f"{wire_capacitance:.4f} fF/um, written {args.output}")


parser = argparse.ArgumentParser()
modes = parser.add_subparsers(dest="mode", required=True)
for mode, arguments, with_run in (
        ("nets", ["spef", "lengths", "folder"], True),
        ("scale", ["folder", "output"], False),
        ("hold", ["spef", "lengths", "folder"], True),
        ("hold-scale", ["folder", "output"], False),
        ("trunk", ["spef", "lengths", "output"], True)):
    mode_parser = modes.add_parser(mode)
    for argument in arguments:
        mode_parser.add_argument(argument)
    if with_run:
        mode_parser.add_argument("--run", required=True)
args = parser.parse_args()
if args.mode == "nets":
    fit_nets(args)
elif args.mode == "hold":
    fit_hold(args)
elif args.mode == "hold-scale":
    fit_hold_scale(args)
elif args.mode == "trunk":
    fit_trunk(args)
else:
    fit_scale(args)
