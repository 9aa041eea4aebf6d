#!/usr/bin/env python3
"""Spare cell check of prx_chip"""

import argparse
import collections
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path("build/own/spares")
SCRIPT = Path("scripts/check_spares.tcl")
SETTINGS = Path("flow/settings.tcl")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
FLOPS = ("sg13g2_sdf", "sg13g2_df")
USED_HEADER = ["logic", "instance", "cell", "x_um", "y_um"]

HELP = """\
Reads a placed or routed database and the spare plan that the flow's spare
stage wrote. Every planned spare must be in the database, FIRM at its planned
place and orientation inside the core, and of its planned cell; every cluster
must hold the same cells. The combinational spares, the ties and the tie nets
must be dont_touch and the flops must not be, and no tie may drive more than
the flow's tie fanout. Every
input of a spare must be on a net driven by a tie cell of its own cluster and
holding only that cluster's spares, so that no spare is in a scan chain, a
clock tree or the design's logic; every output must be unconnected. No spare
may be on a clock net or in the scan chain listing. Every other standard cell
(fill and decap aside) must lie within the plan's reach of a cluster centre.
The check prints the plan's figures: clusters, cells by type, area, and its
shares of the standard-cell area and of the core.

After a metal-only revision, --used names the spares that it connected as
logic (the listing with the header logic,instance,cell,x_um,y_um). A listed
spare must be planned, of the listed cell, and held to its plan as any other
spare, but instead of being tied it must drive at least one load and have no
input floating. A used flop keeps SCD and SCE on a tie of its own cluster
and has CLK on a clock net. A spare that is not listed is held to every rule
above.
"""


class CannotRun(Exception):
    pass


def say(message):
    print(f"check_spares: {message}", flush=True)


def setting(name):
    text = (ROOT / SETTINGS).read_text()
    found = re.search(rf"^set {name} (\S+)$", text, re.M)
    if not found:
        raise CannotRun(f"{SETTINGS} sets no {name}")
    return found.group(1)


def trace(database, definition, folder, timeout, keep=None):
    if shutil.which("openroad") is None:
        raise CannotRun("openroad is not on PATH")
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if name not in os.environ:
            raise CannotRun(f"{name} is not set")
    folder.mkdir(parents=True, exist_ok=True)
    threads = os.environ.get("OWN_THREADS", "2")
    environment = dict(os.environ, SPARE_DB=str(database or ""), SPARE_DEF=str(definition or ""), SPARE_KEEP=str(keep or ""),
                       THREADS=threads)
    log = folder / "spares.log"
    say(f"reading {database or definition}, log in {log}")
    begin = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", threads, str(ROOT / SCRIPT)],
                                    cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"openroad timed out after {timeout} s, see {log}")
    text = log.read_text(errors="replace")
    lines = [line.split()[1:] for line in text.splitlines() if line.startswith("SPARE ")]
    if result.returncode != 0 or not lines or lines[-1] != ["done"]:
        tail = "\n    ".join(text.strip().splitlines()[-5:])
        raise CannotRun(f"openroad failed (exit {result.returncode}), see {log}:\n    {tail}")
    say(f"read in {time.time() - begin:.1f} s")

    found = {"insts": {}, "pins": collections.defaultdict(list), "nets": {}, "members": collections.defaultdict(list),
             "cells": []}
    for words in lines:
        kind, rest = words[0], words[1:]
        try:
            if kind == "units" and len(rest) == 1:
                found["units"] = float(rest[0])
            elif kind == "core" and len(rest) == 4:
                found["core"] = [int(value) for value in rest]
            elif kind == "cell" and len(rest) == 4:
                found["cells"].append([int(value) for value in rest])
            elif kind == "inst" and len(rest) == 11:
                found["insts"][rest[0]] = {"cell": rest[1], "status": rest[2], "orient": rest[3],
                                           "box": [int(value) for value in rest[4:8]],
                                           "origin": (int(rest[8]), int(rest[9])), "kept": rest[10] == "1"}
            elif kind == "pin" and len(rest) == 4:
                found["pins"][rest[0]].append((rest[1], rest[2], None if rest[3] == "-" else rest[3]))
            elif kind == "net" and len(rest) == 4:
                found["nets"][rest[0]] = {"type": rest[1], "ports": int(rest[2]), "kept": rest[3] == "1"}
            elif kind == "member" and len(rest) == 5:
                found["members"][rest[0]].append(tuple(rest[1:]))
            elif kind == "cells" and len(rest) == 1:
                found["cell_count"] = int(rest[0])
            elif kind != "done":
                raise ValueError
        except ValueError:
            raise CannotRun(f"unparsed line in {log}: SPARE {' '.join(words)}")
    for key in ("units", "core", "cell_count"):
        if key not in found:
            raise CannotRun(f"{log} has no {key} line")
    if found["cell_count"] != len(found["cells"]):
        raise CannotRun(f"{log} lists {len(found['cells'])} cells, not {found['cell_count']}")
    return found


def read_plan(path):
    if not path.is_file():
        raise CannotRun(f"{path} does not exist; the flow's spare stage writes it")
    plan = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split(",")[:3] != ["cluster", "instance", "cell"]:
        raise CannotRun(f"{path} has no cluster,instance,cell header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) < 3 or not fields[0].isdigit():
            raise CannotRun(f"{path} line {number} is not a plan row: {line}")
        if len(fields) < 6:
            raise CannotRun(f"{path} line {number} has no place and orientation: {line}")
        plan[fields[1]] = {"cluster": int(fields[0]), "cell": fields[2], "x": float(fields[3]), "y": float(fields[4]),
                           "orient": fields[5]}
    if not plan:
        raise CannotRun(f"{path} plans no spare")
    return plan


def read_used(path):
    if not path.is_file():
        raise CannotRun(f"{path} does not exist; the revision's patch stage writes it")
    used = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split(",") != USED_HEADER:
        raise CannotRun(f"{path} has no {','.join(USED_HEADER)} header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            if len(fields) != len(USED_HEADER) or not all(fields[:3]):
                raise ValueError
            float(fields[3]), float(fields[4])
        except ValueError:
            raise CannotRun(f"{path} line {number} is not a listing row: {line}")
        if fields[1] in used:
            raise CannotRun(f"{path} line {number} lists {fields[1]} a second time")
        used[fields[1]] = {"logic": fields[0], "cell": fields[2]}
    if not used:
        raise CannotRun(f"{path} lists no spare")
    return used


def judge_used(name, cluster, found, plan):
    problems = []
    flop = found["insts"][name]["cell"].startswith(FLOPS)
    for pin, direction, net in found["pins"][name]:
        members = found["members"][net] if net else []
        if direction == "OUTPUT":
            if not any(inst != name and way == "INPUT" for inst, _, way, _ in members):
                problems.append(f"{name}/{pin} is used but drives no load")
            continue
        if net is None:
            problems.append(f"{name}/{pin} is left floating")
            continue

        # Scan pins of a used flop stay tied
        if flop and pin in ("SCD", "SCE"):
            drivers = [(inst, cell) for inst, _, way, cell in members if way == "OUTPUT"]
            if len(drivers) != 1 or drivers[0][1] not in TIES or plan.get(drivers[0][0], {}).get("cluster") != cluster:
                problems.append(f"{name}/{pin} is on {net}, not on a tie of cluster {cluster}")
        if flop and pin == "CLK" and found["nets"][net]["type"] != "CLOCK":
            problems.append(f"{name}/CLK is on {net}, which is not a net of the clock tree")
    return problems


def read_chains(path):
    if not path.is_file():
        raise CannotRun(f"{path} does not exist; the flow's stitch stage writes it")
    names = set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            raise CannotRun(f"{path}: unparsed line '{line}'")
        names.add(fields[1])
    return names


def judge(found, plan, chained, limit_um, fanout, used=None):
    used = used or {}
    scale = 1.0 / found["units"]
    problems = []
    insts = found["insts"]

    # Presence, cell and placement
    x0, y0, x1, y1 = found["core"]
    for name, entry in sorted(plan.items()):
        inst = insts.get(name)
        if inst is None:
            problems.append(f"{name} ({entry['cell']}, cluster {entry['cluster']}) is missing")
            continue
        if inst["cell"] != entry["cell"]:
            problems.append(f"{name} is a {inst['cell']}, planned as {entry['cell']}")
        if inst["status"] != "FIRM":
            problems.append(f"{name} is {inst['status']}, not FIRM")
        x, y = (value * scale for value in inst["origin"])
        if abs(x - entry["x"]) > 0.001 or abs(y - entry["y"]) > 0.001 or inst["orient"] != entry["orient"]:
            problems.append(f"{name} stands at ({x:.3f}, {y:.3f}) um {inst['orient']}, planned at "
                            f"({entry['x']:.3f}, {entry['y']:.3f}) um {entry['orient']}")
        flop = inst["cell"].startswith(FLOPS)
        if inst["kept"] == flop:
            problems.append(f"{name} is {'marked' if flop else 'not marked'} dont_touch")
        a0, b0, a1, b1 = inst["box"]
        if a0 < x0 or b0 < y0 or a1 > x1 or b1 > y1:
            problems.append(f"{name} lies outside the core")
    for name in sorted(set(insts) - set(plan)):
        problems.append(f"{name} ({insts[name]['cell']}) is a spare that the plan does not list")

    # Used spares against the plan
    for name, entry in sorted(used.items()):
        if name not in plan:
            problems.append(f"{name} is used for {entry['logic']}, but the plan has no such spare")
            continue
        cell = insts[name]["cell"] if name in insts else plan[name]["cell"]
        if cell != entry["cell"]:
            problems.append(f"{name} is a {cell}, listed as used as a {entry['cell']}")

    # Every cluster holds the same cells
    contents = collections.defaultdict(collections.Counter)
    for name, entry in plan.items():
        contents[entry["cluster"]][entry["cell"]] += 1
    reference = collections.Counter(contents[min(contents)])
    for cluster, cells in sorted(contents.items()):
        if cells != reference:
            problems.append(f"cluster {cluster} plans {dict(cells)}, not the cells of cluster {min(contents)}")

    # Unused inputs on their own cluster's ties, unused outputs unconnected
    for name in sorted(set(plan) & set(insts)):
        cluster = plan[name]["cluster"]
        tie = insts[name]["cell"] in TIES
        if name in chained:
            problems.append(f"{name} is in the scan chain listing")
        if name in used and not tie:
            problems += judge_used(name, cluster, found, plan)
            continue
        for pin, direction, net in found["pins"][name]:
            if net is None:
                if direction == "INPUT":
                    problems.append(f"{name}/{pin} is left floating")
                continue
            info = found["nets"].get(net)
            if info is None:
                raise CannotRun(f"net {net} of {name}/{pin} was not listed")
            members = found["members"][net]
            if info["type"] == "CLOCK":
                problems.append(f"{name}/{pin} is on the clock net {net}")
            if info["ports"]:
                problems.append(f"{name}/{pin} is on {net}, which reaches a port")
            strangers = [f"{inst}/{other}" for inst, other, _, _ in members
                         if inst not in plan or plan[inst]["cluster"] != cluster]
            if strangers:
                problems.append(f"{name}/{pin} is on {net} with {', '.join(strangers[:3])}, outside cluster {cluster}")
            if not info["kept"]:
                problems.append(f"{name}/{pin} is on {net}, which is not dont_touch")
            if tie and direction == "OUTPUT":
                loads = sum(1 for member in members if member[2] == "INPUT")
                if loads > fanout:
                    problems.append(f"tie {name} drives {loads} pins on {net}, over the fanout limit of {fanout}")
            if direction == "OUTPUT" and not tie and len(members) > 1:
                problems.append(f"{name}/{pin} drives {net}, but spare outputs stay unconnected")
            if direction == "INPUT":
                drivers = [inst for inst, _, way, cell in members if way == "OUTPUT" and cell in TIES]
                if len(drivers) != 1 or sum(1 for member in members if member[2] == "OUTPUT") != 1:
                    problems.append(f"{name}/{pin} is on {net}, which no single tie cell drives")
        if tie:
            outputs = [net for _, direction, net in found["pins"][name] if direction == "OUTPUT"]
            if not outputs or outputs[0] is None:
                problems.append(f"tie {name} drives nothing")

    # Reach from every other cell to the nearest cluster centre
    boxes = collections.defaultdict(list)
    for name in set(plan) & set(insts):
        boxes[plan[name]["cluster"]].append(insts[name]["box"])
    centres = []
    for cluster, members in sorted(boxes.items()):
        centres.append(((min(box[0] for box in members) + max(box[2] for box in members)) / 2,
                        (min(box[1] for box in members) + max(box[3] for box in members)) / 2))
    furthest = (0.0, None)
    for a0, b0, a1, b1 in found["cells"]:
        x, y = (a0 + a1) / 2, (b0 + b1) / 2
        nearest = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        if nearest > furthest[0]:
            furthest = (nearest, (x, y))
    distance_um = furthest[0] * scale
    if not found["cells"]:
        problems.append("the design has no standard cell beside the spares")
    elif distance_um > limit_um:
        x, y = furthest[1]
        problems.append(f"the cell at ({x * scale:.1f}, {y * scale:.1f}) um lies {distance_um:.1f} um from the nearest "
                        f"cluster, beyond the plan's {limit_um:g} um")

    # Figures of the plan
    by_cell = collections.Counter(insts[name]["cell"] for name in plan if name in insts)
    def area(box):
        return (box[2] - box[0]) * (box[3] - box[1]) * scale * scale
    spare_area = sum(area(insts[name]["box"]) for name in plan if name in insts)
    cell_area = sum(area(box) for box in found["cells"])
    core_area = (x1 - x0) * (y1 - y0) * scale * scale
    say(f"{len(contents)} clusters, {len(plan)} spares planned, {sum(by_cell.values())} found")
    say("cells: " + ", ".join(f"{cell} {count}" for cell, count in sorted(by_cell.items())))
    if cell_area and core_area:
        say(f"spare area {spare_area:.1f} um2, {100 * spare_area / cell_area:.2f}% of the {cell_area:.0f} um2 of "
            f"other standard cells, {100 * spare_area / core_area:.3f}% of the core")
    say(f"largest distance from a standard cell to a cluster centre: {distance_um:.1f} um (plan: {limit_um:g} um)")
    if used:
        by_cluster = collections.Counter(plan[name]["cluster"] for name in used if name in plan)
        say(f"{len(used)} spares used: " + ", ".join(f"{count} in cluster {cluster}"
                                                       for cluster, count in sorted(by_cluster.items())))
    for problem in problems[:20]:
        say(f"FAIL: {problem}")
    if len(problems) > 20:
        say(f"FAIL: {len(problems) - 20} more")
    if not problems and used:
        say("PASS: every planned spare is placed and of its cell, every unused spare is tied within its cluster and "
            "unconnected at its outputs, every used spare drives a load with no input floating, and all are within reach")
    elif not problems:
        say("PASS: every planned spare is placed, of its cell, tied within its cluster, unconnected at its outputs, "
            "and within reach")
    return problems


def write_map(found, path, source, used):
    scale = 1.0 / found["units"]
    rows = []
    for name, inst in found["insts"].items():
        match = re.match(r"spare_c(\d+)_", name)
        if not match:
            continue
        rows.append((int(match.group(1)), name, inst["cell"], inst["box"][0] * scale, inst["box"][1] * scale, inst["orient"],
                     used.get(name, {}).get("logic", "")))
    with open(path, "w") as stream:
        stream.write(f"# Spare cell map of prx_chip, generated by scripts/check_spares.py --map from {source}\n")
        stream.write("cluster,instance,cell,x_um,y_um,orient,used\n")
        for row in sorted(rows):
            stream.write("%d,%s,%s,%.3f,%.3f,%s,%s\n" % row)
    say(f"wrote {len(rows)} spares to {path}, {sum(1 for row in rows if row[6])} of them used")


# Self-test: a small design of two clusters and a few logic cells, written as DEF from the kit's LEF pins
def lef_pins(masters):
    lef = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
    pins = {}
    master = pin = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
            pins[master] = {}
        elif words[:1] == ["PIN"] and master:
            pin = words[1]
        elif words[:1] == ["DIRECTION"] and master and pin:
            pins[master][pin] = words[1]
        elif words[:1] == ["USE"] and master and pin and words[1] in ("POWER", "GROUND"):
            pins[master].pop(pin, None)
            pin = None
    return {master: pins[master] for master in masters}


# Spares connected as logic in the self-test
USED_WIRING = [
    ("q_n", "spare_c00_inv0", [("A", "logic_q"), ("Y", "eco_q_n")]),
    ("q_delayed", "spare_c00_flop0", [("D", "eco_q_n"), ("CLK", "clock_leaf"), ("RESET_B", "reset_leaf"),
                                      ("Q", "eco_q_delayed")]),
    ("q_select", "spare_c00_mux0", [("A1", "eco_q_delayed"), ("S", "logic_q"), ("X", "eco_select")]),
    ("select_far", "spare_c01_buf0", [("A", "eco_select"), ("X", "eco_select_far")]),
    ("d_gate", "spare_c00_nand0", [("A", "eco_select_far"), ("B", "logic_q"), ("Y", "logic_d")]),
]


def self_test_design(folder):
    text = (ROOT / SETTINGS).read_text()
    body = re.search(r"^set spare_cells \{(.*?)^\}", text, re.M | re.S).group(1).split()
    kinds = [(body[i], body[i + 1], int(body[i + 2])) for i in range(0, len(body), 3)]
    masters = {master for _, master, _ in kinds} | {"sg13g2_tielo", "sg13g2_dfrbpq_1", "sg13g2_buf_4", "sg13g2_inv_1"}
    pins = lef_pins(masters)
    components, nets, plan, keep, cells = [], {}, ["cluster,instance,cell,x_um,y_um,orient,origin"], [], {}
    for cluster, (x, y) in enumerate([(20, 22.68), (200, 200.34)]):
        members = [(f"{kind}{index}", master) for kind, master, count in kinds for index in range(count)]
        inputs = sum(1 for _, master in members for direction in pins[master].values() if direction == "INPUT")
        members += [(f"tie{index}", "sg13g2_tielo") for index in range((inputs + 7) // 8)]
        count = 0
        for position, (kind, master) in enumerate(members):
            name = f"spare_c{cluster:02d}_{kind}"
            row = position % 3
            place = (int((x + 18 * (position // 3)) * 1000), int((y + 3.78 * row) * 1000))
            orient = "FS" if round(place[1] / 3780) % 2 else "N"
            components.append(f"- {name} {master} + FIXED ( {place[0]} {place[1]} ) {orient} ;")
            plan.append(f"{cluster},{name},{master},{place[0] / 1000:.3f},{place[1] / 1000:.3f},"
                        f"{'MX' if orient == 'FS' else 'R0'},grid")
            cells[name] = (master, place)
            if not master.startswith(FLOPS):
                keep.append(name)
            if master == "sg13g2_tielo":
                nets.setdefault(f"spare_c{cluster:02d}_low{kind[3:]}", []).append((name, "L_LO"))
                continue
            for pin, direction in pins[master].items():
                if direction == "INPUT":
                    nets.setdefault(f"spare_c{cluster:02d}_low{count // 8}", []).append((name, pin))
                    count += 1
    components += ["- clock_buffer sg13g2_buf_4 + PLACED ( 100000 98280 ) N ;",
                   "- logic_flop sg13g2_dfrbpq_1 + PLACED ( 120000 98280 ) N ;",
                   "- logic_inv sg13g2_inv_1 + PLACED ( 150000 98280 ) N ;",
                   "- reset_buffer sg13g2_buf_4 + PLACED ( 100000 105840 ) N ;"]
    nets["clock"] = [("PIN", "clock"), ("clock_buffer", "A")]
    nets["clock_leaf"] = [("clock_buffer", "X"), ("logic_flop", "CLK")]
    nets["logic_q"] = [("logic_flop", "Q"), ("logic_inv", "A")]
    nets["logic_d"] = [("logic_inv", "Y"), ("logic_flop", "D")]
    nets["reset_n"] = [("PIN", "reset_n"), ("reset_buffer", "A")]
    nets["reset_leaf"] = [("reset_buffer", "X"), ("logic_flop", "RESET_B")]
    rows = [f"ROW ROW_{index} CoreSite 0 {index * 3780} {'FS' if index % 2 else 'N'} DO 625 BY 1 STEP 480 0 ;"
            for index in range(80)]

    # Write the design with some pins moved to other nets, or off every net for a net of None
    def design(moves):
        wired = {net: list(members) for net, members in nets.items()}
        for inst, pin, target in moves:
            for members in wired.values():
                if (inst, pin) in members:
                    members.remove((inst, pin))
            if target:
                wired.setdefault(target, []).append((inst, pin))
        net_lines = []
        for net, members in wired.items():
            use = " + USE CLOCK" if net.startswith("clock") else ""
            if members:
                net_lines.append(f"- {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in members) + f"{use} ;")
        return "\n".join([
            "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN prx_chip ;", "UNITS DISTANCE MICRONS 1000 ;",
            "DIEAREA ( 0 0 ) ( 300000 302400 ) ;", *rows,
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
            "PINS 2 ;",
            "- clock + NET clock + DIRECTION INPUT + USE CLOCK + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 100000 0 ) N ;",
            "- reset_n + NET reset_n + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) "
            "+ PLACED ( 110000 0 ) N ;",
            "END PINS",
            f"NETS {len(net_lines)} ;", *net_lines, "END NETS", "END DESIGN", ""])

    # Connect the used spares and take the old driver off logic_d, as a revision does
    moves = [("logic_inv", "Y", None)] + [(inst, pin, net) for _, inst, wiring in USED_WIRING for pin, net in wiring]
    listing = [",".join(USED_HEADER)]
    for logic, inst, _ in USED_WIRING:
        master, place = cells[inst]
        listing.append(f"{logic},{inst},{master},{place[0] / 1000:.3f},{place[1] / 1000:.3f}")

    folder.mkdir(parents=True, exist_ok=True)
    good = design([])
    (folder / "good.def").write_text(good)
    (folder / "plan.csv").write_text("\n".join(plan) + "\n")
    keep += [net for net in nets if net.startswith("spare_")]
    return good, lambda extra: design(moves + extra), listing, keep


def self_test(folder, timeout, limit_um):
    folder = folder / "self_test"
    good, patched, listing, keep = self_test_design(folder)
    plan = read_plan(folder / "plan.csv")
    fanout = int(setting("spare_tie_fanout"))
    overloaded = []
    moved_loads = []
    for line in good.splitlines():
        match = re.match(r"- spare_c01_low([123]) (.*) \( spare_c01_tie\1 L_LO \) ;$", line)
        if match:
            moved_loads.append(match.group(2))
            line = f"- spare_c01_low{match.group(1)} ( spare_c01_tie{match.group(1)} L_LO ) ;"
        overloaded.append(line)
    overloaded = "\n".join(overloaded) + "\n"
    overloaded = re.sub(r"^(- spare_c01_low0 )", lambda match: match.group(1) + " ".join(moved_loads) + " ",
                        overloaded, flags=re.M)
    used_good = patched([])
    cases = [
        ("good", good, None, None),
        ("moved", re.sub(r"^(- spare_c00_mux0 \S+ \+ FIXED \( )(\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 4800),
                         good, flags=re.M), "planned at", None),
        ("overloaded", overloaded, "over the fanout limit", None),
        ("unkept", good, "not marked dont_touch", None),
        ("removed", re.sub(r"^- spare_c01_xor0 .*\n", "", good.replace("( spare_c01_xor0 A ) ", "")
                           .replace("( spare_c01_xor0 B ) ", ""), flags=re.M), "is missing", None),
        ("floating", good.replace("( spare_c00_nand1 B ) ", "", 1), "left floating", None),
        ("clocked", good.replace("( spare_c00_flop1 CLK ) ", "", 1).replace("( logic_flop CLK )", "( logic_flop CLK ) ( spare_c00_flop1 CLK )"),
         "clock net", None),
        ("removed and floating", re.sub(r"^- spare_c01_nor0 .*\n", "", good.replace("( spare_c01_nor0 A ) ", "")
                                        .replace("( spare_c01_nor0 B ) ", ""), flags=re.M)
         .replace("( spare_c01_mux0 S ) ", "", 1), ("is missing", "left floating"), None),
        ("chained", good.replace("( spare_c00_flop0 SCD ) ", "", 1).replace("( logic_flop Q )", "( logic_flop Q ) ( spare_c00_flop0 SCD )"),
         "outside cluster", None),
        ("far", good.replace("- logic_inv sg13g2_inv_1 + PLACED ( 150000 98280 )", "- logic_inv sg13g2_inv_1 + PLACED ( 290000 3780 )"),
         "beyond the plan", None),
        ("used", used_good, None, listing),
        ("used unloaded", patched([("spare_c00_flop0", "D", "logic_q")]), "used but drives no load", listing),
        ("used scan enable", patched([("spare_c00_flop0", "SCE", "logic_q")]), "not on a tie of cluster 0", listing),
        ("used unclocked", patched([("spare_c00_flop0", "CLK", "reset_leaf")]), "not a net of the clock tree", listing),
        ("used floating", patched([("spare_c00_nand0", "B", None)]), "left floating", listing),
        ("used unplanned", used_good, "the plan has no such spare",
         listing + ["extra_gate,spare_c00_inv9,sg13g2_inv_1,29.000,22.680"]),
        ("used other cell", used_good, "listed as used as a sg13g2_nand2_1",
         [line.replace("sg13g2_mux2_1", "sg13g2_nand2_1") for line in listing]),
        ("unused connected", used_good, "spare outputs stay unconnected",
         [line for line in listing if ",spare_c01_buf0," not in line]),
    ]
    outcomes = []
    for name, text, word, rows in cases:
        reference = (good, None) if rows is None else (used_good, listing)
        if word and (text, rows) == reference and name != "unkept":
            say(f"self-test: the {name} case did not change the design or its listing")
            outcomes.append((name, False))
            continue
        path = folder / f"{name}.def"
        path.write_text(text)
        used = None
        if rows is not None:
            (folder / f"{name}.csv").write_text("\n".join(rows) + "\n")
            used = read_used(folder / f"{name}.csv")
        say(f"self-test: the {name} design must {'pass' if word is None else 'fail'}"
            + (f", with {len(used)} spares listed as used" if used else ""))
        kept = [entry for entry in keep if name != "unkept" or entry != "spare_c01_aoi0"]
        (folder / f"{name}.keep").write_text("\n".join(kept) + "\n")
        problems = judge(trace(None, path, folder / name, timeout, folder / f"{name}.keep"), plan, set(), limit_um, fanout,
                         used)
        words = () if word is None else (word,) if isinstance(word, str) else word
        if not words:
            outcomes.append((name, not problems))
        else:
            outcomes.append((name, all(any(part in problem for problem in problems) for part in words)))
    say("self-test: " + ", ".join(f"{name} {'as expected' if ok else 'NOT as expected'}" for name, ok in outcomes))
    return all(ok for _, ok in outcomes)


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--db", default="build/flow/final/prx_chip.odb", help="placed or routed database")
    parser.add_argument("--def", dest="definition", help="DEF, read with the kit's LEFs, in place of --db")
    parser.add_argument("--plan", default="build/flow/reports/5_2_spare_plan.csv", help="the spare stage's plan")
    parser.add_argument("--chains", default="build/flow/reports/5_1_stitch_order.txt", help="the scan chain listing")
    parser.add_argument("--used", help="the spares that a metal-only revision connected, as its patch stage lists them")
    parser.add_argument("--map", help="also write the spare map to this file")
    parser.add_argument("--run", default="", help="run that built the database, named in the map's first line")
    parser.add_argument("--work", default=str(BUILD), help=f"folder for the OpenROAD logs and the self-test designs (default {BUILD})")
    parser.add_argument("--self-test", action="store_true", help="require the good cases to pass and each bad case to fail")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the OpenROAD run (default 1800)")
    args = parser.parse_args()

    try:
        limit_um = float(setting("spare_reach_limit_um"))
        work = ROOT / args.work
        if args.self_test:
            return 0 if self_test(work, args.timeout, limit_um) else 1
        source = Path(args.definition or args.db)
        if not source.is_file():
            raise CannotRun(f"{source} does not exist")
        plan = read_plan(Path(args.plan))
        chained = read_chains(Path(args.chains))
        used = read_used(Path(args.used)) if args.used else {}
        if args.definition:
            found = trace(None, source.resolve(), work, args.timeout)
        else:
            found = trace(source.resolve(), None, work, args.timeout)
        problems = judge(found, plan, chained, limit_um, int(setting("spare_tie_fanout")), used)
        if args.map:
            write_map(found, args.map, f"the final database of {args.run}" if args.run else "the final database", used)
    except CannotRun as error:
        say(f"FAIL, cannot run: {error}")
        return 1
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
