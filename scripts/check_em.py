#!/usr/bin/env python3
"""Supply electromigration check of prx_chip"""

import argparse
import csv
import glob
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path("build/own/em")
NETS = ("VDD", "VSS")
MARGIN = 1.25
SHARE = 0.5 * 0.8
MERGE_UM = 10.0
BUCKET_UM = 10.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
GOOD_CASE = Path("tests/cases/own_em_good")
BAD_CASE = Path("tests/cases/own_em_over")
CASE_SHAPES = Path("tests/cases/own_em_shapes.tsv")
REPORTED = 5

HELP = f"""\
Reads the current of every supply segment from the ir check of a sign-off
run (OUT/ir/VDD.current.csv and VSS.current.csv, amperes) and judges every
strap, rail, ring, pad connection and via array of VDD and VSS in the
database that run read. At {MARGIN} times that current, a wire must stay under
{SHARE:.0%} of the technology LEF's DCCURRENTDENSITY in mA per um of its width,
and a via array under {SHARE:.0%} of the LEF figure in mA per cut (half the
limit for life, and 80% of that).

Give each peak window's run as NAME=FOLDER, for example est=build/signoff/prx_chip
and fft=build/signoff/prx_chip-fft. The window that a run's power covered is
read from its report.json and printed. The ir solver merges nodes closer than
about {MERGE_UM:g} um, so a segment's width is the narrowest cross-section of the
net's metal along it, and each via segment is counted with the nearest via
array of its layer, whose current is shared by all its cuts. Segments that
lie only in cell, macro or pad pins are counted and left out.
"""


class CannotRun(Exception):
    pass


def say(message):
    print(f"check_em: {message}", flush=True)


# Read the layer order, pitches and current limits from the technology LEF
def read_lef(path):
    layers = []
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and current is None:
            current = {"name": words[1], "type": None, "limit": None}
        elif current is not None and words[:1] == ["END"] and len(words) == 2 and words[1] == current["name"]:
            if current["type"] in ("ROUTING", "CUT"):
                layers.append(current)
            current = None
        elif current is not None and words[:1] == ["TYPE"]:
            current["type"] = words[1].rstrip(";")
        elif current is not None and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            current["limit"] = float(words[2].rstrip(";"))
    order = [layer["name"] for layer in layers]
    kinds = {layer["name"]: layer["type"] for layer in layers}
    limits = {layer["name"]: layer["limit"] for layer in layers}
    if not order:
        raise CannotRun(f"{path} has no routing or cut layer")
    for name, limit in limits.items():
        if limit is None and name.startswith(("Metal", "TopMetal", "Via", "TopVia")):
            raise CannotRun(f"{path} gives {name} no DCCURRENTDENSITY AVERAGE")
    return order, kinds, limits


def tech_lef(given):
    if given:
        return Path(given)
    if "FLOW_HOME" not in os.environ:
        raise CannotRun("FLOW_HOME is not set")
    found = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/*tech*.lef"))
    if len(found) != 1:
        raise CannotRun(f"expected one technology LEF under $FLOW_HOME/platforms/ihp-sg13g2/lef, found {len(found)}")
    return Path(found[0])


DUMP = r"""
read_db $::env(EM_DB)
set block [ord::get_db_block]
set out [open $::env(EM_SHAPES) w]
proc box {box} { return "[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]" }
puts $out "units\t[$block getDbUnitsPerMicron]"
puts $out "core\t[box [$block getCoreArea]]"
set written {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "the database has no net $name" }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                puts $out "wire\t$name\t[[$box getTechLayer] getName]\t[box $box]\t[$box getWireShapeType]"
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            set type [$via getName]
            if {![dict exists $written $type]} {
                dict set written $type 1
                foreach part [$via getBoxes] {
                    puts $out "part\t$type\t[[$part getTechLayer] getName]\t[box $part]"
                }
            }
            puts $out "via\t$name\t$type\t[join [$box getViaXY] \t]"
        }
    }
}
close $out
puts "EM_DUMP done"
"""


# Dump the supply wires and vias of a database with OpenROAD
def dump_shapes(database, folder, timeout):
    if shutil.which("openroad") is None:
        raise CannotRun("openroad is not on PATH")
    folder.mkdir(parents=True, exist_ok=True)
    shapes = folder / "shapes.tsv"
    script = folder / "dump_shapes.tcl"
    script.write_text(DUMP)
    log = folder / "dump_shapes.log"
    environment = dict(os.environ, EM_DB=str(database), EM_SHAPES=str(shapes))
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], cwd=ROOT,
                                    env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"openroad timed out after {timeout} s, see {log}")
    if result.returncode != 0 or "EM_DUMP done" not in log.read_text(errors="replace"):
        raise CannotRun(f"openroad could not dump the supply shapes, see {log}")
    return shapes


# Index the supply wires, via landings and via arrays of one net by bucket
class Grid:

    def __init__(self):
        self.rects = defaultdict(list)
        self.buckets = defaultdict(lambda: defaultdict(list))
        self.arrays = defaultdict(list)
        self.array_buckets = defaultdict(lambda: defaultdict(list))

    def add_rect(self, layer, box, kind):
        index = len(self.rects[layer])
        self.rects[layer].append((box, kind))
        for column in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
            for row in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                self.buckets[layer][(column, row)].append(index)

    def add_array(self, layer, box, cuts):
        index = len(self.arrays[layer])
        self.arrays[layer].append((box, cuts))
        for column in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
            for row in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                self.array_buckets[layer][(column, row)].append(index)

    # Index of the via array of a cut layer nearest a point, within the merge distance
    def nearest_array(self, layer, x, y):
        best = None
        steps = int(math.ceil(MERGE_UM / BUCKET_UM))
        column, row = int(x // BUCKET_UM), int(y // BUCKET_UM)
        for dx in range(-steps, steps + 1):
            for dy in range(-steps, steps + 1):
                for index in self.array_buckets[layer].get((column + dx, row + dy), ()):
                    box = self.arrays[layer][index][0]
                    distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if distance <= MERGE_UM and (best is None or distance < best[0]):
                        best = (distance, index)
        return best

    def near(self, layer, x, y, reach=0.0):
        found = set()
        steps = int(math.ceil(reach / BUCKET_UM))
        column, row = int(x // BUCKET_UM), int(y // BUCKET_UM)
        for dx in range(-steps, steps + 1):
            for dy in range(-steps, steps + 1):
                found.update(self.buckets[layer].get((column + dx, row + dy), ()))
        return [self.rects[layer][index] for index in found]

    def containing(self, layer, x, y):
        return [(box, kind) for box, kind in self.near(layer, x, y)
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]

    # Width of the merged metal through a point, measured across the given axis
    def span(self, layer, x, y, axis):
        along, across = (x, y) if axis == 0 else (y, x)
        low = high = across
        reached = False
        while True:
            grown = False
            position = low - BUCKET_UM
            while position <= high + BUCKET_UM:
                probe = (along, position) if axis == 0 else (position, along)
                for box, _ in self.near(layer, *probe):
                    if box[axis] <= along <= box[axis + 2] and box[1 - axis] <= high and box[3 - axis] >= low:
                        reached = True
                        if box[1 - axis] < low or box[3 - axis] > high:
                            low, high = min(low, box[1 - axis]), max(high, box[3 - axis])
                            grown = True
                position += BUCKET_UM
            if not reached:
                return None
            if not grown:
                return high - low

    def nearest(self, layer, x, y):
        best = None
        for box, kind in self.near(layer, x, y, MERGE_UM):
            dx = max(box[0] - x, 0, x - box[2])
            dy = max(box[1] - y, 0, y - box[3])
            distance = math.hypot(dx, dy)
            if distance <= MERGE_UM and (best is None or distance < best[0]):
                best = (distance, box, kind)
        return best


# Read the dumped shapes into one grid per net, in microns
def read_shapes(path, order, kinds):
    grids = {net: Grid() for net in NETS}
    parts = defaultdict(list)
    scale = None
    core = None
    wires = []
    placements = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        try:
            if fields[0] == "units":
                scale = 1.0 / float(fields[1])
            elif fields[0] == "core":
                core = [int(value) * scale for value in fields[1:5]]
            elif fields[0] == "wire" and fields[1] in grids:
                wires.append((fields[1], fields[2], [int(value) * scale for value in fields[3:7]], fields[7].lower()))
            elif fields[0] == "part":
                parts[fields[1]].append((fields[2], [int(value) * scale for value in fields[3:7]]))
            elif fields[0] == "via" and fields[1] in grids:
                placements.append((fields[1], fields[2], int(fields[3]) * scale, int(fields[4]) * scale))
            else:
                raise ValueError
        except (ValueError, IndexError, TypeError):
            raise CannotRun(f"unparsed line {number} of {path}: {line}")
    if scale is None or core is None:
        raise CannotRun(f"{path} has no units or core line")

    # Label a strap that reaches outside the core as a pad connection
    for net, layer, box, kind in wires:
        if layer not in kinds:
            raise CannotRun(f"a wire in {path} is on layer {layer}, which the LEF does not have")
        if kind == "stripe" and (box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]):
            kind = "pad connection"
        grids[net].add_rect(layer, box, {"followpin": "rail", "stripe": "strap"}.get(kind, kind))
    for net, type_name, x, y in placements:
        if type_name not in parts:
            raise CannotRun(f"{path} places via {type_name} without its parts")
        cuts = defaultdict(list)
        for layer, box in parts[type_name]:
            placed = [box[0] + x, box[1] + y, box[2] + x, box[3] + y]
            if layer not in kinds:
                raise CannotRun(f"via {type_name} in {path} uses layer {layer}, which the LEF does not have")
            if kinds[layer] == "CUT":
                cuts[layer].append(placed)
            else:
                grids[net].add_rect(layer, placed, "via landing")
        for layer, boxes in cuts.items():
            outline = [min(box[0] for box in boxes), min(box[1] for box in boxes),
                       max(box[2] for box in boxes), max(box[3] for box in boxes)]
            grids[net].add_array(layer, outline, len(boxes))
    return grids


# Read one net's segment currents
def read_currents(path, order):
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise CannotRun(f"{path} does not start with the ir solver's header")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7 or row[0] not in order or row[3] not in order:
                    raise ValueError
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6]))))
            except ValueError:
                raise CannotRun(f"unparsed line {number} of {path}: {','.join(row)}")
    if not rows:
        raise CannotRun(f"{path} holds no segment")
    return rows


# Judge every wire and via segment of one net
def judge_net(rows, grid, order, kinds, limits):
    findings = []
    left_out = defaultdict(int)
    wires = 0
    vias = []
    for row in rows:
        layer0, x0, y0, layer1, x1, y1, amperes = row
        if layer0 != layer1:
            vias.append(row)
            continue
        samples = [(x0 + (x1 - x0) * share, y0 + (y1 - y0) * share) for share in (0.25, 0.5, 0.75)]
        horizontal, vertical = abs(x1 - x0) > 1e-6, abs(y1 - y0) > 1e-6
        widths = []
        kind = None
        for x, y in samples:
            across = []
            if horizontal:
                across.append(grid.span(layer0, x, y, 0))
            if vertical:
                across.append(grid.span(layer0, x, y, 1))
            if not across or None in across:
                continue
            widths.append(min(across))
            if kind is None:
                kind = grid.containing(layer0, x, y)[0][1]
        if not widths:
            near = grid.nearest(layer0, (x0 + x1) / 2, (y0 + y1) / 2)
            if near is None:
                left_out[layer0] += 1
                continue
            _, box, kind = near
            widths = [min(box[2] - box[0], box[3] - box[1])]
        wires += 1
        width = min(widths)
        density = MARGIN * amperes * 1e3 / width
        allowed = SHARE * limits[layer0]
        findings.append((density / allowed, f"{kind} on {layer0}", f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})",
                         f"{amperes * 1e3:.4g} mA in {width:.3g} um, {density:.3g} mA/um at {MARGIN} times, "
                         f"allowed {allowed:.3g} mA/um"))

    # Add up the via segments of each via array, each segment to the array nearest either of its ends
    through = defaultdict(float)
    segments = defaultdict(int)
    for layer0, x0, y0, layer1, x1, y1, amperes in vias:
        low, high = sorted((layer0, layer1), key=order.index)
        if order.index(high) - order.index(low) != 2 or kinds[order[order.index(low) + 1]] != "CUT":
            raise CannotRun(f"a via segment joins {layer0} and {layer1}, which are not adjacent")
        cut = order[order.index(low) + 1]
        ends = [found for found in (grid.nearest_array(cut, x0, y0), grid.nearest_array(cut, x1, y1)) if found]
        if not ends:
            left_out[cut] += 1
            continue
        index = min(ends)[1]
        through[(cut, index)] += amperes
        segments[(cut, index)] += 1
    for (cut, index), amperes in through.items():
        box, cuts = grid.arrays[cut][index]
        per_cut = MARGIN * amperes * 1e3 / cuts
        allowed = SHARE * limits[cut]
        findings.append((per_cut / allowed, f"via array on {cut}", f"({(box[0] + box[2]) / 2:g}, {(box[1] + box[3]) / 2:g})",
                         f"{amperes * 1e3:.4g} mA in {segments[(cut, index)]} segments over {cuts} cuts, "
                         f"{per_cut:.3g} mA a cut at {MARGIN} times, allowed {allowed:.3g} mA a cut"))
    via_segments = sum(segments.values())
    return findings, wires, via_segments, left_out


# Read which window a sign-off run's power covered, and the database it read
# A revision's run also reads its frozen table's start database, so --db names the one that was judged.
def read_run(folder, wanted=None):
    report = folder / "report.json"
    if not report.is_file():
        raise CannotRun(f"{report} does not exist; run signoff with its ir check first")
    data = json.loads(report.read_text())
    if "ir" in data.get("not_run", []) or "ir" not in data.get("checks", {}):
        raise CannotRun(f"{report} shows no ir check")
    notes = data["checks"].get("power", {}).get("notes", []) + data["checks"]["ir"].get("notes", [])
    window = None
    for note in notes:
        match = re.search(r"activity is counted from ([\d.e+-]+) to ([\d.e+-]+) ns", note)
        if match:
            window = (float(match[1]), float(match[2]))
    if window is None:
        raise CannotRun(f"{report} does not say which window the power covered")
    databases = [(path, digest) for path, digest in data.get("inputs", {}).items() if path.endswith(".odb")]
    if wanted is not None:
        databases = [(path, digest) for path, digest in databases if Path(path) == Path(wanted)]
        if not databases:
            raise CannotRun(f"{report} does not name {wanted} among the databases it read")
    if len(databases) != 1:
        raise CannotRun(f"{report} names {len(databases)} databases, not one")
    return window, databases[0]


def check_runs(runs, lef, shapes_given, timeout, wanted=None):
    order, kinds, limits = read_lef(lef)
    say(f"limits from {lef}: " + ", ".join(f"{name} {limits[name]:g}" for name in order if limits[name] is not None))
    windows = {}
    shapes_of = {}
    failures = 0
    for name, folder in runs:
        folder = Path(folder)
        window, (database, digest) = read_run(folder, wanted)
        say(f"{name} window: {window[0]:g} ns to {window[1]:g} ns, from {folder / 'report.json'}")
        if window in windows.values():
            raise CannotRun(f"the {name} run covers the same window as another run")
        windows[name] = window
        if shapes_given:
            shapes = Path(shapes_given)
        elif database in shapes_of:
            shapes = shapes_of[database]
        else:
            path = ROOT / database
            if not path.is_file():
                raise CannotRun(f"{database}, which the {name} run read, does not exist")
            if hashlib.sha256(path.read_bytes()).hexdigest() != digest:
                raise CannotRun(f"{database} has changed since the {name} run read it")
            say(f"dumping the supply shapes of {database}")
            shapes = dump_shapes(path, ROOT / BUILD / name, timeout)
            shapes_of[database] = shapes
        grids = read_shapes(shapes, order, kinds)
        for net in NETS:
            begin = time.time()
            rows = read_currents(folder / "ir" / f"{net}.current.csv", order)
            say(f"{name} {net}: {len(rows)} segments, the largest current {max(row[6] for row in rows) * 1e3:.4g} mA")
            findings, wires, vias, left_out = judge_net(rows, grids[net], order, kinds, limits)
            if wires == 0 or vias == 0:
                raise CannotRun(f"no wire or no via segment of {net} lies on the supply grid of {shapes}")
            findings.sort(key=lambda finding: -finding[0])
            over = [finding for finding in findings if finding[0] >= 1.0]
            say(f"{name} {net}: judged {wires} wire and {vias} via segments in {time.time() - begin:.1f} s; "
                f"{len(over)} over the limit")
            worst = {}
            for ratio, element, _, _ in findings:
                layer = element.split(" on ")[1]
                worst[layer] = max(worst.get(layer, 0.0), ratio)
            say(f"{name} {net}: worst share of the limit, " + ", ".join(
                f"{layer} {worst[layer]:.0%}" for layer in order if layer in worst))
            classes = {}
            for finding in findings:
                element = finding[1].split(" on ")[0]
                element = "via array" if element.startswith("via array") else element
                if element not in classes:
                    classes[element] = finding
            for element, (ratio, label, where, text) in sorted(classes.items()):
                say(f"{name} {net}: worst {element}, {ratio:.1%} of the limit: {label} at {where}, {text}")
            if left_out:
                say(f"{name} {net}: left out, in pins only: " + ", ".join(
                    f"{layer} {left_out[layer]}" for layer in order if layer in left_out))
            for ratio, element, where, text in (over or findings)[:REPORTED]:
                say(f"  {ratio:6.1%} of the limit: {element} at {where}, {text}")
            failures += len(over)
    return failures


def self_test(lef, timeout):
    outcomes = []
    for case, passes in ((GOOD_CASE, True), (BAD_CASE, False)):
        say(f"self-test: {case} must {'pass' if passes else 'fail'}")
        failures = check_runs([("est", ROOT / case)], lef, ROOT / CASE_SHAPES, timeout)
        outcomes.append(failures == 0 if passes else failures == 1)
    say(f"self-test: the grid within its limits {'passes' if outcomes[0] else 'does NOT pass'}, "
        f"the planted over-limit segment is {'caught' if outcomes[1] else 'NOT caught'}")
    say("self-test: a database that the run did not read must stop the check")
    try:
        check_runs([("est", ROOT / GOOD_CASE)], lef, ROOT / CASE_SHAPES, timeout, wanted="build/other.odb")
        outcomes.append(False)
        say("self-test: the unread database is NOT refused")
    except CannotRun as error:
        outcomes.append(True)
        say(f"self-test: the unread database is refused ({error})")
    return all(outcomes)


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("runs", nargs="*", metavar="NAME=FOLDER", help="sign-off run folder of each peak window")
    parser.add_argument("--lef", help="technology LEF (default: $FLOW_HOME/platforms/ihp-sg13g2/lef/*tech*.lef)")
    parser.add_argument("--shapes", help="supply shapes already dumped, in place of the run's database")
    parser.add_argument("--db", help="the database that every run judged, where a run read more than one")
    parser.add_argument("--self-test", action="store_true", help=f"require {GOOD_CASE} to pass and {BAD_CASE} to fail")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the shape dump (default 1800)")
    args = parser.parse_args()

    try:
        lef = tech_lef(args.lef)
        if not lef.is_file():
            raise CannotRun(f"{lef} does not exist")
        if args.self_test:
            return 0 if self_test(lef, args.timeout) else 1
        if not args.runs:
            parser.error("give at least one NAME=FOLDER")
        runs = []
        for entry in args.runs:
            if "=" not in entry:
                parser.error(f"{entry} is not NAME=FOLDER")
            runs.append(tuple(entry.split("=", 1)))
        failures = check_runs(runs, lef, args.shapes, args.timeout, args.db)
    except CannotRun as error:
        say(f"FAIL, cannot run: {error}")
        return 1
    if failures:
        say(f"FAIL: {failures} segments exceed {SHARE:.0%} of the LEF limit at {MARGIN} times the window's current")
        return 1
    say(f"PASS: every supply segment stays under {SHARE:.0%} of the LEF limit at {MARGIN} times the current "
        f"of the {' and '.join(name for name, _ in runs)} windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
