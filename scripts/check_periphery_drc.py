#!/usr/bin/env python3
"""Kit DRC of the periphery"""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_DRC = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
BAND_CELL = "periphery"


class CannotRun(Exception):
    pass


def say(message):
    print(f"periphery drc: {message}", flush=True)


# Read the core outline from the rows of a DEF
def core_box(def_path):
    rows = []
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if match:
                rows.append([int(value) for value in match.groups()])
            elif line.startswith("COMPONENTS"):
                break
    if units is None or len(rows) < 2:
        raise CannotRun(f"{def_path} has no units or fewer than two rows")
    pitch = min(abs(b[1] - a[1]) for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                if b[1] != a[1])
    x1 = min(row[0] for row in rows)
    y1 = min(row[1] for row in rows)
    x2 = max(row[0] + row[2] * row[4] for row in rows)
    y2 = max(row[1] for row in rows) + pitch
    return [value / units for value in (x1, y1, x2, y2)]


# Cut the band from the die edge to a margin inside the core outline into a top cell of its own
# The cut leaves clipped wires and vias along its inner edge, which break rules that the layout does not, so the
# band reaches MARGIN_UM into the core and only markers that reach outside the core are counted.
MARGIN_UM = 5.0


def cut_band(gds, top_name, core, out_path):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{gds} has no cell {top_name}")
    die = top.dbbox()
    x1, y1, x2, y2 = core
    if not (die.left < x1 < x2 < die.right and die.bottom < y1 < y2 < die.top):
        raise CannotRun(f"the core {core} does not lie inside the die {die}")
    x1 += MARGIN_UM
    y1 += MARGIN_UM
    x2 -= MARGIN_UM
    y2 -= MARGIN_UM
    boxes = [
        db.DBox(die.left, die.bottom, die.right, y1),
        db.DBox(die.left, y2, die.right, die.top),
        db.DBox(die.left, y1, x1, y2),
        db.DBox(x2, y1, die.right, y2),
    ]
    band = layout.create_cell(BAND_CELL)
    for box in boxes:
        clipped = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
        band.insert(db.CellInstArray(clipped, db.Trans()))
    options = db.SaveLayoutOptions()
    options.select_cell(band.cell_index())
    layout.write(out_path, options)
    area = sum(box.area() for box in boxes) / 1e6
    say(f"cut {area:.2f} mm2 from the die edge {die} to {MARGIN_UM:g} um inside the core {core}")
    return [die.left, die.bottom, die.right, die.top]


# Keep the markers that reach outside the core, and set apart those of the kit's pads against each other
# The kit's bond pad against its I/O cell breaks three recommended rules wherever the two meet: metal leaving the pad
# opening for less than 7 um (Pad.fR), TopVia2 under the opening in the bond pad's own layout (Pad.kR), and the I/O
# cell's Activ within 11.2 um of the opening (Pad.d1R). Their markers in the pad ring, and for Pad.kR in the bond
# pad's own cells, are printed and not counted.
KIT_PAD_RULES = re.compile(r"Pad\.(fR_\w+|kR|d1R)$")
PAD_RING_UM = 320.0


def outside(markers, core, die=None):
    x1, y1, x2, y2 = core
    kept = {}
    kit = {}
    dropped = 0
    for rule, boxes in markers.items():
        for box in boxes:
            if not (box[0] < x1 or box[1] < y1 or box[2] > x2 or box[3] > y2):
                dropped += 1
            elif die and KIT_PAD_RULES.match(rule) and (rule != "Pad.kR" or box[4].startswith("bondpad")) and (
                    box[0] < die[0] + PAD_RING_UM or box[1] < die[1] + PAD_RING_UM
                    or box[2] > die[2] - PAD_RING_UM or box[3] > die[3] - PAD_RING_UM):
                kit.setdefault(rule, []).append(box)
            else:
                kept.setdefault(rule, []).append(box)
    return kept, kit, dropped


def read_all(reports):
    markers = {}
    descriptions = {}
    for report in reports:
        found, described = read_markers(report)
        for rule, boxes in found.items():
            markers.setdefault(rule, []).extend(boxes)
        descriptions.update(described)
    return markers, descriptions


# Read each marker's rule, cell and bounding box in the band's coordinates from a KLayout result database
# A deep run reports a marker inside a subcell once, in the cell's own coordinates, with one example of where the
# cell is placed, so such a marker is moved by that example and stands for every placement of the cell.
def read_markers(lyrdb):
    tree = ElementTree.parse(lyrdb)
    root = tree.getroot()
    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            descriptions[name.strip("'")] = (category.findtext("description") or "").strip()
    placements = {}
    cells = root.find("cells")
    if cells is None:
        raise CannotRun(f"{lyrdb} has no cells section")
    for cell in cells.findall("cell"):
        name = cell.findtext("name")
        variant = cell.findtext("variant") or ""
        key = f"{name}:{variant}" if variant else name
        reference = cell.find("references/ref")
        if reference is not None:
            placements[key] = (reference.findtext("parent"), db.DCplxTrans.from_s(reference.findtext("trans")))
    markers = {}
    items = root.find("items")
    if items is None:
        raise CannotRun(f"{lyrdb} has no items section")
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        numbers = []
        for value in item.iter("value"):
            numbers += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.text or "")]
        if len(numbers) < 2:
            raise CannotRun(f"a marker of {rule} in {lyrdb} has no coordinates")
        box = db.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        where = cell
        for _ in range(32):
            if where == BAND_CELL:
                break
            if where not in placements:
                raise CannotRun(f"a marker of {rule} in {lyrdb} lies in cell {where}, which has no placement")
            where, trans = placements[where]
            box = box.transformed(trans)
        else:
            raise CannotRun(f"the placement of cell {cell} in {lyrdb} does not reach {BAND_CELL}")
        markers.setdefault(rule, []).append((box.left, box.bottom, box.right, box.top, cell.split(":")[0]))
    return markers, descriptions


# Take a run of over three hours as hung, since the final GDS's band takes about 30 minutes on 8 processes
TIME_LIMIT_S = 3 * 3600


# Run the kit's main deck, table by table, and its extra rules with the kit's own runner
def run_kit(band_gds, run_dir, threads, tables, extra):
    command = [sys.executable, os.path.join(KIT_DRC, "run_drc.py"), f"--path={band_gds}", f"--topcell={BAND_CELL}",
               f"--run_dir={run_dir}", f"--mp={threads}", "--no_density"]
    command += [f"--table={table}" for table in tables]
    if not extra:
        command.append("--disable_extra_rules")
    decks = "main deck and extra rules" if extra else "tables " + ", ".join(tables)
    say(f"running the kit's run_drc.py on the band: {decks}, {threads} processes")
    log_path = os.path.join(run_dir, "run_drc.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"the kit's run took over {TIME_LIMIT_S // 60} minutes, see {log_path}")
    with open(log_path) as log:
        text = log.read()
    if "generated an exception" in text or "Traceback" in text:
        raise CannotRun(f"a deck of the kit's run stopped with an error (exit {process.returncode}), see {log_path}")
    stem = os.path.splitext(os.path.basename(band_gds))[0]
    if extra and not os.path.isfile(os.path.join(run_dir, f"{stem}_{BAND_CELL}_sg13g2_maximal.log")):
        raise CannotRun(f"the extra rules did not run, see {log_path}")
    reports = [name for name in os.listdir(run_dir) if name.endswith(".lyrdb")]
    full = [name for name in reports if name.endswith("_full.lyrdb")]
    chosen = full or reports
    if len(chosen) != 1:
        raise CannotRun(f"the kit's run left {len(reports)} result databases (exit {process.returncode}), see {log_path}")
    return [os.path.join(run_dir, chosen[0])]


def judge(markers, descriptions, label="rule"):
    count = 0
    for rule in sorted(markers):
        places = markers[rule]
        shown = "; ".join(f"({box[0]:.3f}, {box[1]:.3f}) in {box[4]}" for box in places[:3])
        say(f"{label} {rule}: {len(places)} of '{descriptions.get(rule, '')}' at {shown}")
        count += len(places)
    return count


def check(args):
    core = core_box(args.def_path)
    os.makedirs(args.run_dir, exist_ok=True)
    for name in os.listdir(args.run_dir):
        path = os.path.join(args.run_dir, name)
        shutil.rmtree(path) if os.path.isdir(path) else os.remove(path)
    band_gds = os.path.join(args.run_dir, "periphery.gds")
    die = cut_band(args.gds, args.top, core, band_gds)
    markers, descriptions = read_all(run_kit(band_gds, args.run_dir, args.threads, [], True))
    markers, kit, dropped = outside(markers, core, die)
    say(f"{dropped} markers lie wholly inside the core, along the cut or in the core's own cells, and are not counted")
    set_apart = judge(kit, descriptions, "set apart, bond pad against I/O cell:")
    failed = judge(markers, descriptions)
    if failed:
        say(f"FAIL: {failed} markers of {len(markers)} rules of the kit's main and extra decks outside the core, "
            f"density left out ({set_apart} of the kit's pads set apart)")
        return False
    say(f"PASS: no marker of the kit's main and extra decks outside the core, density left out "
        f"({set_apart} of the kit's pads set apart)")
    return True


# Draw the faults that the power grid stage once made and see the check find each
def self_test():
    with tempfile.TemporaryDirectory() as folder:
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("prx_chip")
        topmetal1 = layout.layer(126, 0)
        topvia2 = layout.layer(133, 0)
        topmetal2 = layout.layer(134, 0)
        top.shapes(topmetal2).insert(db.DBox(0, 390, 10, 400))
        top.shapes(topmetal2).insert(db.DBox(390, 0, 400, 10))

        # Lay a via array over a pad's own cuts on another pitch
        top.shapes(topmetal1).insert(db.DBox(5, 5, 25, 20))
        top.shapes(topmetal2).insert(db.DBox(5, 5, 25, 20))
        for column in range(3):
            top.shapes(topvia2).insert(db.DBox(10 + 2.0 * column, 10, 10.9 + 2.0 * column, 10.9))
            top.shapes(topvia2).insert(db.DBox(10.5 + 1.96 * column, 10, 11.4 + 1.96 * column, 10.9))

        # Put a TopMetal1 bridge 1.16 um beside a strap
        top.shapes(topmetal1).insert(db.DBox(250, 300, 264, 348))
        top.shapes(topmetal1).insert(db.DBox(265.16, 334, 269.16, 360))

        # Draw a strap that the cut crosses, and a wrong via inside the core, neither of which may count
        top.shapes(topmetal1).insert(db.DBox(100, 0, 104, 200))
        top.shapes(topmetal1).insert(db.DBox(180, 180, 190, 190))
        top.shapes(topmetal2).insert(db.DBox(180, 180, 190, 190))
        top.shapes(topvia2).insert(db.DBox(184, 184, 186, 186))
        gds = os.path.join(folder, "bad.gds")
        layout.write(gds)

        core = [50, 50, 350, 290]
        band = os.path.join(folder, "band.gds")
        cut_band(gds, "prx_chip", core, band)
        run_dir = os.path.join(folder, "run")
        os.makedirs(run_dir)
        markers, descriptions = read_all(run_kit(band, run_dir, 2, ["topvia2", "topmetal1"], False))
        markers, kit, dropped = outside(markers, core)
        judge(markers, descriptions)
        expected = {"TV2.a", "TV2.b", "TM1.b"}
        missing = sorted(expected - set(markers))
        extra = sorted(set(markers) - expected)
        if missing or extra:
            say(f"FAIL: self-test missed {', '.join(missing) or 'nothing'} and found {', '.join(extra) or 'nothing'} more")
            return False
        say(f"PASS: self-test found TV2.a, TV2.b and TM1.b in the drawn faults, nothing else outside the core, "
            f"and left out {dropped} markers inside it")
        return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--top", default="prx_chip")
    parser.add_argument("--run-dir")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return 0 if self_test() else 1
        if not (args.gds and args.def_path and args.run_dir):
            raise CannotRun("--gds, --def and --run-dir are needed")
        return 0 if check(args) else 1
    except (CannotRun, OSError, RuntimeError, ElementTree.ParseError) as error:
        say(f"FAIL, cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
