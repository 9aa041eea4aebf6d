#!/usr/bin/env python3
"""Parasitic correlation of prx_chip"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "rc_correlation.tcl"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

HELP = """\
Times a routed database on the flow's placement and global-route estimates,
and on the sign-off extraction of the same database, in separate OpenROAD
sessions. Compares them net by net, fits the per-layer wire and via RC and
the placement estimate's signal and clock wire RC to the extraction, and
prints the worst endpoints with their slack on each. Fails if an input is
missing, if a session fails, or if a SPEF leaves the nets without parasitics.
"""


class CannotRun(Exception):
    pass


def say(message):
    print(f"rc_correlation: {message}", flush=True)


# Sessions

def run_sessions(sessions, environment, out):
    running = []
    for name, settings in sessions:
        log = open(out / f"{name}.log", "w")
        process = subprocess.Popen(
            [environment["OPENROAD"], "-no_splash", "-no_init", "-threads", environment["THREADS"], "-exit", str(SCRIPT)],
            env={**environment, **settings}, stdout=log, stderr=subprocess.STDOUT, cwd=out)
        running.append((name, process, log))
        say(f"{name}: started")
    reported = defaultdict(int)
    while running:
        time.sleep(5)
        for name, process, log in list(running):
            lines = [line for line in (out / f"{name}.log").read_text(errors="replace").splitlines() if line.startswith("RC ")]
            for line in lines[reported[name]:]:
                say(line[3:])
            reported[name] = len(lines)
            if process.poll() is None:
                continue
            running.remove((name, process, log))
            log.close()
            finished = lines and lines[-1].endswith("done")
            if process.returncode or not finished:
                for _, other, _ in running:
                    other.terminate()
                tail = (out / f"{name}.log").read_text(errors="replace").splitlines()[-8:]
                raise CannotRun(f"{name} failed (exit {process.returncode}):\n  " + "\n  ".join(tail))


# Readers

def plain(name):
    return name.replace("\\", "")


def read_lengths(path):
    lengths = {}
    vias = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or not fields[0].endswith(":"):
            continue
        name = plain(fields[1])
        lengths[name] = numpy.array([float(value) for value in fields[5:5 + len(LAYERS)]])
        vias[name] = int(fields[4])
    return lengths, vias


def read_nets(path):
    nets = {}
    for line in path.read_text().splitlines():
        name, kind, pins, wire, pin = line.split("\t")
        nets[plain(name)] = (kind, int(pins), float(wire), float(pin))
    return nets


def read_spef(path, count_vias=False):
    """Net wire capacitance in fF, summed resistance in ohm and the resistors of each net, with the file's units"""
    names = {}
    resistors = defaultdict(list)
    capacitance = {}
    resistance = defaultdict(float)
    cap_unit = res_unit = 1.0
    scales = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    net = None
    in_res = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                cap_unit = float(line.split()[1]) * scales[line.split()[2].upper()]
            elif line.startswith("*R_UNIT"):
                res_unit = float(line.split()[1]) * scales[line.split()[2].upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = plain(names.get(fields[1], fields[1]))
                capacitance[net] = float(fields[2]) * cap_unit
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                in_res = False
            elif in_res:
                fields = line.split()
                if len(fields) >= 4:
                    resistance[net] += float(fields[3]) * res_unit
                    if count_vias:
                        resistors[net].append(fields[3])
            elif line.startswith("*") and net is None and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    return capacitance, resistance, resistors


def read_ends(path):
    slack = {}
    for line in path.read_text().splitlines():
        match = re.match(r"(\S+) .*\s(-?[\d.]+) \((MET|VIOLATED)\)$", line.strip())
        if match:
            value = float(match.group(2))
            slack[match.group(1)] = min(value, slack.get(match.group(1), value))
    return slack


def read_pins(path):
    arrivals = {}
    nets = defaultdict(list)
    for line in path.read_text().splitlines():
        pin, net, direction, rise, fall = line.split("\t")
        values = [float(value) for value in (rise, fall) if value not in ("", "INF", "-INF")]
        if not values:
            continue
        arrivals[pin] = max(values)
        nets[net].append((pin, direction))
    return arrivals, nets


# Fits

def least_squares(columns, target):
    """Per-column coefficients of a fit without intercept, and the fit's R squared"""
    matrix = numpy.column_stack(columns)
    used = [index for index in range(matrix.shape[1]) if numpy.any(matrix[:, index] > 0)]
    solution, *_ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
    coefficients = numpy.zeros(matrix.shape[1])
    coefficients[used] = solution
    residual = target - matrix @ coefficients
    r_squared = 1.0 - float(residual @ residual) / float(((target - target.mean()) ** 2).sum())
    return coefficients, r_squared


def layer_mix(lengths):
    total = lengths.sum()
    if total <= 0:
        return "none"
    return "+".join(layer.replace("Metal", "M") for layer, length in zip(LAYERS, lengths) if length >= 0.1 * total)


def net_delays(arrivals, members):
    """Driver-to-load wire delay of each net, the worst over its loads"""
    delays = {}
    for net, pins in members.items():
        drivers = [arrivals[pin] for pin, direction in pins if direction == "output"]
        loads = [arrivals[pin] for pin, direction in pins if direction == "input"]
        if len(drivers) == 1 and loads:
            delays[net] = max(loads) - drivers[0]
    return delays


def path_nets(path, count):
    data = json.loads(path.read_text())
    checks = sorted(data.get("checks", []), key=lambda check: check.get("slack", 0.0))[:count]
    nets = []
    for check in checks:
        for point in check.get("source_path", []):
            if "net" in point and point["net"] not in nets:
                nets.append(point["net"])
    return checks, nets


def summary(ratios):
    ratios = numpy.array(ratios)
    if len(ratios) == 0:
        return "     0"
    return f"{len(ratios):6d} {numpy.median(ratios):7.3f} {ratios.mean():7.3f} {numpy.percentile(ratios, 10):7.3f} {numpy.percentile(ratios, 90):7.3f}"


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("database", nargs="?", default=os.environ.get("ROUTED_DB", ""), help="routed database (ROUTED_DB)")
    parser.add_argument("parasitics", nargs="?", default=os.environ.get("SIGNOFF_PARASITICS", ""),
                        help="sign-off parasitics folder with one SPEF per corner (SIGNOFF_PARASITICS)")
    parser.add_argument("--out", default=os.environ.get("RC_OUT", "build/rc_correlation"), help="output folder (RC_OUT)")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--paths", type=int, default=200, help="worst setup paths whose nets are compared")
    parser.add_argument("--endpoints", type=int, default=20)
    parser.add_argument("--sdc-dir", default=os.environ.get("RC_SDC_DIR", ""), help="constraints folder instead of the project's")
    parser.add_argument("--reuse", action="store_true", help="compare the sessions' files already in the output folder")
    arguments = parser.parse_args()

    database = Path(arguments.database)
    parasitics = Path(arguments.parasitics)
    out = Path(arguments.out).resolve()
    spefs = {corner: parasitics / f"{corner}.spef" for corner in CORNERS}
    if not arguments.database or not database.is_file():
        raise CannotRun(f"no routed database at '{arguments.database}'")
    if not arguments.parasitics or not spefs[arguments.corner].is_file():
        raise CannotRun(f"no {arguments.corner}.spef in '{arguments.parasitics}'")
    with open(spefs[arguments.corner], errors="replace") as handle:
        if not handle.readline().startswith("*SPEF"):
            raise CannotRun(f"{spefs[arguments.corner]} is not a SPEF file")
    out.mkdir(parents=True, exist_ok=True)
    say(f"{database} against {parasitics}, output in {out}")

    # Run the sessions
    environment = {
        **os.environ,
        "OPENROAD": os.environ.get("OPENROAD", "openroad"),
        "THREADS": os.environ.get("THREADS", "4"),
        "FLOW_BUILD": str(out / "flow"),
        "RC_OUT": str(out),
        "RC_DB": str(database.resolve()),
        "RC_CORNER": arguments.corner,
        "RC_PATHS": str(arguments.paths),
        "RC_MODE": arguments.mode,
        "RC_SDC_DIR": str(Path(arguments.sdc_dir).resolve()) if arguments.sdc_dir else "",
    }
    extraction = str(spefs[arguments.corner].resolve())
    if not arguments.reuse:
        run_sessions([
            ("estimate", {"RC_ROLE": "estimate"}),
            ("extraction", {"RC_ROLE": "extraction", "RC_SPEF": str(spefs[arguments.corner].resolve())}),
        ], environment, out)

    # Read the results
    say("reading lengths, nets and SPEF")
    routed, routed_vias = read_lengths(out / "routed_length.txt")
    global_route, _ = read_lengths(out / "global_length.txt")
    nets = {source: read_nets(out / f"{source}_nets.tsv") for source in ("extraction", "global", "placement")}
    _, extracted_res, _ = read_spef(spefs[arguments.corner])
    _, global_res, global_resistors = read_spef(out / "global.spef", count_vias=True)
    _, placement_res, _ = read_spef(out / "placement.spef")

    # Count the estimate's vias
    # All cut layers of the estimate carry one resistance, and the via is then the commonest resistor of the file.
    every = defaultdict(int)
    for values in global_resistors.values():
        for value in values:
            every[value] += 1
    via_value = max(every, key=every.get)
    global_vias = {net: values.count(via_value) for net, values in global_resistors.items()}
    say(f"estimate vias taken as the {every[via_value]} resistors of {via_value}")

    # Derive the corner scale from the three extractions
    totals = {}
    for corner in CORNERS:
        if spefs[corner].is_file():
            capacitance, resistance, _ = read_spef(spefs[corner])
            totals[corner] = (sum(capacitance.values()), sum(resistance.values()))
            say(f"{corner}: {totals[corner][0] / 1e3:.1f} pF of wire, {totals[corner][1] / 1e6:.2f} Mohm summed")
    base = totals.get("typ_1p20V_25C")
    scale = {corner: (total[0] / base[0], total[1] / base[1]) for corner, total in totals.items()} if base else {}
    cap_scale = scale.get(arguments.corner, (1.0, 1.0))[0]

    # Select the nets for the layer fit
    # Nets with fewer than 5 um, the pad nets and the clock nets, whose trunk carries a wide rule, stay out of the fit.
    extracted = nets["extraction"]
    chosen = [name for name, (kind, pins, wire, pin) in extracted.items()
              if kind == "SIGNAL" and wire > 0 and name in routed and name in global_route
              and routed[name].sum() >= 5.0 and global_route[name].sum() > 0 and name in extracted_res and name in global_vias]
    say(f"{len(chosen)} signal nets in the fit")
    target_cap = numpy.array([extracted[name][2] for name in chosen]) / cap_scale
    target_res = numpy.array([extracted_res[name] for name in chosen])
    routed_matrix = numpy.array([routed[name] for name in chosen])
    global_matrix = numpy.array([global_route[name] for name in chosen])
    routed_via = numpy.array([routed_vias[name] for name in chosen], dtype=float)
    global_via = numpy.array([global_vias[name] for name in chosen], dtype=float)

    # Fit capacitance and resistance per layer
    physical_cap, physical_cap_r2 = least_squares(list(routed_matrix.T), target_cap)
    flow_cap, flow_cap_r2 = least_squares(list(global_matrix.T), target_cap)
    physical_res, physical_res_r2 = least_squares(list(routed_matrix.T) + [routed_via], target_res)
    flow_res, flow_res_r2 = least_squares(list(global_matrix.T) + [global_via], target_res)
    detour = routed_matrix.sum(axis=0) / numpy.maximum(global_matrix.sum(axis=0), 1e-9)

    print()
    print(f"Per-layer fit on {len(chosen)} signal nets, capacitance at typical (slow / {cap_scale:.3f})")
    print(f"{'layer':8s} {'routed_um':>11s} {'global_um':>11s} {'detour':>7s} {'c_routed':>9s} {'c_global':>9s} {'r_routed':>9s} {'r_global':>9s}")
    print(f"{'':8s} {'':>11s} {'':>11s} {'':>7s} {'fF/um':>9s} {'fF/um':>9s} {'ohm/um':>9s} {'ohm/um':>9s}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8s} {routed_matrix[:, index].sum():11.0f} {global_matrix[:, index].sum():11.0f} {detour[index]:7.3f} "
              f"{physical_cap[index]:9.4f} {flow_cap[index]:9.4f} {physical_res[index]:9.4f} {flow_res[index]:9.4f}")
    print(f"{'via':8s} {routed_via.sum():11.0f} {global_via.sum():11.0f} {'':7s} {'':>9s} {'':>9s} "
          f"{physical_res[-1]:9.3f} {flow_res[-1]:9.3f}  ohm per via")
    print(f"R squared: capacitance {physical_cap_r2:.4f} routed, {flow_cap_r2:.4f} global; "
          f"resistance {physical_res_r2:.4f} routed, {flow_res_r2:.4f} global")

    # Fit the placement estimate's wire RC
    # The estimate is length times the wire RC in force, so the Steiner length comes back from its capacitance.
    placement = nets["placement"]
    placement_rc = {}
    for kind in ("SIGNAL", "CLOCK"):
        names = [name for name, (net_kind, pins, wire, pin) in extracted.items()
                 if net_kind == kind and wire > 0 and name in placement and placement[name][2] > 0
                 and name in placement_res and name in extracted_res and not name.startswith("core_clk_trunk")]
        estimate = numpy.array([placement[name][2] for name in names])
        estimate_res = numpy.array([placement_res[name] for name in names])
        actual = numpy.array([extracted[name][2] for name in names]) / cap_scale
        actual_res = numpy.array([extracted_res[name] for name in names])
        cap_ratio = float(estimate @ actual / (estimate @ estimate))
        res_ratio = float(estimate_res @ actual_res / (estimate_res @ estimate_res))
        placement_rc[kind] = (cap_ratio, res_ratio, len(names))
        print(f"Placement {kind.lower()} nets: {len(names)}, extraction at typical over estimate: "
              f"capacitance {cap_ratio:.3f}, resistance {res_ratio:.3f}")
    for corner, (cap, res) in scale.items():
        print(f"Corner scale {corner}: capacitance {cap:.3f}, resistance {res:.3f}")

    # Compare nets of the worst paths
    checks, worst = path_nets(out / "extraction_paths.json", arguments.paths)
    worst = [name for name in worst if name in extracted]
    say(f"{len(checks)} worst paths, {len(worst)} nets on them")
    arrivals = {}
    delays = {}
    for source in ("extraction", "global"):
        arrivals[source], members = read_pins(out / f"{source}_pins.tsv")
        delays[source] = net_delays(arrivals[source], members)
    print()
    print("Global-route estimate over extraction, median, mean, 10th and 90th percentile")
    print(f"{'nets':34s} {'count':>6s} {'median':>7s} {'mean':>7s} {'p10':>7s} {'p90':>7s}")
    total_cap = lambda source, name: nets[source][name][2] + nets[source][name][3]
    print(f"{'worst paths, total capacitance':34s} "
          + summary([total_cap("global", name) / total_cap("extraction", name) for name in worst if name in nets["global"]]))
    print(f"{'worst paths, wire delay > 5 ps':34s} "
          + summary([delays["global"][name] / delays["extraction"][name] for name in worst
                     if delays["extraction"].get(name, 0) > 0.005 and name in delays["global"]]))
    by_mix = defaultdict(list)
    for name in chosen:
        if name in nets["global"]:
            by_mix[layer_mix(routed[name])].append(total_cap("global", name) / total_cap("extraction", name))
    for mix in sorted(by_mix, key=lambda mix: -len(by_mix[mix])):
        if len(by_mix[mix]) >= 20:
            print(f"{'mix ' + mix + ', total capacitance':34s} " + summary(by_mix[mix]))

    # Compare the worst endpoints in func mode
    slack = {source: read_ends(out / f"{source}_ends.txt") for source in ("extraction", "global", "placement")}
    ends = sorted(slack["extraction"], key=lambda end: slack["extraction"][end])[:arguments.endpoints]
    print()
    print(f"Worst {len(ends)} setup endpoints, {arguments.mode} mode, {arguments.corner}, slack in ns")
    print(f"{'endpoint':72s} {'extracted':>9s} {'global':>8s} {'diff':>7s} {'placed':>8s} {'diff':>7s}")
    errors = defaultdict(list)
    for end in ends:
        row = f"{end[-72:]:72s} {slack['extraction'][end]:9.3f}"
        for source in ("global", "placement"):
            value = slack[source].get(end)
            if value is None:
                row += f" {'n/a':>8s} {'':>7s}"
                continue
            errors[source].append(value - slack["extraction"][end])
            row += f" {value:8.3f} {errors[source][-1]:+7.3f}"
        print(row)
    for source in ("global", "placement"):
        values = numpy.abs(errors[source])
        if len(values):
            print(f"{source} estimate against extraction: max |diff| {values.max():.3f} ns, mean |diff| {values.mean():.3f} ns")

    # Write the flow values
    # Resistance per layer is the routed fit stretched by the detour, since the fit on global lengths trades Metal2
    # against Metal3 (R squared 0.94 on r12) while the extraction's own per-layer resistance fits exactly.
    print()
    print("Flow values, at typical, resistance in kohm/um and capacitance in pF/um")
    for index, layer in enumerate(LAYERS):
        if global_matrix[:, index].sum() > 0:
            print(f"    {layer} {{{physical_res[index] * detour[index] * 1e-3:.5e} {flow_cap[index] * 1e-3:.5e}}}")
    print(f"    via {physical_res[-1] * 1e-3:.3e}")
    print(f"    placement scale on signal_wire_rc (r, c): {placement_rc['SIGNAL'][1]:.3f} {placement_rc['SIGNAL'][0]:.3f}")
    print(f"    placement scale on clock_wire_rc (r, c): {placement_rc['CLOCK'][1]:.3f} {placement_rc['CLOCK'][0]:.3f}")
    say("done")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        say(f"cannot run: {error}")
        sys.exit(1)
