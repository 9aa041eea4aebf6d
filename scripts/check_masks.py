#!/usr/bin/env python3
"""Mask comparison of two prx_chip layouts"""

import argparse
import csv
import io
import multiprocessing
import os
import queue
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path("build/own/masks")
LAYER_PROPERTIES = Path("ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
CELL_LIBRARY = Path("ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
MASKS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
TEXT_PROPERTY = "string"
SITE_UM = 0.48
ROW_UM = 3.78

HELP = """\
Compares the revised layout of a metal-only ECO with the layout of its base
release, layer by layer, flattened from the top cell down. The layer names
come from the kit's KLayout layer properties under $PDK_ROOT. Every
layer/datatype pair that the kit names as Metal1 to Metal5, Via1 to Via4,
TopVia1, TopMetal1, TopVia2 or TopMetal2 (drawing, pin, fill, nofill, text
and the other purposes) belongs to that metal mask. Every other pair, a pair
that the kit does not name included, is a base layer.

The check fails if the XOR of any base layer is not empty or if a label on a
base layer differs in string or place. Metal masks that differ are listed
with their XOR area, polygon count and differing labels, and pass. The table
of all masks is printed and written as CSV to --report.

KLayout's deep mode takes one core for a layer, so the layers are shared
among --threads worker processes (default OWN_THREADS, else 2). On the
release 1.3 GDS of r35 (151 MB, 808,241 instances in the top), three
comparisons took 150 to 195 s with 2 workers, one took 94 s with 4 and one
63 s with 8, and the largest process held up to 680 MB.
"""


class CannotRun(Exception):
    pass


def say(message):
    print(f"check_masks: {message}", flush=True)


def read_layer_names():
    if "PDK_ROOT" not in os.environ:
        raise CannotRun("PDK_ROOT is not set")
    path = Path(os.environ["PDK_ROOT"]) / LAYER_PROPERTIES
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read the kit's layer properties {path}: {error}")

    names = {}
    for entry in tree.getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip().split("@")[0]
        layer, _, datatype = source.partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)

    missing = [mask for mask in MASKS if not any(name.split(".")[0] == mask for name in names.values())]
    if missing:
        raise CannotRun(f"{path} names no {', '.join(missing)}")
    say(f"{len(names)} layer/datatype pairs named in {path}")
    return names


def group_of(pair, names):
    name = names.get(pair)
    if name is None:
        return f"unknown {pair[0]}/{pair[1]}", "base", "unknown"
    mask = name.split(".")[0]
    return mask, "metal" if mask in MASKS else "base", name


def read_layout(path, top_name):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{path} has no cell {top_name}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    say(f"read {path}: {layout.cells()} cells, {top.child_instances()} instances in {top_name}"
        + (f", other top cells left out: {', '.join(others[:5])}" if others else ""))
    return layout, top.cell_index()


# Hold the layouts for the forked workers
LAYOUTS = []


def region_of(layout, top, pair, store, texts):
    index = layout.find_layer(*pair)
    if index is None:
        return None
    shapes = layout.begin_shapes(top, index)
    if texts:
        shapes.shape_flags = db.Shapes.STexts
    return db.Region(shapes, store)


def has_labels(layout, pair):
    index = layout.find_layer(*pair)
    if index is None:
        return False
    return any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None for cell in layout.each_cell())


# Compare one layer/datatype pair
# Labels become 2 by 2 dbu boxes that carry their string, and a label counts as changed when no box of the same
# string stands at its place in the other layout.
def compare_pair(pair, stores):
    begin = time.time()
    (base, base_top), (revised, revised_top) = LAYOUTS
    store, label_store = stores

    # Take the XOR of the shapes
    before = region_of(base, base_top, pair, store, False)
    after = region_of(revised, revised_top, pair, store, False)
    if before is None or after is None:
        difference = after if before is None else before
    else:
        difference = before ^ after
    area = difference.area() * base.dbu ** 2
    polygons = difference.count()

    # Match the labels
    labels = 0
    if has_labels(base, pair) or has_labels(revised, pair):
        before = region_of(base, base_top, pair, label_store, True)
        after = region_of(revised, revised_top, pair, label_store, True)
        if before is None or after is None:
            labels = (after if before is None else before).count()
        else:
            same = db.PropertyConstraint.SamePropertiesConstraint
            labels = before.not_(after, same).count() + after.not_(before, same).count()
    return pair, area, polygons, labels, time.time() - begin


def work(tasks, results):
    store = db.DeepShapeStore()
    label_store = db.DeepShapeStore()
    label_store.text_enlargement = 1
    label_store.text_property_name = TEXT_PROPERTY
    while True:
        pair = tasks.get()
        if pair is None:
            return
        try:
            results.put(("done", compare_pair(pair, (store, label_store))))
        except Exception as error:
            results.put(("error", (pair, f"{type(error).__name__}: {error}")))


# Compare every pair of either layout
# KLayout's deep mode keeps a layer's XOR on one core whatever its thread setting, so forked workers take a layer
# each, and a worker that dies is a failure rather than a missing row.
def compare(base_path, revised_path, top_name, names, threads, timeout):
    begin = time.time()
    base = read_layout(base_path, top_name)
    revised = read_layout(revised_path, top_name)
    if abs(base[0].dbu - revised[0].dbu) > 1e-12:
        raise CannotRun(f"database units differ, {base[0].dbu} against {revised[0].dbu} um")
    LAYOUTS[:] = [base, revised]
    pairs = set()
    for layout, _ in LAYOUTS:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    say(f"comparing {len(pairs)} layer/datatype pairs of {top_name} on {threads} workers, "
        f"read in {time.time() - begin:.1f} s")

    context = multiprocessing.get_context("fork")
    tasks = context.Queue()
    results = context.Queue()
    for pair in sorted(pairs, key=lambda pair: (pair[1], pair[0])):
        tasks.put(pair)
    workers = [context.Process(target=work, args=(tasks, results), daemon=True) for _ in range(threads)]
    for _ in workers:
        tasks.put(None)
    for worker in workers:
        worker.start()

    rows = {}
    try:
        while len(rows) < len(pairs):
            if time.time() - begin > timeout:
                raise CannotRun(f"time-out after {timeout} s with {len(pairs) - len(rows)} pairs left")
            try:
                kind, found = results.get(timeout=2)
            except queue.Empty:
                dead = [worker.exitcode for worker in workers if worker.exitcode not in (None, 0)]
                if dead:
                    raise CannotRun(f"a worker stopped with exit code {dead[0]}")
                if all(worker.exitcode == 0 for worker in workers) and results.empty():
                    raise CannotRun(f"the workers ended with {len(pairs) - len(rows)} pairs not compared")
                continue
            if kind == "error":
                pair, message = found
                raise CannotRun(f"cannot compare {pair[0]}/{pair[1]}: {message}")
            pair, area, polygons, labels, seconds = found
            rows[pair] = found
            _, _, name = group_of(pair, names)
            verdict = "same" if not polygons and not labels else f"XOR {area:.3f} um2 in {polygons} polygons, {labels} labels differ"
            say(f"  {name} {pair[0]}/{pair[1]}: {verdict}, {seconds:.1f} s")
    finally:
        for worker in workers:
            if worker.is_alive():
                worker.terminate()
            worker.join()
        LAYOUTS.clear()
    say(f"compared in {time.time() - begin:.1f} s")
    return [rows[pair] for pair in sorted(rows)]


# Gather the pairs by mask
def tabulate(rows, names):
    groups = {mask: {"mask": mask, "class": "metal", "pairs": [], "changed": [], "area": 0.0, "polygons": 0, "labels": 0}
              for mask in MASKS}
    for pair, area, polygons, labels, _ in rows:
        mask, kind, _ = group_of(pair, names)
        group = groups.setdefault(mask, {"mask": mask, "class": kind, "pairs": [], "changed": [], "area": 0.0,
                                         "polygons": 0, "labels": 0})
        group["pairs"].append(pair)
        if polygons or labels:
            group["changed"].append(pair)
            group["area"] += area
            group["polygons"] += polygons
            group["labels"] += labels
    bases = sorted((group for group in groups.values() if group["class"] == "base"), key=lambda group: group["pairs"][0])
    return [groups[mask] for mask in MASKS] + bases


def write_table(groups, report):
    text = io.StringIO()
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(["mask", "class", "verdict", "pairs", "changed_pairs", "xor_area_um2", "xor_polygons", "labels_changed"])
    for group in groups:
        if not group["changed"]:
            verdict = "same"
        else:
            verdict = "changed" if group["class"] == "metal" else "FAIL"
        writer.writerow([group["mask"], group["class"], verdict,
                         " ".join(f"{layer}/{datatype}" for layer, datatype in group["pairs"]),
                         " ".join(f"{layer}/{datatype}" for layer, datatype in group["changed"]),
                         f"{group['area']:.3f}", group["polygons"], group["labels"]])
    if report:
        report = Path(report)
        try:
            report.parent.mkdir(parents=True, exist_ok=True)
            report.write_text(text.getvalue())
        except OSError as error:
            raise CannotRun(f"cannot write {report}: {error}")
        say(f"table written to {report}")
    print(text.getvalue(), end="", flush=True)


def judge(groups):
    failed = [group["mask"] for group in groups if group["class"] == "base" and group["changed"]]
    changed = [group["mask"] for group in groups if group["class"] == "metal" and group["changed"]]
    masks = ", ".join(changed) or "none"
    if failed:
        say(f"FAIL: base layers differ: {', '.join(failed)}; metal masks changed: {masks}")
    else:
        say(f"PASS: no base layer differs; metal masks to cut again: {masks}")
    return failed, changed


def check(base_path, revised_path, top_name, report, threads, timeout):
    names = read_layer_names()
    rows = compare(base_path, revised_path, top_name, names, threads, timeout)
    groups = tabulate(rows, names)
    write_table(groups, report)
    return judge(groups)


# Build a small chip from kit cells with routing in the top
def build_chip(path, change=None):
    library = db.Layout()
    source = Path(os.environ.get("PDK_ROOT", "")) / CELL_LIBRARY
    try:
        library.read(str(source))
    except RuntimeError as error:
        raise CannotRun(f"cannot read the kit's cells {source}: {error}")
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell("prx_chip")

    # Place two rows, the second flipped, with an empty site pair after the NAND
    cells = {}
    row = [("sg13g2_tielo", 0), ("sg13g2_inv_1", 4), ("sg13g2_nand2_1", 7), ("sg13g2_fill_2", 13),
           ("sg13g2_dfrbp_1", 15), ("sg13g2_inv_1", 44)]
    instances = []
    for mirror in (False, True):
        for name, site in row:
            if name not in cells:
                cell = layout.create_cell(name)
                cell.copy_tree(library.cell(name))
                cells[name] = cell
            y = 2 * ROW_UM if mirror else 0.0
            instances.append(top.insert(db.DCellInstArray(cells[name].cell_index(),
                                                          db.DTrans(0, mirror, site * SITE_UM, y))))

    # Draw Metal2 wires, Via1 cuts and a chip label
    metal2 = layout.layer(10, 0)
    via1 = layout.layer(19, 0)
    for x in (2.4, 6.0, 9.6):
        top.shapes(metal2).insert(db.DBox(x - 0.1, 0.5, x + 0.1, 7.0))
        top.shapes(via1).insert(db.DBox(x - 0.095, 2.0, x + 0.095, 2.19))
    top.shapes(metal2).insert(db.DBox(2.3, 6.8, 9.7, 7.0))
    top.shapes(layout.layer(63, 0)).insert(db.DText("prx_chip", db.DTrans(10.0, 10.0)))

    # Plant the change
    if change == "metal":
        top.shapes(metal2).insert(db.DBox(12.0, 1.0, 20.0, 1.2))
        moved = next(shape for shape in top.shapes(via1).each() if shape.dbbox().left < 3.0)
        moved.dbox = moved.dbox.moved(SITE_UM, 0)
    elif change == "moved":
        nand = next(instance for instance in instances if instance.cell.name == "sg13g2_nand2_1")
        nand.dcplx_trans = db.DCplxTrans(SITE_UM, 0) * nand.dcplx_trans
    elif change == "removed":
        poly = cells["sg13g2_dfrbp_1"].shapes(layout.layer(5, 0))
        poly.erase(next(iter(poly.each())))
    elif change == "unknown":
        top.shapes(layout.layer(250, 0)).insert(db.DBox(1.0, 1.0, 2.0, 2.0))
    elif change == "label":
        labels = top.shapes(layout.layer(63, 0))
        label = next(iter(labels.each()))
        label.text_string = "prx_chip_b"
    layout.write(str(path))


def self_test(threads, timeout):
    cases = [
        ("identical layouts", None, True, set(), set()),
        ("one Metal2 wire added and one Via1 moved", "metal", True, set(), {"Metal2", "Via1"}),
        ("the NAND instance moved by one site", "moved", False, {"Activ", "GatPoly", "Cont"}, None),
        ("a GatPoly shape removed from the flop's layout", "removed", False, {"GatPoly"}, set()),
        ("a shape added on 250/0, which the kit does not name", "unknown", False, {"unknown 250/0"}, set()),
        ("the chip label renamed on TEXT", "label", False, {"TEXT"}, set()),
    ]
    outcomes = []
    with tempfile.TemporaryDirectory() as folder:
        base = Path(folder) / "base.gds"
        build_chip(base)
        for title, change, passes, bases, metals in cases:
            say(f"self-test: {title} must {'pass' if passes else 'fail'}")
            revised = Path(folder) / f"revised_{change or 'same'}.gds"
            build_chip(revised, change)
            failed, changed = check(base, revised, "prx_chip", Path(folder) / f"masks_{change or 'same'}.csv", threads, timeout)
            if passes:
                right = not failed and set(changed) == metals
            elif metals is None:
                right = bases <= set(failed)
            else:
                right = set(failed) == bases and set(changed) == metals
            outcomes.append((title, right))
    for title, right in outcomes:
        say(f"self-test: {title}: {'right verdict' if right else 'WRONG verdict'}")
    passed = all(right for _, right in outcomes)
    say(f"self-test {'PASS' if passed else 'FAIL'}: {sum(right for _, right in outcomes)} of {len(outcomes)} cases right")
    return passed


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", help="GDS of the base release")
    parser.add_argument("--revised", help="GDS of the revision")
    parser.add_argument("--top", default="prx_chip", help="top cell of both (default prx_chip)")
    parser.add_argument("--report", default=str(ROOT / BUILD / "masks.csv"), help=f"CSV table of the masks (default {BUILD}/masks.csv)")
    parser.add_argument("--threads", default=os.environ.get("OWN_THREADS", "2"),
                        help="worker processes (default OWN_THREADS, else 2)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the whole comparison (default 3600)")
    parser.add_argument("--self-test", action="store_true", help="require each planted change to get its verdict")
    args = parser.parse_args()

    try:
        if not args.threads.isdigit() or int(args.threads) < 1:
            raise CannotRun(f"{args.threads} is not a count of workers")
        threads = int(args.threads)
        if args.self_test:
            return 0 if self_test(threads, args.timeout) else 1
        if not args.base or not args.revised:
            raise CannotRun("give both --base and --revised")
        failed, _ = check(args.base, args.revised, args.top, args.report, threads, args.timeout)
    except CannotRun as error:
        say(f"FAIL, cannot run: {error}")
        return 1
    except Exception as error:
        say(f"FAIL, cannot run: {type(error).__name__}: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
