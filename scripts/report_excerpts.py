#!/usr/bin/env python3
"""Sign-off report excerpts of prx_chip"""

import argparse
import csv
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from check_clock_insertion import LIMIT_NS
from check_trunk_width import FACTOR

MODES = ("func", "shift", "capture")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
PATH_CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
SCAN_HOLD_CORNERS = ("fast_1p32V_m40C", "slow_1p08V_125C")
FULL_PATHS = (("func", "slow_1p08V_125C", "setup"), ("func", "fast_1p32V_m40C", "hold"))
LIMIT_CHECKS = (("max_slew", "slew", "max slew", "ns"), ("max_capacitance", "capacitance", "max capacitance", "fF"),
                ("max_fanout", "fanout", "max fanout", ""))
RAILS = ("VDD", "VSS")
WINDOWS = {"full": ("fft", "FFT window, inside FFT passes 2 to 10"), "est": ("est", "estimator window, around an estimator pass")}
HEADLINE = {"full": ("setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_pct"), "est": ("power_mw", "ir_drop_pct")}
EM_CLASSES = ("strap", "via array", "rail", "ring", "pad connection")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SCAN_HOLD_HEADER = ["chain", "clock", "scan_in", "first_flop", "hold_in_ns", "scan_out", "hold_out_ns"]
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
KEPT_STAGES = 12
WORST_POINTS = 3
WORST_SINKS = 5


class Missing(Exception):
    pass


def say(message):
    print(f"report_excerpts: {message}", flush=True)


def shown(path):
    try:
        return str(Path(path).resolve().relative_to(ROOT))
    except ValueError:
        return str(path)


# Shorten machine paths in quoted text to the repository's build folder or a file name
def scrub(text):
    def shorten(match):
        path = match.group(0)
        if "/build/" in path:
            return "build/" + path.split("/build/", 1)[1]
        return path.rsplit("/", 1)[1] or path
    return re.sub(r"(?<![\w.~-])/(?:[\w.+-]+/)+[\w.+$\[\]-]*", shorten, text)


def code(text):
    text = str(text).strip().replace("`", "'")
    return f"``{text}``" if text else "-"


def heading(title, mark="-"):
    return [title, mark * len(title), ""]


def table(header, rows):
    cells = [[str(cell) if str(cell) else "-" for cell in row] for row in [header, *rows]]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(cells[0]), rule, *[line(row) for row in cells[1:]], rule, ""]


def quoted(intro, lines):
    return [f"{intro}::", "", *[f"    {scrub(line)}" for line in lines], ""]


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{shown(path)} is missing ({what})")
    return path.read_text(errors="replace")


def signed(value, digits=4):
    return f"{value:+.{digits}f}"


class Run:

    def __init__(self, args):
        self.name = args.run
        self.commit = args.commit
        self.folders = {"full": Path(args.full), "est": Path(args.est)}
        self.own = Path(args.own)
        self.flow = Path(args.flow)
        self.log_path = Path(args.log)
        self.reports = {}
        self.log = None

    def tag(self):
        return f"{self.name}, commit {self.commit}"

    def report(self, which):
        if which not in self.reports:
            path = self.folders[which] / "report.json"
            try:
                data = json.loads(read_text(path, f"the {which} run's report"))
            except json.JSONDecodeError as error:
                raise Missing(f"{shown(path)} is not JSON: {error}")
            for key in ("verdict", "figures", "checks"):
                if not data.get(key):
                    raise Missing(f"{shown(path)} has no {key}")
            self.reports[which] = data
        return self.reports[which]

    def figure(self, which, key):
        figures = self.report(which)["figures"]
        if not isinstance(figures.get(key), (int, float)):
            raise Missing(f"{shown(self.folders[which] / 'report.json')} has no figure {key}")
        return float(figures[key])

    def check(self, which, name):
        check = self.report(which)["checks"].get(name)
        if not check or not check.get("items"):
            raise Missing(f"{shown(self.folders[which] / 'report.json')} has no {name} check")
        return check

    def item(self, which, check, name):
        for item in self.check(which, check)["items"]:
            if item.get("name") == name and "text" in item and "status" in item:
                return item
        raise Missing(f"{shown(self.folders[which] / 'report.json')} has no {check} item {name}")

    def window(self, which):
        check = self.check(which, "power")
        for note in check.get("notes", []):
            match = re.search(rf"activity is counted from ({NUMBER}) to ({NUMBER}) ns", note)
            if match:
                return float(match[1]), float(match[2])
        raise Missing(f"{shown(self.folders[which] / 'report.json')} does not say which window its power covered")

    def log_lines(self):
        if self.log is None:
            self.log = read_text(self.log_path, "printed output of make signoff").splitlines()
        return self.log


# Verdicts

def printed_verdicts(lines):
    found = []
    folder = None
    for line in lines:
        match = re.match(r"^signoff \S+: .* logs in (\S+)\s*$", line)
        if match:
            folder = match[1]
        elif line.startswith("SIGNOFF "):
            found.append((folder, line.strip()))
            folder = None
    return found


# A verdict printed by a tail of its run's own log comes without the folder line, so its run's name places it
def printed_name(line):
    match = re.match(r"^SIGNOFF \S+ (\S+) ", line)
    return match[1] if match else None


def same_folder(printed, folder):
    if Path(printed).resolve() == folder.resolve():
        return True
    return Path(printed).parts[-2:] == folder.resolve().parts[-2:]


def figure_text(key, value):
    if key.endswith("_slack_ns"):
        return f"{key.split('_')[0]} {signed(value, 3)} ns"
    if key == "power_mw":
        return f"power {value:.1f} mW"
    if key == "ir_drop_pct":
        return f"IR drop {value:.3f}%"
    return f"{key} {value:g}"


def verdicts(run):
    rows = []
    printed = []
    absent = []
    unpassed = {}
    problems = []
    for which in ("full", "est"):
        try:
            data = run.report(which)
            statuses = Counter(str(check.get("status", "unknown")) for check in data["checks"].values())
            order = ["pass", "fail", "open", "n/a"]
            counts = [f"{statuses[status]} {status}" for status in order if statuses[status]]
            counts += [f"{count} {status}" for status, count in sorted(statuses.items()) if status not in order]
            if data.get("not_run"):
                counts.append(f"{len(data['not_run'])} not run")
            figures = ", ".join(figure_text(key, run.figure(which, key)) for key in HEADLINE[which])
            rows.append((which, WINDOWS[which][1], data["verdict"], "yes" if data.get("release") else "no",
                         ", ".join(counts), figures))

            # Pick the printed verdict line of this run, when the log holds one
            lines = [line for folder, line in printed_verdicts(run.log_lines())
                     if (folder is not None and same_folder(folder, run.folders[which]))
                     or (folder is None and printed_name(line) == data.get("name"))]
            if lines:
                word = lines[-1].split()[1]
                if word != data["verdict"]:
                    problems.append(f"the log prints {word} for the {which} run, whose report.json says {data['verdict']}")
                printed.append(lines[-1])
            else:
                absent.append(which)

            unpassed[which] = []
            for name, check in data["checks"].items():
                if check.get("status") in ("pass", "n/a"):
                    continue
                for item in check.get("items", []):
                    if item.get("status") != "pass":
                        pending = f" (pending: {item['pending']})" if item.get("pending") else ""
                        unpassed[which].append(f"{name}/{item.get('name')} {item.get('status')}: {item.get('text')}{pending}")
                if not any(item.get("status") != "pass" for item in check.get("items", [])):
                    unpassed[which].append(f"{name} {check.get('status')}: {'; '.join(check.get('notes', [])) or 'no item failed'}")
        except Missing as error:
            problems.extend(error.args)
    if problems:
        raise Missing(*problems)

    lines = heading(f"Verdicts ({run.tag()})")
    lines += table(("Run", "Window", "Verdict", "Release", "Checks", "Headline figures"), rows)
    if printed:
        lines += quoted("Printed by the sign-off command", printed)
    for which in absent:
        lines += [f"The log holds no printed verdict of the {which} run.", ""]
    for which in ("full", "est"):
        if unpassed[which]:
            lines += quoted(f"Checks of the {which} run that did not pass, item by item", unpassed[which])
        else:
            lines += [f"Every check of the {which} run that ran passed or does not apply.", ""]
    return lines, f"full {rows[0][2]}, est {rows[1][2]}"


# Timing paths

def parse_path(lines, path):
    fields = {}
    for line in lines:
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if line.startswith(f"{key}: ") and key not in fields:
                fields[key] = line.split(": ", 1)[1].strip()
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if not fields.get(key):
            raise Missing(f"{shown(path)} has a path with no {key} line")
    slack = re.match(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)", lines[-1])
    return {"start": fields["Startpoint"].split()[0], "end": fields["Endpoint"].split()[0], "group": fields["Path Group"],
            "slack": float(slack[1]), "lines": lines, "path": path}


def read_paths(path):
    paths = []
    current = None
    for number, line in enumerate(read_text(path, "timing report").splitlines(), start=1):
        if line.startswith("Startpoint: "):
            if current is not None:
                raise Missing(f"{shown(path)} line {number}: a path starts before the last one's slack line")
            current = [line]
        elif current is not None:
            current.append(line)
            if re.match(rf"^\s*{NUMBER}\s+slack \((MET|VIOLATED)\)\s*$", line):
                paths.append(parse_path(current, path))
                current = None
    if current is not None:
        raise Missing(f"{shown(path)} ends inside a path, with no slack line")
    if not paths:
        raise Missing(f"{shown(path)} holds no path")
    return paths


def names_pin(line, name):
    return f" {name}/" in line or f" {name} (" in line


def collapse(lines, indent, what):
    kept = []
    stretch = []
    for line in lines + [None]:
        if line is not None and re.search(r"\d\s[\^v]\s\S", line):
            stretch.append(line)
            continue
        if len(stretch) > 1:
            reached = re.search(r"(-?\d+\.\d+)\s[\^v]\s", stretch[-1])[1]
            kept.append(" " * indent + f"({len(stretch)} {what} left out, the last at {reached})")
        else:
            kept += stretch
        stretch = []
        if line is not None:
            kept.append(line)
    return kept


# Cut a full_clock_expanded path to its header, launch pin, data path and capture pin
def trimmed(found):
    lines = [line.rstrip() for line in found["lines"]]
    path = shown(found["path"])
    try:
        columns = next(index for index, line in enumerate(lines) if line.endswith("Description"))
        arrival = next(index for index, line in enumerate(lines) if line.endswith("data arrival time"))
        required = next(index for index, line in enumerate(lines) if line.endswith("data required time"))
    except StopIteration:
        raise Missing(f"{path}: the path to {found['end']} has no column header, arrival or required line")
    indent = lines[columns].index("Description")
    launch = lines[columns + 2:arrival]
    capture = [line for line in lines[arrival + 1:required + 1] if line.strip()]
    first = next((index for index, line in enumerate(launch) if names_pin(line, found["start"])), None)
    if first is None:
        raise Missing(f"{path}: the path from {found['start']} never names its startpoint")
    data = launch[first:]
    if len(data) > KEPT_STAGES:
        head = (KEPT_STAGES - 1) // 2
        tail = KEPT_STAGES - 1 - head
        data = data[:head] + [" " * indent + f"({len(data) - head - tail} pins left out)"] + data[-tail:]
    last = next((index for index, line in enumerate(capture) if names_pin(line, found["end"])), len(capture))
    kept = [line for line in lines[:columns] if line.strip()] + ["", lines[columns], lines[columns + 1]]
    kept += collapse(launch[:first], indent, "clock network pins") + data + [lines[arrival], ""]
    kept += collapse(capture[:last], indent, "clock network pins") + capture[last:]
    kept += [lines[-1]]
    return kept


def timing(run):
    rows = []
    problems = []
    worst_of = {}
    for mode in MODES:
        for corner in PATH_CORNERS:
            for check in ("setup", "hold"):
                path = run.folders["full"] / "timing" / mode / corner / f"{check}.rpt"
                try:
                    worst = min(read_paths(path), key=lambda found: found["slack"])
                    figure = run.figure("full", f"{check}_slack_{mode}_{corner}_ns")

                    # Allow half a unit of the report's fourth digit, since report_checks rounds the slack there
                    if abs(worst["slack"] - figure) > 0.00051:
                        raise Missing(f"the worst path of {shown(path)}, {worst['slack']} ns, is not report.json's "
                                      f"{check}_slack_{mode}_{corner}_ns of {figure} ns")
                except Missing as error:
                    problems.extend(error.args)
                    continue
                worst_of[(mode, corner, check)] = worst
                rows.append((mode, corner, check, signed(worst["slack"]), worst["group"], code(worst["start"]),
                             code(worst["end"])))
    full_paths = []
    for key in FULL_PATHS:
        if key in worst_of:
            try:
                full_paths.append((key, trimmed(worst_of[key])))
            except Missing as error:
                problems.extend(error.args)
    if problems:
        raise Missing(*problems)

    lines = heading(f"Worst setup and hold paths ({run.tag()})")
    lines += ["The worst path of each ``setup.rpt`` and ``hold.rpt`` of the full run, checked against report.json's "
              "slack figures. Slack in ns.", ""]
    lines += table(("Mode", "Corner", "Check", "Slack", "Group", "Startpoint", "Endpoint"), rows)
    for (mode, corner, check), kept in full_paths:
        lines += heading(f"{mode} {check} at {corner}", "~")
        lines += ["::", "", *[f"    {line}" if line else "" for line in kept], ""]
    worst_setup = min((found for key, found in worst_of.items() if key[2] == "setup"), key=lambda found: found["slack"])
    worst_hold = min((found for key, found in worst_of.items() if key[2] == "hold"), key=lambda found: found["slack"])
    return lines, f"setup {signed(worst_setup['slack'])} ns, hold {signed(worst_hold['slack'])} ns at worst"


# Slew, capacitance and fanout

def read_limit_report(path, title):
    blocks = []
    for number, line in enumerate(read_text(path, title + " report").splitlines(), start=1):
        stripped = line.strip()
        if stripped == title:
            blocks.append([])
            continue
        if not stripped or stripped.startswith("Pin ") or set(stripped) == {"-"}:
            continue
        match = re.match(rf"^(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})?\s*\((VIOLATED|MET)\)$", stripped)
        if not match or not blocks:
            raise Missing(f"{shown(path)} line {number} is not a {title} row: {stripped}")
        limit, value = float(match[2]), float(match[3])
        slack = float(match[4]) if match[4] else limit - value
        blocks[-1].append({"pin": match[1], "limit": limit, "value": value, "slack": slack, "status": match[5]})
    if not blocks or len(blocks[0]) != 1 or len(blocks) > 2:
        raise Missing(f"{shown(path)} does not hold one worst pin and at most one violator list")
    violators = blocks[1] if len(blocks) == 2 else []
    if blocks[0][0]["status"] == "VIOLATED" and not violators:
        raise Missing(f"{shown(path)} has a violating worst pin but no violator list")
    return blocks[0][0], violators


def electrical(run):
    rows = []
    judged_lines = []
    problems = []
    total_violators = 0
    total_over = 0
    for report, kind, title, unit in LIMIT_CHECKS:
        for corner in CORNERS:
            over = []
            listed = []
            worst = None
            for mode in MODES:
                try:
                    item = run.item("full", "electrical", f"{kind}/{mode}/{corner}")
                    match = re.match(r"^(\d+) pins over; worst(.*)$", item["text"])
                    if not match:
                        raise Missing(f"report.json item electrical {kind}/{mode}/{corner} is unparsed: {item['text']}")
                    top, violators = read_limit_report(run.folders["full"] / "timing" / mode / corner / f"{report}.rpt", title)
                except Missing as error:
                    problems.extend(error.args)
                    continue
                over.append(match[1])
                listed.append(str(len(violators)))
                total_over += int(match[1])
                total_violators += len(violators)
                if worst is None or top["slack"] < worst[1]["slack"]:
                    worst = (mode, top)
                if mode == "func":
                    judged_lines.append(f"{kind}/func/{corner} {item['status']}: {item['text'].strip()}")
            if worst is None:
                continue
            mode, top = worst
            rows.append((kind, corner, " / ".join(over), " / ".join(listed),
                         f"{code(top['pin'])} {top['value']:g}{' ' + unit if unit else ''} against {top['limit']:g}, "
                         f"slack {top['slack']:g} ({top['status'].lower()}, {mode})"))
    try:
        notes = run.check("full", "electrical").get("notes", [])
    except Missing as error:
        problems.extend(error.args)
    if problems:
        raise Missing(*problems)

    lines = heading(f"Slew, capacitance and fanout ({run.tag()})")
    lines += ["Pins over as judged by the sign-off (report.json) and rows listed as violators by the STA reports "
              "(``max_slew.rpt``, ``max_capacitance.rpt``, ``max_fanout.rpt``), for func / shift / capture. "
              "The worst pin is the STA report's, over the three modes.", ""]
    lines += table(("Check", "Corner", "Over, sign-off", "Violators, STA", "Worst pin in the STA reports"), rows)
    lines += quoted("The sign-off's judged worst in func mode, and its notes on what it leaves out",
                    judged_lines + [f"note: {note}" for note in notes])
    return lines, f"{total_over} pins over as judged, {total_violators} violator rows in the STA reports"


# IR drop

def read_ir_log(path):
    text = read_text(path, "IR solver log")
    values = {}
    for line in text.splitlines():
        match = re.match(rf"^(Supply voltage|Worstcase IR drop|Average IR drop|Percentage drop|Total power|Maximum current)"
                         rf"\s*:\s*({NUMBER})", line)
        if match:
            values[match[1]] = float(match[2])
    for key in ("Supply voltage", "Worstcase IR drop", "Average IR drop", "Percentage drop"):
        if key not in values:
            raise Missing(f"{shown(path)} has no '{key}' line")
    if "SCRIPT FINISHED" not in text:
        raise Missing(f"{shown(path)} did not finish")
    return values


def worst_points(path, supply):
    if not path.is_file():
        raise Missing(f"{shown(path)} is missing (IR solver voltages)")
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != VOLTAGE_HEADER:
            raise Missing(f"{shown(path)} does not start with the solver's voltage header")
        for number, row in enumerate(reader, start=2):
            try:
                instance, terminal, layer, x, y, volts = row
                points.append((abs(float(volts) - supply), instance, terminal, layer, float(x), float(y)))
            except ValueError:
                raise Missing(f"{shown(path)} line {number} is not a voltage row: {','.join(row)}")
    if not points:
        raise Missing(f"{shown(path)} holds no point")
    points.sort(key=lambda point: -point[0])
    return points[:WORST_POINTS]


def ir(run):
    rows = []
    point_rows = []
    problems = []
    worst = {}
    for which in ("full", "est"):
        try:
            start, end = run.window(which)
        except Missing as error:
            problems.extend(error.args)
            continue
        label = f"{WINDOWS[which][0]}, {start:g} to {end:g} ns"
        for rail in RAILS:
            folder = run.folders[which] / "ir"
            try:
                item = run.item(which, "ir", f"drop/{rail}")
                solved = read_ir_log(folder / f"{rail}.log")
                points = worst_points(folder / f"{rail}.voltage.csv", solved["Supply voltage"])

                # Allow 1%, since the solver's log gives the worst drop to three digits only
                if abs(points[0][0] - solved["Worstcase IR drop"]) > 0.01 * solved["Worstcase IR drop"] + 1e-6:
                    raise Missing(f"the worst point of {shown(folder / f'{rail}.voltage.csv')}, {points[0][0] * 1e3:.3f} mV, "
                                  f"is not the solver log's {solved['Worstcase IR drop'] * 1e3:.3f} mV")
            except Missing as error:
                problems.extend(error.args)
                continue
            worst[(which, rail)] = solved["Worstcase IR drop"] * 1e3
            rows.append((label, rail, f"{item['status']}: {code(item['text'])}",
                         f"{solved['Worstcase IR drop'] * 1e3:.2f} mV, {solved['Percentage drop']:.2f}%",
                         f"{solved['Average IR drop'] * 1e3:.2f} mV"))
            for drop, instance, terminal, layer, x, y in points:
                point_rows.append((WINDOWS[which][0], rail, f"{drop * 1e3:.3f}", layer, f"({x:g}, {y:g})",
                                   code(f"{instance}/{terminal}")))
    if problems:
        raise Missing(*problems)

    lines = heading(f"IR drop ({run.tag()})")
    lines += [f"Static IR drop of the core rails, full run over the {WINDOWS['full'][1]}, est run over the "
              f"{WINDOWS['est'][1]}: the sign-off's judged item, and the solver's worst and average drop from "
              f"``ir/<rail>.log``.", ""]
    lines += table(("Window", "Rail", "Sign-off item", "Worst drop", "Average drop"), rows)
    lines += [f"The {WORST_POINTS} worst points of each rail, from ``ir/<rail>.voltage.csv`` (um):", ""]
    lines += table(("Window", "Rail", "Drop (mV)", "Layer", "Point", "Instance/terminal"), point_rows)
    return lines, ", ".join(f"{which} {rail} {value:.2f} mV" for (which, rail), value in worst.items())


# Supply EM

def em_runs(lines):
    runs = []
    for line in lines:
        if not line.startswith("check_em: "):
            continue
        text = line[len("check_em: "):]
        if text.startswith("self-test:") or text.startswith("limits from "):
            runs.append([])
        if runs:
            runs[-1].append(text)
    return [found for found in runs if found and found[0].startswith("limits from ")]


def read_em(lines, log):
    windows = {}
    nets = {}
    result = None
    current = None
    for text in lines:
        if text.startswith("limits from ") or text.startswith("dumping the supply shapes"):
            continue
        match = re.match(rf"^(\w+) window: ({NUMBER}) ns to ({NUMBER}) ns, from (.+)$", text)
        if match:
            windows[match[1]] = (float(match[2]), float(match[3]))
            continue
        match = re.match(r"^(\w+) (VDD|VSS): (.+)$", text)
        if match:
            current = nets.setdefault((match[1], match[2]), {"items": []})
            rest = match[3]
            found = re.match(rf"^(\d+) segments, the largest current ({NUMBER}) mA$", rest)
            if found:
                current["segments"], current["largest"] = int(found[1]), float(found[2])
                continue
            found = re.match(r"^judged (\d+) wire and (\d+) via segments in \S+ s; (\d+) over the limit$", rest)
            if found:
                current["wires"], current["vias"], current["over"] = (int(value) for value in found.groups())
                continue
            found = re.match(r"^worst share of the limit, (.+)$", rest)
            if found:
                shares = {}
                for part in found[1].split(", "):
                    layer_share = re.match(r"^(\S+) (\d+)%$", part)
                    if not layer_share:
                        raise Missing(f"{shown(log)}: check_em's worst share '{part}' is unparsed")
                    shares[layer_share[1]] = int(layer_share[2])
                current["shares"] = shares
                continue
            found = re.match(r"^worst ([\w ]+?), (\d+(?:\.\d+)?)% of the limit: (.+?) on (\S+) at "
                             r"(\(.+?\)(?: to \(.+?\))?), (.+)$", rest)
            if found:
                current.setdefault("classes", {})[found[1]] = {"share": float(found[2]), "kind": found[3],
                                                                "layer": found[4], "where": found[5], "text": found[6]}
                continue
            if rest.startswith("left out, in pins only: "):
                continue
            raise Missing(f"{shown(log)}: check_em line unparsed: {text}")
        match = re.match(r"^\s+(\d+(?:\.\d+)?)% of the limit: (.+?) on (\S+) at (\(.+?\)(?: to \(.+?\))?), (.+)$", text)
        if match and current is not None:
            current["items"].append({"share": float(match[1]), "kind": match[2], "layer": match[3], "where": match[4],
                                     "text": match[5]})
            continue
        if re.match(r"^(PASS|FAIL)[:,] ", text):
            result = text
            continue
        raise Missing(f"{shown(log)}: check_em line unparsed: {text}")
    return windows, nets, result


def em(run):
    log = run.log_path
    runs = em_runs(run.log_lines())
    if not runs:
        raise Missing(f"{shown(log)} holds no check_em run (own-checks: supply EM)")
    windows, nets, result = read_em(runs[-1], log)
    problems = []
    if result is None:
        problems.append(f"{shown(log)}: check_em printed no PASS or FAIL line")
    elif result.startswith("FAIL, cannot run"):
        problems.append(f"{shown(log)}: check_em could not run: {result}")
    for which in ("full", "est"):
        name = WINDOWS[which][0]
        try:
            window = run.window(which)
            if name not in windows:
                raise Missing(f"{shown(log)}: check_em judged no {name} window")
            if windows[name] != window:
                raise Missing(f"{shown(log)}: check_em's {name} window {windows[name]} is not the {which} run's {window}")
        except Missing as error:
            problems.extend(error.args)
        for net in RAILS:
            found = nets.get((name, net), {})
            absent = [key for key in ("segments", "wires") if key not in found]
            absent += [key for key in ("shares", "items") if not found.get(key)]
            if absent:
                problems.append(f"{shown(log)}: check_em printed no {' or '.join(absent)} line for {name} {net}")
    if problems:
        raise Missing(*problems)

    order = [(WINDOWS[which][0], net) for which in ("full", "est") for net in RAILS]
    rows = [(name, net, f"{nets[(name, net)]['wires']:,}", f"{nets[(name, net)]['vias']:,}", nets[(name, net)]["over"],
             f"{nets[(name, net)]['largest']:g} mA") for name, net in order]
    layers = list(nets[order[0]]["shares"])
    for key in order[1:]:
        layers += [layer for layer in nets[key]["shares"] if layer not in layers]
    share_rows = [(layer, "via arrays" if "Via" in layer else "wires",
                   *[f"{nets[key]['shares'][layer]}%" if layer in nets[key]["shares"] else "-" for key in order])
                  for layer in layers]
    item_lines = []
    for name, net in order:
        for item in nets[(name, net)]["items"]:
            item_lines.append(f"{name} {net} {item['share']:6.1f}%  {item['kind']} on {item['layer']} at {item['where']}, "
                              f"{item['text']}")
    class_rows = []
    unprinted = []
    printed_classes = sorted({kind for key in order for kind in nets[key].get("classes", {})})
    for kind in printed_classes:
        found = [(nets[key]["classes"][kind]["share"], *key) for key in order if kind in nets[key].get("classes", {})]
        share, name, net = max(found)
        item = nets[(name, net)]["classes"][kind]
        class_rows.append((kind, name, net, f"{share:.1f}%", item["layer"], item["where"]))
    for kind in () if printed_classes else EM_CLASSES + tuple(sorted({item["kind"] for key in order for item in nets[key]["items"]} - set(EM_CLASSES))):
        found = [(item["share"], name, net, item) for name, net in order for item in nets[(name, net)]["items"]
                 if item["kind"] == kind]
        if not found and kind == "via array":
            share, layer, name, net = max((nets[(name, net)]["shares"][layer], layer, name, net) for name, net in order
                                          for layer in nets[(name, net)]["shares"] if "Via" in layer)
            class_rows.append((kind, name, net, f"{share}%", layer, "not printed; the layer's worst"))
            continue
        if not found:
            unprinted.append(kind)
            continue
        share, name, net, item = max(found, key=lambda entry: entry[0])
        class_rows.append((kind, name, net, f"{share:.1f}%", item["layer"], item["where"]))

    lines = heading(f"Supply EM ({run.tag()})")
    lines += ["From the printed output of ``scripts/check_em.py`` (it saves only the supply shapes it dumps): every "
              "VDD and VSS segment's current from the ir check, at the check's margin, against its derated share of "
              "the LEF limit. Shares are of that derated limit.", ""]
    lines += table(("Window", "Net", "Wire segments", "Via segments", "Over the limit", "Largest current"), rows)
    lines += ["Worst share of the derated limit per layer; on the cut layers every element is a via array:", ""]
    lines += table(("Layer", "Elements", *[f"{name} {net}" for name, net in order]), share_rows)
    lines += ["Worst printed element per class:", ""]
    lines += table(("Class", "Window", "Net", "Share", "Layer", "Where (um)"), class_rows)
    if unprinted:
        lines += [f"Not among the worst segments check_em prints per net: {', '.join(unprinted)}. It prints no "
                  f"per-class figure, so for these only the per-layer table above bounds them.", ""]
    lines += quoted("The worst segments it printed, window by window, and its verdict", item_lines + [result])
    over = sum(nets[key]["over"] for key in order)
    return lines, f"{over} segments over the limit; {result.split(':')[0]}"


# Clock insertion and trunk width

def read_insertion(path):
    found = {"worst": [], "unclocked": [], "unreached": [], "noclock": []}
    for line in read_text(path, "clock insertion log").splitlines():
        if not line.startswith("INSERTION "):
            continue
        words = line.split()[1:]
        kind = words[0] if words else ""
        if kind in ("worst", "unclocked", "unreached", "noclock"):
            found[kind].append(words[1:])
        elif kind == "registers" and len(words) == 4:
            found["all_registers"], found["no_clock"] = int(words[1]), int(words[3])
        elif kind in ("latest", "earliest") and len(words) == 3:
            found[kind] = (float(words[1]), words[2])
        elif kind == "origin" and len(words) == 3:
            found[kind] = (words[1], float(words[2]))
        elif kind == "sinks" and len(words) == 5:
            found["registers"], found["macros"] = int(words[2]), int(words[4])
        elif kind == "measured" and len(words) == 2:
            found["measured"] = int(words[1])
        elif kind == "spares" and len(words) == 2:
            found["spares"] = int(words[1])
        elif kind == "parasitics":
            found["parasitics"] = " ".join(words[1:])
        else:
            raise Missing(f"{shown(path)}: unparsed line {line}")
    for key in ("parasitics", "registers", "all_registers", "origin", "measured", "latest", "earliest"):
        if key not in found:
            raise Missing(f"{shown(path)} has no INSERTION {key} line")
    return found


def read_trunk(path):
    found = {"nets": [], "detached": [], "unruled": [], "unrouted": [], "rules": {}, "segments": [], "neighbours": []}
    last = None
    for line in read_text(path, "trunk trace log").splitlines():
        if not line.startswith("TRUNK "):
            continue
        words = line.split()[1:]
        kind, rest = words[0], words[1:]
        last = kind
        try:
            if kind == "units" and len(rest) == 1:
                found["units"] = float(rest[0])
            elif kind == "net" and len(rest) == 3:
                found["nets"].append((rest[0], int(rest[1]), rest[2]))
            elif kind in ("detached", "unruled", "unrouted") and rest:
                found[kind].append(rest[0])
            elif kind == "rule" and len(rest) == 6:
                found["rules"][(rest[0], rest[1])] = [int(value) for value in rest[2:]]
            elif kind in ("segment", "neighbour") and len(rest) == 6:
                found[f"{kind}s"].append((rest[0], rest[1], *[int(value) for value in rest[2:]]))
            elif kind in ("tree", "searched") and len(rest) == 1:
                found[kind] = int(rest[0])
            elif kind != "done":
                raise ValueError
        except ValueError:
            raise Missing(f"{shown(path)}: unparsed line {line}")
    if last != "done" or "units" not in found or "tree" not in found:
        raise Missing(f"{shown(path)} has no units, tree or closing done line")
    return found


# Measure every trunk segment's width and its nearest wire of another net, as check_trunk_width.py judges them
def measure_trunk(found):
    scale = 1.0 / found["units"]
    rule_of = {name: rule for name, _, rule in found["nets"]}
    by_layer = {}
    for wire in found["neighbours"] + found["segments"]:
        by_layer.setdefault(wire[1], []).append(wire)
    layers = {}
    for net, layer, x0, y0, x1, y1 in found["segments"]:
        entry = layers.setdefault(layer, {"segments": 0, "judged": 0, "wide": 0, "length": 0.0, "narrowest": None,
                                          "closest": None, "crowded": 0})
        entry["segments"] += 1
        entry["length"] += max(x1 - x0, y1 - y0) * scale
        width, spacing, minimum_width, _ = found["rules"].get((rule_of.get(net), layer), [0, 0, 0, 0])
        if minimum_width == 0:
            continue
        entry["judged"] += 1
        entry["rule"] = (width * scale, spacing * scale, minimum_width * scale)
        segment_width = min(x1 - x0, y1 - y0) * scale
        if segment_width >= FACTOR * minimum_width * scale - 1e-9:
            entry["wide"] += 1
        where = f"({x0 * scale:g}, {y0 * scale:g}) to ({x1 * scale:g}, {y1 * scale:g})"
        if entry["narrowest"] is None or segment_width < entry["narrowest"][0]:
            entry["narrowest"] = (segment_width, net, where)
        for other, _, a0, b0, a1, b1 in by_layer.get(layer, ()):
            if other == net:
                continue
            gap = math.hypot(max(a0 - x1, x0 - a1, 0), max(b0 - y1, y0 - b1, 0)) * scale
            if gap < spacing * scale:
                entry["crowded"] += 1
            if entry["closest"] is None or gap < entry["closest"][0]:
                entry["closest"] = (gap, other, net, f"({x0 * scale:g}, {y0 * scale:g})")
    return layers


def printed_block(lines, prefix, opener):
    blocks = []
    for line in lines:
        if not line.startswith(prefix):
            continue
        text = line[len(prefix):]
        if text.startswith(opener):
            blocks.append([])
        if blocks:
            blocks[-1].append(text)
    blocks = [block for block in blocks if "tests/cases/" not in block[0]]
    return blocks[-1] if blocks else None


def clock(run):
    problems = []
    insertion = trunk = layers = None
    try:
        insertion = read_insertion(run.own / "clock_insertion" / "insertion.log")
    except Missing as error:
        problems.extend(error.args)
    try:
        trunk = read_trunk(run.own / "trunk_width" / "trunk.log")
        layers = measure_trunk(trunk)
    except Missing as error:
        problems.extend(error.args)
    log = run.log_lines()
    insertion_printed = printed_block(log, "check_clock_insertion: ", "timing ")
    trunk_printed = printed_block(log, "check_trunk_width: ", "reading ")

    # Compare the printed verdicts with the saved results
    insertion_lines = []
    limit = (f"{LIMIT_NS:.4f}", "check_clock_insertion.py default")
    if insertion is not None and insertion_printed is not None:
        span = [text for text in insertion_printed if text.startswith("insertion from ")]
        insertion_lines = span + [text for text in insertion_printed if re.match(r"^(PASS|FAIL)[:,] ", text)]
        if not span or len(insertion_lines) == len(span):
            problems.append(f"{shown(run.log_path)}: check_clock_insertion printed no insertion span or no verdict")
        else:
            match = re.match(rf"^insertion from ({NUMBER}) ns to ({NUMBER}) ns against at most ({NUMBER}) ns", span[-1])
            if match:
                limit = (f"{float(match[3]):.4f}", "printed by check_clock_insertion")
            if not match or (f"{insertion['earliest'][0]:.3f}", f"{insertion['latest'][0]:.3f}") != (match[1], match[2]):
                problems.append(f"{shown(run.log_path)}: check_clock_insertion printed '{span[-1]}', which is not "
                                f"{shown(run.own / 'clock_insertion' / 'insertion.log')}")
    trunk_lines = []
    if trunk is not None and trunk_printed is not None:
        judged = [text for text in trunk_printed if text.startswith("judged ")]
        verdicts = [text for text in trunk_printed if re.match(r"^(PASS|FAIL)[:,] ", text)]
        trunk_lines = judged + verdicts
        match = re.match(r"^judged (\d+) segments against (\d+) nearby wires", judged[-1]) if judged else None
        if not match or not verdicts:
            problems.append(f"{shown(run.log_path)}: check_trunk_width printed no judged line or no verdict")
        elif (int(match[1]), int(match[2])) != (len(trunk["segments"]), len(trunk["neighbours"])):
            problems.append(f"{shown(run.log_path)}: check_trunk_width judged {match[1]} segments and {match[2]} wires, "
                            f"{shown(run.own / 'trunk_width' / 'trunk.log')} holds {len(trunk['segments'])} and "
                            f"{len(trunk['neighbours'])}")
        elif verdicts[-1].startswith("PASS") and any(entry["wide"] < entry["judged"] or entry["crowded"]
                                                     for entry in layers.values()):
            problems.append(f"{shown(run.log_path)}: check_trunk_width printed PASS, but its trunk log holds a narrow "
                            f"or crowded segment")
    if problems:
        raise Missing(*problems)

    lines = heading(f"Clock insertion and trunk width ({run.tag()})")
    latest, latest_pin = insertion["latest"]
    earliest, earliest_pin = insertion["earliest"]
    origin, origin_arrival = insertion["origin"]
    lines += [f"Insertion of ``core_clk`` from {code(origin)} (its own arrival {origin_arrival:.3f} ns) to "
              f"{insertion['registers']:,} register and {insertion['macros']} SRAM clock pins, slow corner, "
              f"parasitics {scrub(insertion['parasitics'])}; {insertion['measured']:,} pins measured, "
              f"{len(insertion['unreached'])} unreached, {len(insertion['unclocked'])} SRAM clock pins off core_clk, "
              f"{insertion['no_clock']} registers on no clock"
              + (f", {insertion['spares']} spare flops with tied clock pins set apart. " if insertion.get("spares") else ". ")
              + "From ``clock_insertion/insertion.log``:", ""]
    lines += table(("Insertion", "ns", "Pin"), [("earliest", f"{earliest:.4f}", code(earliest_pin)),
                                                 ("latest", f"{latest:.4f}", code(latest_pin)),
                                                 ("limit", *limit)]
                   + [(f"worst {index}", f"{float(value):.4f}", code(pin))
                      for index, (value, pin) in enumerate(insertion["worst"][:WORST_SINKS], start=1)])
    if insertion_lines:
        lines += quoted("check_clock_insertion printed", insertion_lines)
    else:
        lines += ["The log holds no output of check_clock_insertion.", ""]

    rule_names = sorted({rule for _, _, rule in trunk["nets"]})
    segments = sum(entry["segments"] for entry in layers.values())
    judged = sum(entry["judged"] for entry in layers.values())
    wide = sum(entry["wide"] for entry in layers.values())
    lines += [f"Trunk of ``core_clk``: {len(trunk['nets'])} of {trunk['tree']:,} clock tree nets carry the rule "
              f"{', '.join(code(name) for name in rule_names) or '(none)'}; {len(trunk['unruled'])} unruled, "
              f"{len(trunk['detached'])} detached, {len(trunk['unrouted'])} unrouted. From ``trunk_width/trunk.log``, "
              f"measured as check_trunk_width.py does: **{wide} of {judged} judged segments** ({segments} in all) "
              f"are at least {FACTOR:g} times their layer's minimum width.", ""]
    rows = []
    for layer, entry in sorted(layers.items()):
        rule = entry.get("rule")
        narrowest = entry["narrowest"]
        closest = entry["closest"]
        rows.append((layer, f"{rule[0]:g} / {rule[1]:g} (min {rule[2]:g})" if rule else "no rule",
                     f"{entry['wide']} / {entry['judged']}", f"{entry['length']:.1f}",
                     f"{narrowest[0]:g}, {code(narrowest[1])} at {narrowest[2].split(' to ')[0]}" if narrowest else "-",
                     f"{closest[0]:.3g}, {code(closest[1])} at {closest[3]}" if closest else "-", entry["crowded"]))
    lines += table(("Layer", "Width / spacing", "At width", "Length", "Narrowest", "Closest other net", "Too close"), rows)
    lines += ["Widths, spacings, lengths and gaps in um; at width is segments at the factor over those judged; too "
              "close counts pairs of a trunk segment and another net's wire under the rule's spacing.", ""]
    if trunk_lines:
        lines += quoted("check_trunk_width printed", trunk_lines)
    else:
        lines += ["The log holds no output of check_trunk_width.", ""]
    return lines, f"insertion {earliest:.3f} to {latest:.3f} ns, trunk {wide} of {judged} segments at width"


# Scan hold

def read_scan_hold(path):
    chains = {}
    if not path.is_file():
        raise Missing(f"{shown(path)} is missing (scan hold report)")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != SCAN_HOLD_HEADER:
            raise Missing(f"{shown(path)} does not start with the scan hold header")
        for number, row in enumerate(reader, start=2):
            try:
                chain, clock_name, scan_in, first, hold_in, scan_out, hold_out = row
                chains[int(chain)] = (clock_name, scan_in, first, float(hold_in), scan_out, float(hold_out))
            except ValueError:
                raise Missing(f"{shown(path)} line {number} is not a chain row: {','.join(row)}")
    if not chains:
        raise Missing(f"{shown(path)} holds no chain")
    return chains


def scan_hold(run):
    problems = []
    corners = {}
    printed = []
    for corner in SCAN_HOLD_CORNERS:
        try:
            chains = read_scan_hold(run.flow / "reports" / f"scan_hold_{corner}.csv")
            log = run.flow / "logs" / f"scan_hold_{corner}.log"
            worst_lines = [line.strip() for line in read_text(log, "scan hold log").splitlines()
                           if line.startswith("scan hold: worst ")]
            if not worst_lines:
                raise Missing(f"{shown(log)} has no 'scan hold: worst' line")
            match = re.match(rf"^scan hold: worst ({NUMBER}) ns at (\S+) on the (.+)$", worst_lines[-1])
            worst = min(min(entry[3], entry[5]) for entry in chains.values())
            if not match or match[2] != corner or f"{worst:.3f}" != f"{float(match[1]):.3f}":
                raise Missing(f"{shown(log)} prints '{worst_lines[-1]}', which is not its report's worst {worst:.3f} ns "
                              f"at {corner}")
        except Missing as error:
            problems.extend(error.args)
            continue
        corners[corner] = chains
        printed.append(worst_lines[-1])
    if len(corners) == len(SCAN_HOLD_CORNERS):
        reference = corners[SCAN_HOLD_CORNERS[0]]
        for corner, chains in corners.items():
            if {number: entry[:3] + entry[4:5] for number, entry in chains.items()} != \
                    {number: entry[:3] + entry[4:5] for number, entry in reference.items()}:
                problems.append(f"the scan hold reports of {SCAN_HOLD_CORNERS[0]} and {corner} list different chains")
    if problems:
        raise Missing(*problems)

    reference = corners[SCAN_HOLD_CORNERS[0]]
    rows = [(number, entry[0], code(entry[1]), code(entry[2]),
             *[f"{corners[corner][number][3]:.3f}" for corner in SCAN_HOLD_CORNERS], code(entry[4]),
             *[f"{corners[corner][number][5]:.3f}" for corner in SCAN_HOLD_CORNERS])
            for number, entry in sorted(reference.items())]
    lines = heading(f"Scan hold ({run.tag()})")
    lines += [f"Hold slack in shift mode on the sign-off extraction, from ``reports/scan_hold_<corner>.csv``: each "
              f"chain's first flop from its scan-in port, and its scan-out port (ns).", ""]
    lines += table(("Chain", "Clock", "Scan-in", "First flop", *[f"In, {corner.split('_')[0]}" for corner in SCAN_HOLD_CORNERS],
                    "Scan-out", *[f"Out, {corner.split('_')[0]}" for corner in SCAN_HOLD_CORNERS]), rows)
    worst_rows = []
    summary = []
    for corner in SCAN_HOLD_CORNERS:
        chains = corners[corner]
        number = min(chains, key=lambda key: chains[key][3])
        out_number = min(chains, key=lambda key: chains[key][5])
        worst_rows.append((corner, f"{chains[number][3]:.3f}", f"chain {number}, {code(chains[number][2])}",
                           f"{chains[out_number][5]:.3f}", f"chain {out_number}, {code(chains[out_number][4])}"))
        summary.append(f"first flop {chains[number][3]:.3f} ns at {corner}")
    lines += table(("Corner", "Worst first flop", "Where", "Worst scan-out", "Where"), worst_rows)
    lines += quoted("report_scan_hold.tcl printed", printed)
    return lines, ", ".join(summary)


SECTIONS = (("verdicts", verdicts), ("timing paths", timing), ("slew, capacitance, fanout", electrical),
            ("IR drop", ir), ("supply EM", em), ("clock insertion and trunk width", clock), ("scan hold", scan_hold))


def write_excerpts(args):
    run = Run(args)
    body = []
    problems = []
    for title, section in SECTIONS:
        try:
            lines, summary = section(run)
        except Missing as error:
            say(f"{title}: MISSING, {len(error.args)} {'problem' if len(error.args) == 1 else 'problems'}")
            problems += [f"{title}: {problem}" for problem in error.args]
            continue
        say(f"{title}: {summary}")
        body += lines
    if problems:
        for problem in problems:
            say(f"  {problem}")
        say(f"FAIL: {len(problems)} {'problem' if len(problems) == 1 else 'problems'} with the inputs; "
            f"{shown(args.out)} not written")
        return 1

    title = f"Report excerpts of {run.name} (commit {run.commit})"
    lines = heading(title, "=")
    lines += [f"Short excerpts of {run.name}'s sign-off for the release record: the whole run "
              f"(FFT power window) and the power and IR run over the estimator window, the project's own checks and "
              f"the scan hold reports. Written by ``scripts/report_excerpts.py`` from:", ""]
    lines += [f"- full run ``{shown(run.folders['full'])}``, est run ``{shown(run.folders['est'])}``",
              f"- own checks ``{shown(run.own)}``, flow ``{shown(run.flow)}``",
              f"- printed output ``{shown(run.log_path)}``", ""]
    lines += body
    while lines and not lines[-1]:
        lines.pop()
    out = Path(args.out)
    if not out.parent.is_dir():
        say(f"FAIL: the folder of {shown(out)} does not exist")
        return 1
    temporary = out.with_name(out.name + ".partial")
    temporary.write_text("\n".join(lines) + "\n")
    os.replace(temporary, out)
    say(f"wrote {shown(out)}, {len(lines)} lines")
    return 0


# Self-test run folders

def fake_path(start, end, group, kind, slack, stages):
    check = "setup" if kind == "max" else "hold"
    lines = [f"Startpoint: {start}", "            (rising edge-triggered flip-flop clocked by core_clk)",
             f"Endpoint: {end}", "          (rising edge-triggered flip-flop clocked by core_clk)",
             f"Path Group: {group}", f"Path Type: {kind}", "",
             "Fanout       Cap      Slew     Delay      Time   Description", "-" * 85,
             "                              0.0000    0.0000   clock core_clk (rise edge)",
             "                              0.0000    0.0000   clock source latency",
             "     2  244.0250    0.3980    0.2974    0.2974 ^ core_clk (in)",
             "     1   24.6126    0.1067    0.1368    0.4342 ^ pad_core_clk/p2c (sg13g2_IOPadIn)",
             "     1   38.1443    0.0377    0.1366    0.5708 ^ core_clk_trunk0/X (sg13g2_buf_16)",
             f"                    0.0370    0.0031    0.5739 ^ {start}/CLK (sg13g2_sdfrbpq_1)"]
    time = 0.5739
    for stage in range(stages):
        time += 0.1
        lines.append(f"     1   11.2663    0.0976    0.1000 {time:9.4f} v _{stage:06d}_/Y (sg13g2_inv_1)")
    arrival = time + 0.001
    lines += [f"                    0.2034    0.0010 {arrival:9.4f} ^ {end}/D (sg13g2_sdfrbpq_1)",
              f"                                     {arrival:9.4f}   data arrival time", ""]
    required = arrival + slack if kind == "max" else arrival - slack
    lines += ["                              8.3330    8.3330   clock core_clk (rise edge)",
              "     2  194.7150    0.3215    0.2181    8.5511 ^ core_clk (in)",
              "     1   24.6126    0.1047    0.1237    8.6748 ^ pad_core_clk/p2c (sg13g2_IOPadIn)",
              f"                    0.0359    0.0017    8.6765 ^ {end}/CLK (sg13g2_sdfrbpq_1)",
              "                             -0.2500    8.4265   clock uncertainty",
              f"                             -0.3781    8.0484   library {check} time",
              f"                                     {required:9.4f}   data required time", "-" * 85,
              f"                                     {slack:9.4f}   slack (MET)", "", ""]
    return lines


def fake_limit_report(title, header, rows):
    lines = [title, "", header, "-" * 72, rows[0], ""]
    if "VIOLATED" in rows[0]:
        lines += [title, "", header, "-" * 72, *rows, ""]
    return "\n".join(lines) + "\n"


def build_fake_run(folder):
    slacks = {"slow_1p08V_125C": (0.2104, 0.1862), "typ_1p20V_25C": (3.3079, 0.1072), "fast_1p32V_m40C": (5.0212, 0.0301)}
    windows = {"full": (867736.0, 877736.0), "est": (902575.0, 912575.0)}
    for which in ("full", "est"):
        run = folder / "signoff" / which
        figures = {"power_mw": 107.9 if which == "full" else 87.9, "ir_drop_pct": 0.48}
        checks = {"power": {"status": "pass", "items": [{"name": "annotated", "status": "pass", "text": "100 %"}],
                            "notes": [f"activity is counted from {windows[which][0]:g} to {windows[which][1]:g} ns of "
                                      f"the run's 1.12194e+06"]},
                  "ir": {"status": "pass", "notes": [], "items": [
                      {"name": "drop/VSS", "status": "pass", "text": "0.48 % (at most 1.6), 5.75 mV at clkbuf_a (10, 20)"},
                      {"name": "drop/VDD", "status": "pass", "text": "0.40 % (at most 1.6), 4.86 mV at hold_a (30, 40)"}]}}
        if which == "full":
            for mode in MODES:
                for corner in CORNERS:
                    figures[f"setup_slack_{mode}_{corner}_ns"] = slacks[corner][0]
                    figures[f"hold_slack_{mode}_{corner}_ns"] = slacks[corner][1]
            figures.update(setup_slack_ns=0.2104, hold_slack_ns=0.0301)
            checks["electrical"] = {"status": "pass", "notes": ["pad pins face the board"], "items": [
                {"name": f"{kind}/{mode}/{corner}", "status": "pass", "text": "0 pins over; worst u_buffer/X 6 (at most 8)"}
                for _, kind, _, _ in LIMIT_CHECKS for mode in MODES for corner in CORNERS]}
            checks["routing"] = {"status": "open", "notes": [], "items": [
                {"name": "top_layer", "status": "fail", "text": "2 nets above Metal5", "pending": "tool: bond pad nets"}]}
        report = {"version": "test", "name": "prx_chip", "verdict": "OPEN" if which == "full" else "PARTIAL",
                  "release": False, "not_run": [] if which == "full" else ["lock", "design"], "figures": figures,
                  "checks": checks}
        run.mkdir(parents=True)
        (run / "report.json").write_text(json.dumps(report, indent=1))

        # Write the solver's logs and voltages of both rails
        (run / "ir").mkdir()
        for rail, supply, worst in (("VDD", 1.2, 0.004859), ("VSS", 0.0, 0.005752)):
            (run / "ir" / f"{rail}.log").write_text(
                f"########## IR report #################\nNet              : {rail}\n"
                f"Supply voltage   : {supply:.2e} V\nAverage IR drop  : 3.71e-03 V\n"
                f"Worstcase IR drop: {worst:.2e} V\nPercentage drop  : {worst / 1.2 * 100:.2f} %\nSCRIPT FINISHED\n")
            sign = -1 if rail == "VDD" else 1
            rows = [",".join(VOLTAGE_HEADER)] + [f"cell_{index},{rail},Metal1,{100 + index}.5,{200 + index}.25,"
                                                 f"{supply + sign * worst * (1 - index / 10):.6f}" for index in range(5)]
            (run / "ir" / f"{rail}.voltage.csv").write_text("\n".join(rows) + "\n")

    # Write the timing reports of every mode and corner
    for mode in MODES:
        for corner in CORNERS:
            timing_folder = folder / "signoff" / "full" / "timing" / mode / corner
            timing_folder.mkdir(parents=True)
            setup, hold = slacks[corner]
            (timing_folder / "setup.rpt").write_text("\n".join(
                fake_path("u_reset.stage2", "u_count[1]", "asynchronous", "max", setup + 4.0, 6)
                + fake_path("u_core.u_launch$_DFF_P_", "u_core.u_capture[3]$_DFF_P_", "core_clk", "max", setup, 20)))
            (timing_folder / "hold.rpt").write_text("\n".join(
                fake_path("u_core.u_first$_DFF_P_", "u_core.u_second$_DFF_P_", "core_clk", "min", hold, 1)))
            (timing_folder / "max_slew.rpt").write_text(fake_limit_report(
                "max slew", "Pin                                        Limit        Slew       Slack",
                ["pad_irq/pad                             1.200000    3.748691   -2.548691 (VIOLATED)",
                 "pad_host_dout0/pad                      1.200000    3.748679   -2.548679 (VIOLATED)"]))
            (timing_folder / "max_capacitance.rpt").write_text(fake_limit_report(
                "max capacitance", "Pin                                        Limit         Cap       Slack",
                ["u_buffer/X                          300.000000  120.000000  180.000000 (MET)"]))
            (timing_folder / "max_fanout.rpt").write_text(fake_limit_report(
                "max fanout", "Pin                                   Limit Fanout  Slack",
                ["u_buffer/X                                8     13     -5 (VIOLATED)",
                 "u_core.u_pointer[3]$_DFF_PN0_/Q      8      9        (VIOLATED)"]))

    # Write the own checks' saved results
    own = folder / "own"
    (own / "clock_insertion").mkdir(parents=True)
    (own / "clock_insertion" / "insertion.log").write_text(
        "OpenROAD test\nINSERTION parasitics from build/signoff/full/parasitics/slow_1p08V_125C.spef\n"
        "INSERTION sinks registers 40 macros 2\nINSERTION registers 42 unclocked 0\n"
        "INSERTION origin pad_core_clk/pad 0.297448\nINSERTION worst 3.2175 u_core.u_far$_DFF_P_/CLK\n"
        "INSERTION worst 3.1000 u_core.u_next$_DFF_P_/CLK\nINSERTION latest 3.2175 u_core.u_far$_DFF_P_/CLK\n"
        "INSERTION earliest 2.4704 u_core.u_near$_DFF_P_/CLK\nINSERTION measured 42\n")
    (own / "trunk_width").mkdir(parents=True)
    (own / "trunk_width" / "trunk.log").write_text(
        "OpenROAD test\nTRUNK units 1000\nTRUNK net core_clk_in 0 core_clk_trunk\nTRUNK net core_clk_trunk0_net 1 core_clk_trunk\n"
        "TRUNK tree 12\nTRUNK rule core_clk_trunk Metal2 400 420 200 210\nTRUNK rule core_clk_trunk Metal3 400 420 200 210\n"
        "TRUNK segment core_clk_in Metal2 1296280 2203000 1296680 2217800\n"
        "TRUNK segment core_clk_trunk0_net Metal3 1288600 2064520 1297640 2064920\n"
        "TRUNK neighbour net24062 Metal2 1290620 1838660 1298980 1838860\nTRUNK searched 300\nTRUNK done\n")

    # Write the scan hold reports and logs
    reports, logs = folder / "flow" / "reports", folder / "flow" / "logs"
    reports.mkdir(parents=True)
    logs.mkdir(parents=True)
    for corner, (first, second) in (("fast_1p32V_m40C", (0.136, 0.043)), ("slow_1p08V_125C", (0.918, 0.494))):
        (reports / f"scan_hold_{corner}.csv").write_text(
            ",".join(SCAN_HOLD_HEADER) + f"\n0,core_clk,afe_data[1],u_core.u_head$_DFF_P_,{first:.3f},host_dout[0],2.903\n"
            f"1,afe_clk,afe_data[0],u_core.u_capture.data_in[2]$_DFF_PN0_,{second:.3f},host_dout[10],2.393\n")
        (logs / f"scan_hold_{corner}.log").write_text(f"scan hold: worst {second:.3f} ns at {corner} on the sign-off extraction\n")

    # Write the printed output of make signoff
    printed = [f"signoff 1.6d: prx_chip (block, ihp-sg13g2); logs in {folder / 'signoff' / 'full'}",
               "SIGNOFF OPEN prx_chip (not signed off): 3 passed; open: routing",
               f"signoff 1.6d: prx_chip (block, ihp-sg13g2); logs in {folder / 'signoff' / 'est'}",
               "SIGNOFF PARTIAL prx_chip (not signed off): 2 passed; not run: lock, design",
               "own-checks: supply EM", "check_em: limits from sg13g2_tech.lef: Metal1 1, Via1 0.4, TopMetal1 15"]
    for which in ("full", "est"):
        name = WINDOWS[which][0]
        printed.append(f"check_em: {name} window: {windows[which][0]:g} ns to {windows[which][1]:g} ns, "
                       f"from build/signoff/{which}/report.json")
        for net in RAILS:
            printed += [f"check_em: {name} {net}: 447849 segments, the largest current 15.51 mA",
                        f"check_em: {name} {net}: judged 397160 wire and 49167 via segments in 77.3 s; 0 over the limit",
                        f"check_em: {name} {net}: worst share of the limit, Metal1 75%, Via1 8%, TopMetal1 13%",
                        f"check_em: {name} {net}: worst rail, 75.4% of the limit: rail on Metal1 at (2191.61, 1115.1) "
                        f"to (2191.87, 1115.1), 0.1062 mA in 0.44 um, 0.302 mA/um at 1.25 times, allowed 0.4 mA/um",
                        f"check_em: {name} {net}: worst via array, 8.0% of the limit: via array on Via1 at "
                        f"(2191.7, 1115.1), 0.1 mA in 2 segments over 4 cuts, 0.031 mA a cut at 1.25 times, "
                        f"allowed 0.16 mA a cut",
                        f"check_em: {name} {net}: left out, in pins only: Metal2 6",
                        f"check_em:    75.4% of the limit: rail on Metal1 at (2191.61, 1115.1) to (2191.87, 1115.1), "
                        f"0.1062 mA in 0.44 um, 0.302 mA/um at 1.25 times, allowed 0.4 mA/um",
                        f"check_em:     8.0% of the limit: via array on Via1 at (2191.7, 1115.1), 0.1 mA in 2 segments "
                        f"over 4 cuts, 0.031 mA a cut at 1.25 times, allowed 0.16 mA a cut"]
    printed += ["check_em: PASS: every supply segment stays under 40% of the LEF limit at 1.25 times the current of the "
                "fft and est windows",
                "check_clock_insertion: timing build/flow/final/prx_chip.odb with spef parasitics",
                "check_clock_insertion: insertion from 2.470 ns to 3.217 ns against at most 3.500 ns",
                "check_clock_insertion: PASS: every core_clk register and SRAM clock pin is reached within 3.217 ns",
                "check_trunk_width: reading build/flow/final/prx_chip.odb",
                "check_trunk_width: judged 2 segments against 1 nearby wires of 300 other nets; trunk length Metal2 14.8 um",
                "check_trunk_width: PASS: every trunk segment is at least 2 times its layer's minimum width"]
    (folder / "make_signoff.log").write_text("\n".join(printed) + "\n")


# Damage one copy of the fake run in each way that must stop the excerpts
def remove_hold_report(folder):
    (folder / "signoff" / "full" / "timing" / "shift" / "fast_1p32V_m40C" / "hold.rpt").unlink()


def remove_figures(folder):
    path = folder / "signoff" / "full" / "report.json"
    data = json.loads(path.read_text())
    del data["figures"]
    path.write_text(json.dumps(data))


def cut_em_window(folder):
    path = folder / "make_signoff.log"
    path.write_text("\n".join(line for line in path.read_text().splitlines() if "check_em: est VSS" not in line) + "\n")


def spoil_scan_hold(folder):
    path = folder / "flow" / "reports" / "scan_hold_slow_1p08V_125C.csv"
    path.write_text(path.read_text().replace("0.918", "n/a"))


def self_test():
    cases = (("the good run", None, 0), ("a missing shift hold.rpt", remove_hold_report, 1),
             ("a report.json without figures", remove_figures, 1), ("a log without est VSS of check_em", cut_em_window, 1),
             ("an unparsed scan hold value", spoil_scan_hold, 1))
    outcomes = []
    with tempfile.TemporaryDirectory(prefix="report_excerpts_") as temporary:
        good = Path(temporary) / "good"
        say("self-test: building a fake run folder and four damaged copies")
        build_fake_run(good)
        for name, damage, expected in cases:
            folder = good
            if damage is not None:
                folder = Path(temporary) / damage.__name__
                shutil.copytree(good, folder)
                damage(folder)
            out = Path(temporary) / f"{folder.name}.rst"
            command = [sys.executable, str(Path(__file__).resolve()), "--run", "rT", "--commit", "0000000",
                       "--full", str(folder / "signoff" / "full"), "--est", str(folder / "signoff" / "est"),
                       "--own", str(folder / "own"), "--flow", str(folder / "flow"), "--log", str(folder / "make_signoff.log"),
                       "--out", str(out)]
            result = subprocess.run(command, capture_output=True, text=True)
            written = out.is_file()
            passed = result.returncode == expected and written == (expected == 0)
            if passed and expected == 0:
                text = out.read_text()
                passed = all(mark in text for mark in ("u_core.u_capture[3]$_DFF_P_", "rT, commit 0000000", "75.4%",
                                                        "3.2175", "0.043"))
            reason = next((line.strip() for line in result.stdout.splitlines() if line.startswith("report_excerpts:   ")), "")
            say(f"self-test: {name}: exit {result.returncode}, {'written' if written else 'not written'} "
                f"({'as expected' if passed else 'NOT as expected'}){': ' + reason if reason else ''}")
            if not passed and expected == 0:
                print(result.stdout + result.stderr)
            outcomes.append(passed)
    say(f"self-test: {'PASS' if all(outcomes) else 'FAIL'}: {sum(outcomes)} of {len(outcomes)} cases as expected")
    return 0 if all(outcomes) else 1


HELP = """\
Writes one reStructuredText file of short excerpts from a finished sign-off:
the verdicts, the worst setup and hold paths, slew, capacitance and fanout,
IR drop and supply EM in both power windows, the core_clk insertion and trunk,
and the scan hold of each chain. Any missing file, report section or
unparsed line stops it with exit 1, and then nothing is written.

check_em.py, check_clock_insertion.py and check_trunk_width.py print their
verdicts, so --log takes the printed output of make signoff (or of make
own-checks); the sign-off verdict lines are taken from it as well.
"""


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", help="run name, such as r23")
    parser.add_argument("--commit", help="commit the run was built from")
    parser.add_argument("--full", help="whole sign-off run folder (build/signoff/full)")
    parser.add_argument("--est", help="power and IR run over the estimator window (build/signoff/est)")
    parser.add_argument("--own", help="own checks' output folder (build/own)")
    parser.add_argument("--flow", help="flow build folder with reports and logs (build/flow)")
    parser.add_argument("--log", "--em-log", dest="log", help="printed output of make signoff, or of make own-checks")
    parser.add_argument("--out", help="excerpt file to write, such as runs/r23_report_excerpts.rst")
    parser.add_argument("--self-test", action="store_true", help="require a fake run to pass and damaged copies to fail")
    args = parser.parse_args()

    if args.self_test:
        return self_test()
    absent = [f"--{name}" for name in ("run", "commit", "full", "est", "own", "flow", "log", "out") if not getattr(args, name)]
    if absent:
        parser.error(f"missing {' '.join(absent)}")
    return write_excerpts(args)


if __name__ == "__main__":
    sys.exit(main())
