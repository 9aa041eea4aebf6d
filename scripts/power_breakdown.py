#!/usr/bin/env python3
"""Power breakdown by clock tree, group and unit"""

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
LIMIT_PCT = 0.1
CORE = "u_core"
TOP = "top"
PAD_RING = re.compile(r"sg13g2_IOPad\w*|sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+")
SRAM = re.compile(r"RM_IHPSG13_1P_512x\d+\w*")
GROUPS = ["registers", "logic", "sram", "pads", "fill_tap_tie"]
TABLES = {
    "groups": ["group", "cells", "mw", "share_pct"],
    "units": ["unit", "group", "cells", "mw"],
    "trees": ["tree", "parent", "unit", "sinks", "registers", "srams", "gates", "buffers", "dummy_loads", "mw", "sink_mw"],
    "figures": ["figure", "report_mw", "breakdown_mw", "difference_mw", "groups", "rule"],
}
HERE = Path(__file__).resolve().parent
CASES = HERE.parent / "tests" / "own" / "power_breakdown"


class Failure(Exception):
    pass


def say(text=""):
    print(text, flush=True)


def need(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


# Liberty

LIBERTY = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*;', re.S)


class Cell:
    def __init__(self):
        self.pins = {}
        self.clocks = set()
        self.functions = {}
        self.storage = False
        self.gate = False

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def repeater(self):
        """True for a buffer or inverter: one input, one output, and the output is that input or its inverse"""
        if self.storage or self.gate or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return False
        function = self.functions.get(self.outputs()[0], "").replace(" ", "")
        source = self.inputs()[0]
        return function in (source, f"!{source}", f"!({source})", f"{source}'", f"({source})'")

    def tie(self):
        return bool(self.outputs()) and all(self.functions.get(pin, "").strip() in ("0", "1", "1'b0", "1'b1") for pin in self.outputs())


def read_liberty(path, cells):
    stack = []
    cell = pin = None
    for match in LIBERTY.finditer(path.read_text(errors="replace")):
        opened, argument, closed, attribute, value = match.groups()
        if opened:
            stack.append(opened)
            name = argument.strip().strip('"')
            if opened == "cell" and len(stack) == 2:
                cell = cells[name] = Cell()
            elif cell is not None and opened in ("pin", "bus") and len(stack) == 3:
                pin = name
                cell.pins.setdefault(pin, None)
            elif cell is not None and opened in ("ff", "latch", "ff_bank", "latch_bank") and len(stack) == 3:
                cell.storage = True
        elif closed:
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
            if len(stack) < 3:
                pin = None
            if len(stack) < 2:
                cell = None
        elif attribute and cell is not None:
            value = value.strip().strip('"')
            if pin and len(stack) == 3:
                if attribute == "direction":
                    cell.pins[pin] = value
                elif attribute == "clock" and value == "true":
                    cell.clocks.add(pin)
                elif attribute == "function":
                    cell.functions[pin] = value
            elif len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell.gate = True
    if stack:
        raise Failure(f"{path}: the file ends inside a {stack[-1]} group")


def liberty_files(run):
    """The Liberty files that the power script read, relative paths taken from its power folder"""
    script = need(run / "power" / "power.tcl").read_text()
    found = re.search(r"set\s+::so::libs\s+\[list\s+([^\]]*)\]", script)
    if not found:
        raise Failure(f"{run / 'power' / 'power.tcl'} names no Liberty files (set ::so::libs)")
    names = [quoted or bare for quoted, bare in re.findall(r'"([^"]*)"|(\S+)', found[1])]
    return [need(Path(name) if os.path.isabs(name) else run / "power" / name) for name in names]


# Netlist

STATEMENT = re.compile(r"""\s*(?:
    (?P<declare>(?:input|output|inout|wire|tri)\b\s*(?:\[\s*(?P<msb>\d+)\s*:\s*(?P<lsb>\d+)\s*\])?(?P<names>[^;]*);)
  | (?P<assign>assign\s+(?P<left>[^=;]+?)\s*=\s*(?P<right>[^;]+?)\s*;)
  | (?P<cell>[A-Za-z_]\w*)\s+(?P<name>\\\S+|[A-Za-z_]\w*)\s*\((?P<pins>(?:[^()]|\([^()]*\))*)\)\s*;
  | (?P<end>endmodule\b)
)""", re.X)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)\s*(,|$)")
TERM = re.compile(r"\s*(?:(\\\S+)\s*|([A-Za-z_]\w*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+))\s*(,|$)")


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = set()
        self.vectors = {}
        self.alias = {}
        self.text = need(path).read_text(errors="replace")
        self._read(self.text)
        del self.text

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def _terms(self, text, where):
        """The nets of one connection or assignment, bit by bit; where is the statement's offset"""
        body = text.strip()
        if body.startswith("{") and body.endswith("}"):
            body = body[1:-1]
        nets = []
        position = 0
        while position < len(body):
            term = TERM.match(body, position)
            if not term or term.end() == position:
                raise Failure(f"{self.path}:{line_of(self.text, where)}: cannot parse the connection '{text.strip()[:60]}'")
            escaped, plain, high, low, constant, _ = term.groups()
            position = term.end()
            if constant:
                nets.append(None)
            elif escaped:
                nets.append(escaped[1:])
            elif high is None and plain in self.vectors:
                first, last = self.vectors[plain]
                step = 1 if last >= first else -1
                nets += [f"{plain}[{bit}]" for bit in range(first, last + step, step)]
            elif low is not None:
                step = 1 if int(low) >= int(high) else -1
                nets += [f"{plain}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            else:
                nets.append(plain if high is None else f"{plain}[{high}]")
        return nets

    def _read(self, text):
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise Failure(f"{self.path}: a flat netlist of one module is needed, found {len(modules)} modules")
        header = re.search(r"^\s*module\s+\S+\s*\([^;]*\)\s*;", text, re.M)
        if not header:
            raise Failure(f"{self.path}: cannot parse the module header")
        position = header.end()
        ended = False
        while not ended:
            found = STATEMENT.match(text, position)
            if not found:
                rest = text[position:].strip()
                if not rest:
                    raise Failure(f"{self.path}: the file ends before endmodule")
                start = len(text) - len(text[position:].lstrip())
                raise Failure(f"{self.path}:{line_of(text, start)}: cannot parse '{rest.splitlines()[0][:60]}'")
            where = found.start()
            if found["declare"]:
                names = [name.strip().lstrip("\\") for name in found["names"].split(",") if name.strip()]
                if found["msb"] is not None:
                    self.vectors.update((name, (int(found["msb"]), int(found["lsb"]))) for name in names)
                if not found["declare"].startswith(("wire", "tri")):
                    self.ports.update(names)
            elif found["assign"]:
                left, right = self._terms(found["left"], where), self._terms(found["right"], where)
                if len(left) != len(right):
                    raise Failure(f"{self.path}:{line_of(text, where)}: the assignment's sides differ in width")
                for target, source in zip(left, right):
                    if target and source and self.net(target) != self.net(source):
                        self.alias[self.net(target)] = self.net(source)
            elif found["cell"]:
                name = found["name"].lstrip("\\")
                if name in self.instances:
                    raise Failure(f"{self.path}:{line_of(text, where)}: instance {name} is declared twice")
                pins = {}
                body = found["pins"]
                index = 0
                while body[index:].strip():
                    connection = CONNECTION.match(body, index)
                    if not connection:
                        raise Failure(f"{self.path}:{line_of(text, where)}: cannot parse the pins of {name}")
                    pins[connection[1]] = self._terms(connection[2], where)
                    index = connection.end()
                self.instances[name] = (found["cell"], pins)
            else:
                ended = True
            position = found.end()
        if text[position:].strip():
            raise Failure(f"{self.path}:{line_of(text, position)}: text after endmodule")
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                pins[pin] = [self.net(net) if net else None for net in nets]


# Power table and report

def read_table(path):
    rows = {}
    with need(path).open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            missing = [column for column in COLUMNS if column not in header]
            extra = [column for column in header if column not in COLUMNS]
            raise Failure(f"{path}: the header must be {' '.join(COLUMNS)}"
                          + (f"; missing column {', '.join(missing)}" if missing else "")
                          + (f"; extra column {', '.join(extra)}" if extra else "")
                          + ("; the columns are out of order" if not missing and not extra else ""))
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise Failure(f"{path}:{number}: the last line has no line end, so the table may be cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise Failure(f"{path}:{number}: cannot parse '{line.strip()[:60]}' ({len(fields)} fields, {len(COLUMNS)} needed)")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse '{line.strip()[:60]}' (a power is not a number)") from None
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                raise Failure(f"{path}:{number}: internal, switching and leakage of {fields[0]} do not add up to total_w")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: the table has no instances")
    return rows


def read_report(path):
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: cannot parse the JSON ({error})") from None
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    span = next((found.group(1, 2) for note in notes if (found := re.search(r"counted from (\S+) to (\S+) ns", note))), None)
    return figures, span


# Groups

def place_cells(table, netlist, cells):
    """Group of every instance of the power table, with the clock trees found by tracing the netlist"""
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        library = cells.get(cell)
        for pin, nets in pins.items():
            if library and pin not in library.pins:
                raise Failure(f"instance {name} connects pin {pin}, which its cell {cell} does not have")
            direction = library.pins.get(pin) if library else None
            for net in nets:
                if net is None:
                    continue
                if direction in ("output", "inout"):
                    if net in drivers:
                        raise Failure(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                    drivers[net] = (name, pin)
                if direction in ("input", "inout"):
                    loads[net].append((name, pin))

    def library_of(name):
        return cells.get(netlist.instances[name][0])

    def output_nets(name):
        cell, pins = netlist.instances[name]
        return [net for pin in cells[cell].outputs() for net in pins.get(pin, []) if net]

    # Keep the pads out of the trees, so that a tree starts at its pad's output as in the report
    def repeater(name):
        library = library_of(name)
        return bool(library) and library.repeater() and not PAD_RING.fullmatch(netlist.instances[name][0])

    # Find each clock pin's root by walking back through buffers and inverters
    roots = {}
    constant = Counter()
    floating = 0
    for name, (cell, pins) in netlist.instances.items():
        library = cells.get(cell)
        if not library or not library.clocks:
            continue
        for pin in library.clocks:
            for net in pins.get(pin, []):
                seen = set()
                while net and net in drivers and repeater(drivers[net][0]) and net not in seen:
                    seen.add(net)
                    driver = drivers[net][0]
                    net = netlist.instances[driver][1].get(library_of(driver).inputs()[0], [None])[0]
                source = drivers.get(net) if net else None
                if net is None:
                    floating += 1
                elif source is None:
                    if net in netlist.ports:
                        roots.setdefault(net, (net, None))
                    else:
                        floating += 1
                elif library_of(source[0]) and library_of(source[0]).tie():
                    constant["registers" if library.storage else "SRAMs" if SRAM.fullmatch(cell) else cell] += 1
                elif PAD_RING.fullmatch(netlist.instances[source[0]][0]):
                    pad_cell, pad_pins = netlist.instances[source[0]]
                    ports = [port for pin_name in cells[pad_cell].inputs() for port in pad_pins.get(pin_name, []) if port in netlist.ports]
                    roots.setdefault(net, (ports[0] if ports else source[0], source[0]))
                elif not (library_of(source[0]) and library_of(source[0]).gate):
                    roots.setdefault(net, (source[0], source[0]))
    for name, (cell, pins) in netlist.instances.items():
        if cells.get(cell) and cells[cell].gate:
            for net in output_nets(name):
                roots[net] = (name, name)

    # Trace each tree forward to its sinks, stopping at the next clock gate
    tree_of = {}
    trees = {}
    data_loads = Counter()
    for root_net, (tree, root_cell) in sorted(roots.items(), key=lambda item: item[1][0]):
        record = trees.setdefault(tree, {"parent": "", "root": root_cell, "sinks": [], "gates": [], "buffers": [], "dummy": 0})
        if root_cell and library_of(root_cell) and library_of(root_cell).gate:
            tree_of[root_cell] = tree
        stack = [root_net]
        while stack:
            for load, pin in loads.get(stack.pop(), []):
                library = library_of(load)
                if library is None:
                    continue
                if library.gate and pin in library.clocks:
                    record["gates"].append(load)
                elif pin in library.clocks:
                    record["sinks"].append(load)
                elif repeater(load):
                    if load in tree_of:
                        raise Failure(f"clock tree cell {load} is reached from both {tree_of[load]} and {tree}")
                    tree_of[load] = tree
                    record["buffers"].append(load)
                    nets = output_nets(load)
                    record["dummy"] += not any(loads.get(net) for net in nets)
                    stack += nets
                elif library.outputs() or PAD_RING.fullmatch(netlist.instances[load][0]):
                    data_loads[tree] += 1
    for tree, record in trees.items():
        for gate in record["gates"]:
            trees[tree_of[gate]]["parent"] = tree

    # Place every instance of the power table
    group_of = {}
    for name, (cell, *_) in table.items():
        present = name in netlist.instances
        if present and netlist.instances[name][0] != cell:
            raise Failure(f"instance {name} is a {cell} in the power table and a {netlist.instances[name][0]} in the netlist")
        library = cells.get(cell)
        if PAD_RING.fullmatch(cell):
            group_of[name] = "pads"
            continue
        if library is None:
            raise Failure(f"instance {name} is of an unknown cell {cell}: no Liberty file has it, and it is not of the pad ring")
        if not library.outputs() or library.tie():
            group_of[name] = "fill_tap_tie"
            continue
        if not present:
            raise Failure(f"instance {name} ({cell}) is in the power table but not in the netlist, so it cannot be placed")
        if name in tree_of:
            group_of[name] = f"clock:{tree_of[name]}"
        elif SRAM.fullmatch(cell):
            group_of[name] = "sram"
        elif library.storage:
            group_of[name] = "registers"
        elif library.clocks:
            raise Failure(f"instance {name} ({cell}) has a clock pin but is neither a register, a clock gate nor a 512x SRAM")
        else:
            group_of[name] = "logic"
    extra = sorted(set(netlist.instances) - set(table))
    if extra:
        raise Failure(f"{len(extra)} netlist instances are not in the power table, such as {extra[0]}")
    notes = []
    if constant:
        notes.append("clock pins tied to a constant belong to no tree: "
                     + ", ".join(f"{count} of {kind}" for kind, count in sorted(constant.items())))
    if floating:
        notes.append(f"{floating} clock pins are undriven and belong to no tree")
    for tree, count in sorted(data_loads.items()):
        notes.append(f"the clock tree {tree} also reaches {count} pins that are not clock pins, and the cells behind them stay out of the tree")
    return group_of, trees, tree_of, loads, notes


# Units

def name_unit(name):
    parts = name.split(".")
    return parts[1] if len(parts) > 2 and parts[0] == CORE else None


def place_units(netlist, cells, group_of, trees, loads):
    """Unit of every instance

    Registers, clock gates, SRAMs and every cell with a hierarchical name take the unit from the name.
    A clock tree cell takes the unit of its root, which is the gate's unit for a gated subtree and the
    top for a tree from a pad. Pads and cells without outputs are top. Every other cell (flat names such
    as _012345_, hold*, place*) takes the unit that holds most of the registers, gates and SRAMs that
    its output reaches through logic (majority of the whole fan-out cone, each endpoint counted once,
    ties to the first unit in alphabetical order); an output pad counts as top, and a cell that
    reaches nothing is top.
    """
    tree_unit = {}
    for tree, record in trees.items():
        root = record["root"]
        pad = root is None or PAD_RING.fullmatch(netlist.instances[root][0])
        tree_unit[tree] = TOP if pad else name_unit(root) or TOP
    unit_of = {}
    for name, group in group_of.items():
        if group.startswith("clock:"):
            unit_of[name] = tree_unit[group[6:]]
        elif group == "pads" or name not in netlist.instances or not cells[netlist.instances[name][0]].outputs():
            unit_of[name] = TOP
        elif name_unit(name):
            unit_of[name] = name_unit(name)
        elif group == "sram":
            unit_of[name] = TOP

    # Endpoints, numbered by unit so that each unit is one run of bits
    def endpoint(name):
        group = group_of.get(name)
        cell = netlist.instances[name][0]
        if PAD_RING.fullmatch(cell):
            return TOP
        if group in ("registers", "sram") or (group and group.startswith("clock:")):
            return unit_of.get(name)
        return None

    points = sorted((unit, name) for name in netlist.instances if (unit := endpoint(name)))
    bit = {name: index for index, (_, name) in enumerate(points)}
    spans = {}
    for index, (unit, _) in enumerate(points):
        first, _ = spans.get(unit, (index, 0))
        spans[unit] = (first, index + 1 - first)

    nodes = [name for name in netlist.instances if group_of.get(name) in ("logic", "fill_tap_tie")
             and cells[netlist.instances[name][0]].outputs()]
    nodes += [name for name in netlist.instances if group_of.get(name) == "registers" and name not in unit_of]
    is_node = set(nodes)
    reach = {}
    successors = {}
    for name in nodes:
        cell, pins = netlist.instances[name]
        mask = 0
        after = set()
        for pin in cells[cell].outputs():
            for net in pins.get(pin, []):
                for load, _ in loads.get(net or "", []):
                    if load in bit:
                        mask |= 1 << bit[load]
                    elif load in is_node and group_of[load] != "registers":
                        after.add(load)
        reach[name] = mask
        successors[name] = after

    # Fold the cones in reverse topological order
    waiting = {name: len(after) for name, after in successors.items()}
    before = defaultdict(list)
    for name, after in successors.items():
        for load in after:
            before[load].append(name)
    ready = [name for name, count in waiting.items() if count == 0]
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        for load in successors[name]:
            reach[name] |= reach[load]
        for driver in before[name]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    if done != len(nodes):
        stuck = sorted(name for name, count in waiting.items() if count > 0)
        raise Failure(f"combinational loop through {len(stuck)} cells, such as {stuck[0]}, so their units cannot be found")

    for name in nodes:
        if name in unit_of:
            continue
        mask = reach[name]
        best, votes = TOP, 0
        if mask:
            for unit, (first, width) in sorted(spans.items()):
                count = ((mask >> first) & ((1 << width) - 1)).bit_count()
                if count > votes:
                    best, votes = unit, count
        unit_of[name] = best
    missing = sorted(set(group_of) - set(unit_of))
    if missing:
        raise Failure(f"{len(missing)} instances have no unit, such as {missing[0]}")
    return unit_of, tree_unit


# Breakdown

def breakdown(run):
    started = time.time()
    run = Path(run)
    say(f"power_breakdown: run {run}")
    figures, span = read_report(run / "report.json")
    table = read_table(run / "power" / "instances.tsv")
    say(f"power_breakdown: {len(table)} instances in the power table, {sum(row[4] for row in table.values()) * 1e3:.3f} mW")
    cells = {}
    for path in liberty_files(run):
        read_liberty(path, cells)
    say(f"power_breakdown: {len(cells)} Liberty cells")
    netlist = Netlist(run / "layout" / "final.v")
    say(f"power_breakdown: {len(netlist.instances)} netlist instances")
    group_of, trees, tree_of, loads, notes = place_cells(table, netlist, cells)
    say(f"power_breakdown: {len(trees)} clock trees, {len(tree_of)} tree cells")
    unit_of, tree_unit = place_units(netlist, cells, group_of, trees, loads)
    say(f"power_breakdown: {len(set(unit_of.values()))} units")

    # Sum by group and by unit
    group_mw = Counter()
    group_cells = Counter()
    unit_mw = Counter()
    unit_cells = Counter()
    for name, row in table.items():
        group_mw[group_of[name]] += row[4] * 1e3
        group_cells[group_of[name]] += 1
        unit_mw[unit_of[name], group_of[name]] += row[4] * 1e3
        unit_cells[unit_of[name], group_of[name]] += 1
    total = sum(group_mw.values())
    difference = total - figures["power_mw"]
    percent = 100 * difference / figures["power_mw"] if figures["power_mw"] else float("inf")
    if abs(sum(unit_mw.values()) - total) > 1e-9 * max(1.0, total):
        raise Failure(f"the units add up to {sum(unit_mw.values()):.6f} mW and the groups to {total:.6f} mW")
    if abs(percent) > LIMIT_PCT:
        raise Failure(f"the groups add up to {total:.4f} mW and the report gives power_mw {figures['power_mw']:.4f} mW, "
                      f"{percent:+.3f} % (at most {LIMIT_PCT} %)")

    clock_groups = sorted((group for group in group_mw if group.startswith("clock:")), key=lambda group: -group_mw[group])
    order = clock_groups + [group for group in GROUPS if group in group_mw]
    groups = [[group, group_cells[group], group_mw[group], 100 * group_mw[group] / total if total else 0.0] for group in order]
    units = [[unit, group, unit_cells[unit, group], mw] for (unit, group), mw in
             sorted(unit_mw.items(), key=lambda item: (item[0][0], order.index(item[0][1])))]

    # Compare with the report's own groups
    column_mw = [sum(row[index] for row in table.values()) * 1e3 for index in (1, 2, 3)]
    mapping = [
        ("power_mw", total, "all", "every instance of the power table"),
        ("internal_power_mw", column_mw[0], "all", "column internal_w"),
        ("switching_power_mw", column_mw[1], "all", "column switching_w"),
        ("leakage_power_mw", column_mw[2], "all", "column leakage_w"),
        ("clock_power_mw", sum(group_mw[group] for group in clock_groups), "clock:*",
         "here the cells traced from each root, there the cells with a clock on an output pin less the clock pads"),
        ("sequential_power_mw", group_mw["registers"], "registers",
         "the report's registers less the SRAMs, which it moves to macros, as here"),
        ("combinational_power_mw", group_mw["logic"] + group_mw["fill_tap_tie"], "logic+fill_tap_tie",
         "the report also counts the bond pads (LEF class COVER) as combinational"),
        ("macro_power_mw", group_mw["sram"], "sram", "the SRAM macros"),
        ("pad_power_mw", group_mw["pads"], "pads",
         "here every pad ring cell; the report takes LEF class PAD only, so bond pads count there as combinational"),
    ]
    figure_rows = [[name, figures[name], mw, mw - figures[name], which, rule] for name, mw, which, rule in mapping]

    # Clock trees, the gate's own power in its subtree
    tree_rows = []
    for tree in sorted(trees, key=lambda tree: (-group_mw[f"clock:{tree}"], tree)):
        record = trees[tree]
        srams = sum(1 for sink in record["sinks"] if group_of.get(sink) == "sram")
        tree_rows.append([tree, record["parent"], tree_unit[tree],
                          len(record["sinks"]), len(record["sinks"]) - srams, srams, len(record["gates"]),
                          len(record["buffers"]), record["dummy"], group_mw[f"clock:{tree}"],
                          sum(table[sink][4] * 1e3 for sink in record["sinks"] if sink in table)])
    say(f"power_breakdown: done in {time.time() - started:.1f} s")
    return {"groups": groups, "units": units, "trees": tree_rows, "figures": figure_rows,
            "total": total, "report": figures["power_mw"], "percent": percent, "span": span, "notes": notes}


def write_tables(result, prefix):
    prefix = Path(prefix)
    prefix.parent.mkdir(parents=True, exist_ok=True)
    written = []
    for table, header in TABLES.items():
        path = prefix.parent / f"{prefix.name}_{table}.csv"
        partial = path.with_suffix(".csv.partial")
        with partial.open("w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(header)
            for row in result[table]:
                writer.writerow([fixed(value) if isinstance(value, float) else value for value in row])
        written.append((partial, path))
    for partial, path in written:
        partial.replace(path)
    return [path for _, path in written]


def short(group):
    return group.replace("clock:", "clock ")


def fixed(value):
    """Six decimals, without a minus sign on a rounded zero"""
    text = f"{value:.6f}"
    return text[1:] if text == "-0.000000" else text


def print_tables(result):
    if result["span"]:
        say(f"Activity from {result['span'][0]} to {result['span'][1]} ns")
    width = max(len(short(row[0])) for row in result["groups"] + [["report power_mw"]])
    say()
    say(f"{'Group':{width}} {'cells':>7} {'mW':>9} {'%':>6}")
    for group, count, mw, share in result["groups"]:
        say(f"{short(group):{width}} {count:7d} {mw:9.3f} {share:6.2f}")
    say(f"{'total':{width}} {sum(row[1] for row in result['groups']):7d} {result['total']:9.3f}")
    say(f"{'report power_mw':{width}} {'':7} {result['report']:9.3f}   difference {fixed(result['total'] - result['report'])} mW "
        f"({result['percent']:+.4f} %, at most {LIMIT_PCT} %)")
    say()
    say(f"{'Report figure':24} {'report':>9} {'here':>9} {'diff':>9}  groups here: rule")
    for name, reported, mw, difference, which, rule in result["figures"]:
        say(f"{name:24} {reported:9.3f} {mw:9.3f} {fixed(difference):>9}  {which}: {rule}")
    say()
    classes = ["clock"] + GROUPS
    pivot = defaultdict(Counter)
    for unit, group, _, mw in result["units"]:
        pivot[unit]["clock" if group.startswith("clock:") else group] += mw
    say(f"{'Unit (mW)':20}" + "".join(f"{name[:9]:>10}" for name in classes) + f"{'total':>10}")
    for unit in sorted(pivot, key=lambda unit: -sum(pivot[unit].values())):
        say(f"{unit:20}" + "".join(f"{pivot[unit][name]:10.3f}" for name in classes) + f"{sum(pivot[unit].values()):10.3f}")
    say()
    width = max(len(row[0]) for row in result["trees"] + [["Clock tree"]])
    say(f"{'Clock tree':{width}} {'parent':>9} {'sinks':>6} {'gates':>5} {'bufs':>5} {'mW':>8} {'sink mW':>8}")
    for tree, parent, _, sinks, _, _, gates, buffers, _, mw, sink_mw in result["trees"]:
        say(f"{tree:{width}} {parent[:9]:>9} {sinks:6d} {gates:5d} {buffers:5d} {mw:8.3f} {sink_mw:8.3f}")
    for note in result["notes"]:
        say(f"Note: {note}")


# Comparison of two runs

def read_tables(prefix):
    prefix = Path(prefix)
    tables = {}
    for table, header in TABLES.items():
        path = need(prefix.parent / f"{prefix.name}_{table}.csv")
        with path.open(newline="") as handle:
            rows = list(csv.reader(handle))
        if not rows or rows[0] != header:
            raise Failure(f"{path}: the header must be {','.join(header)}")
        for number, row in enumerate(rows[1:], 2):
            if len(row) != len(header):
                raise Failure(f"{path}:{number}: cannot parse '{','.join(row)[:60]}'")
        tables[table] = [dict(zip(header, row)) for row in rows[1:]]
    return tables


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None


def compare(before_prefix, after_prefix):
    before, after = read_tables(before_prefix), read_tables(after_prefix)
    say(f"Before {before_prefix}, after {after_prefix}")

    def cell(value, width=9):
        return f"{value:{width}.3f}" if isinstance(value, float) else f"{'-' if value is None else value:>{width}}"

    def side_by_side(title, keys, old, new):
        width = max(len(key) for key in [title, *keys])
        say()
        say(f"{title:{width}} {'before':>9} {'after':>9} {'diff':>9}")
        for key in keys:
            first, second = old.get(key), new.get(key)
            say(f"{key:{width}} {cell(first)} {cell(second)} {(second or 0.0) - (first or 0.0):+9.3f}")

    def by(tables, table, key):
        values = Counter()
        for row in tables[table]:
            values[key(row)] += number(row["mw"], f"{table} {row}")
        return values

    groups = [by(side, "groups", lambda row: short(row["group"])) for side in (before, after)]
    keys = list(dict.fromkeys([*groups[0], *groups[1]]))
    groups[0]["total"], groups[1]["total"] = sum(groups[0].values()), sum(groups[1].values())
    side_by_side("Group (mW)", keys + ["total"], *groups)
    classes = [by(side, "units", lambda row: "clock" if row["group"].startswith("clock:") else row["group"]) for side in (before, after)]
    side_by_side("Group class (mW)", ["clock"] + GROUPS, *classes)
    units = [by(side, "units", lambda row: row["unit"]) for side in (before, after)]
    side_by_side("Unit (mW)", sorted(set(units[0]) | set(units[1]), key=lambda unit: -max(units[0][unit], units[1][unit])), *units)

    trees = [{row["tree"]: row for row in side["trees"]} for side in (before, after)]
    names = list(dict.fromkeys([*trees[0], *trees[1]]))
    width = max(len(name) for name in ["Clock tree", *names])
    say()
    say(f"{'Clock tree':{width}} {'sinks':>6} {'after':>6} {'bufs':>6} {'after':>6} {'mW':>9} {'after':>9} {'diff':>9}")
    for tree in names:
        old, new = trees[0].get(tree, {}), trees[1].get(tree, {})
        first, second = (number(side["mw"], tree) if side else None for side in (old, new))
        say(f"{tree:{width}} {cell(old.get('sinks'), 6)} {cell(new.get('sinks'), 6)} {cell(old.get('buffers'), 6)} "
            f"{cell(new.get('buffers'), 6)} {cell(first)} {cell(second)} {(second or 0.0) - (first or 0.0):+9.3f}")


# Self-test

def run_script(arguments):
    process = subprocess.run([sys.executable, str(Path(__file__).resolve()), *arguments], capture_output=True, text=True, timeout=300)
    return process.returncode, process.stdout + process.stderr


def damage(folder, path, old, new, count=1):
    target = folder / path
    text = target.read_text()
    if old not in text:
        raise Failure(f"self-test: '{old}' is not in {target}")
    target.write_text(text.replace(old, new, count))


def self_test(work):
    good = CASES / "good"
    expected = {table: (CASES / f"expected_{table}.csv").read_text() for table in TABLES}
    outcomes = []

    # Run the good case and compare every table with the expected one
    say("self-test: the good case must pass with the expected tables")
    code, output = run_script([str(good), "--out", str(work / "good")])
    same = code == 0 and all((work / f"good_{table}.csv").read_text() == text for table, text in expected.items())
    for table, text in expected.items():
        if code == 0 and (work / f"good_{table}.csv").read_text() != text:
            say(f"self-test:   good_{table}.csv differs from expected_{table}.csv")
    say(f"self-test:   {'passes' if same else 'does NOT pass'} (exit {code})")
    if code != 0:
        say(output)
    outcomes.append(same)

    cases = [
        ("a missing column", "missing column leakage_w",
         lambda folder: (folder / "power/instances.tsv").write_text(
             "\n".join("\t".join(field for index, field in enumerate(line.split("\t")) if index != 4)
                       for line in (folder / "power/instances.tsv").read_text().splitlines()) + "\n")),
        ("an extra column", "extra column dynamic_w",
         lambda folder: damage(folder, "power/instances.tsv", "total_w\n", "total_w\tdynamic_w\n")),
        ("an unknown cell", "unknown cell sg13g2_mystery_1",
         lambda folder: [damage(folder, path, "sg13g2_nand2_1", "sg13g2_mystery_1") for path in ("power/instances.tsv", "layout/final.v")]),
        ("a truncated line", "instances.tsv:3: cannot parse",
         lambda folder: damage(folder, "power/instances.tsv", "\t4.9999e-05\t1e-09\t0.0002\n", "\t4.99\n")),
        ("a cut-off table", "no line end",
         lambda folder: (folder / "power/instances.tsv").write_text((folder / "power/instances.tsv").read_text()[:-7])),
        ("an unparsed netlist line", "cannot parse",
         lambda folder: damage(folder, "layout/final.v", " sg13g2_buf_1 hold1", " sg13g2_buf_1 hold1 ( .A(q0)\n sg13g2_buf_1 hold9")),
        ("a missing netlist", "missing file",
         lambda folder: (folder / "layout/final.v").unlink()),
        ("a missing Liberty file", "missing file",
         lambda folder: (folder / "power/cells.lib").unlink()),
        ("a logic cell missing from the netlist", "not in the netlist",
         lambda folder: damage(folder, "layout/final.v", " sg13g2_inv_1 _000002_ (.A(q1),\n    .Y(n1));\n", "")),
        ("a report total 1 % high", "at most 0.1 %",
         lambda folder: damage(folder, "report.json", '"power_mw": 19.910002', '"power_mw": 20.11')),
    ]
    for title, reason, plant in cases:
        say(f"self-test: {title} must fail ({reason})")
        folder = work / re.sub(r"\W+", "_", title).strip("_")
        shutil.copytree(good, folder)
        plant(folder)
        code, output = run_script([str(folder), "--out", str(work / folder.name)])
        written = [table for table in TABLES if (work / f"{folder.name}_{table}.csv").exists()]
        printed = "Group " in output or "Unit (mW)" in output
        fails = code != 0 and reason in output and not written and not printed
        message = next((line for line in output.splitlines() if line.startswith("FAIL")), output.strip().splitlines()[-1] if output.strip() else "")
        say(f"self-test:   {'fails as it must' if fails else 'does NOT fail as it must'} (exit {code}): {message}")
        if written or printed:
            say("self-test:   a table was printed or written although the run failed")
        outcomes.append(fails)

    say("self-test: --compare of the good tables with themselves must pass with no difference")
    code, output = run_script(["--compare", str(work / "good"), str(work / "good")])
    differences = [line for line in output.splitlines() if re.search(r"[+-]\d+\.\d{3}$", line) and not line.endswith("+0.000")]
    ok = code == 0 and "total" in output and not differences
    say(f"self-test:   {'passes' if ok else 'does NOT pass'} (exit {code})")
    outcomes.append(ok)
    say("self-test: --compare with a missing table must fail")
    (work / "good_trees.csv").unlink()
    code, output = run_script(["--compare", str(work / "good"), str(work / "good")])
    ok = code != 0 and "missing file" in output
    say(f"self-test:   {'fails as it must' if ok else 'does NOT fail as it must'} (exit {code})")
    outcomes.append(ok)

    passed = sum(outcomes)
    say(f"self-test: {passed} of {len(outcomes)} cases as required")
    return passed == len(outcomes)


def main():
    parser = argparse.ArgumentParser(description="Split the power of a sign-off run by group, by unit and by clock tree, "
                                     "or compare two runs' tables.")
    parser.add_argument("run", nargs="?", help="sign-off run folder with power/, layout/final.v and report.json")
    parser.add_argument("--out", help="prefix of the CSV tables, such as runs/power/r39_fft")
    parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"), help="prefixes of two runs' tables")
    parser.add_argument("--self-test", action="store_true", help="run on the cases in tests/own/power_breakdown")
    parser.add_argument("--work", help="folder in which the self-test makes its temporary folder")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            if arguments.work:
                Path(arguments.work).mkdir(parents=True, exist_ok=True)
            with tempfile.TemporaryDirectory(prefix="power_breakdown_", dir=arguments.work) as folder:
                passed = self_test(Path(folder))
            say("PASS" if passed else "FAIL: the self-test did not get every verdict it needs")
            return 0 if passed else 1
        if arguments.compare:
            compare(*arguments.compare)
            say("PASS")
            return 0
        if not arguments.run or not arguments.out:
            parser.error("give a run folder and --out, --compare or --self-test")
        result = breakdown(arguments.run)
        paths = write_tables(result, arguments.out)
        print_tables(result)
        say(f"Tables: {', '.join(str(path) for path in paths)}")
        say("PASS")
        return 0
    except Failure as error:
        say(f"FAIL: {error}")
        return 1
    except (OSError, subprocess.SubprocessError) as error:
        say(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
