#!/usr/bin/env python3
"""Pad order of the chip GDS against flow/pad_order.csv."""

import argparse
import pathlib
import sys
import tempfile

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import pad_order  # noqa: E402

LABEL_LAYER = (134, 25)
PAD_WIDTH = 80.0
BOND_CENTRE = 105.0


def side_of(x, y, die):
    distances = {"west": x, "east": die - x, "south": y, "north": die - y}
    return min(distances, key=distances.get)


def read_gds(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = top.bbox()
    die = round(max(box.width(), box.height()) * layout.dbu)
    layer = layout.find_layer(*LABEL_LAYER)
    labels = []
    if layer is not None:
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            text = shape.text
            labels.append((text.string, text.x * layout.dbu, text.y * layout.dbu))
    pads = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_IOPad"):
            centre = instance.bbox().center()
            pads.append((name, centre.x * layout.dbu, centre.y * layout.dbu))
    return die, labels, pads


def compare(rows, die, labels, pads):
    errors = []
    found = {side: [] for side in pad_order.SIDES}
    for signal, x, y in labels:
        side = side_of(x, y, die)
        along = y if side in ("west", "east") else x
        cells = [name for name, px, py in pads
                 if side_of(px, py, die) == side and abs((py if side in ("west", "east") else px) - along) < PAD_WIDTH / 2]
        found[side].append((along, signal, cells[0] if len(cells) == 1 else "none"))
    for side in pad_order.SIDES:
        expected = [(row["signal"], row["cell"]) for row in sorted(rows, key=lambda r: r["position"]) if row["side"] == side]
        seen = [(signal, cell) for _, signal, cell in sorted(found[side])]
        if len(seen) != len(expected):
            errors.append(f"{side}: {len(seen)} bond pad labels, the table has {len(expected)} pads")
        for position, (want, got) in enumerate(zip(expected, seen), start=1):
            if want != got:
                errors.append(f"{side} {position}: table {want[0]} on {want[1]}, GDS {got[0]} on {got[1]}")
    return errors


# Write a ring of bond pad labels and pad cells as the table places them
def synthetic_gds(rows, path, swap=None):
    die = pad_order.geometry(rows)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("prx_chip")
    boundary = layout.layer(0, 0)
    top.shapes(boundary).insert(db.DBox(0, 0, die, die))
    labels = layout.layer(*LABEL_LAYER)
    cells = {}
    signals = {row["instance"]: row["signal"] for row in rows}
    if swap:
        first, second = swap
        signals[first], signals[second] = signals[second], signals[first]
    for row in rows:
        centre = row["offset_um"] + PAD_WIDTH / 2
        x, y = {"west": (BOND_CENTRE, centre), "east": (die - BOND_CENTRE, centre),
                "south": (centre, BOND_CENTRE), "north": (centre, die - BOND_CENTRE)}[row["side"]]
        top.shapes(labels).insert(db.DText(signals[row["instance"]], db.DTrans(x, y)))
        if row["cell"] not in cells:
            cell = layout.create_cell(row["cell"])
            cell.shapes(boundary).insert(db.DBox(-PAD_WIDTH / 2, -PAD_WIDTH / 2, PAD_WIDTH / 2, PAD_WIDTH / 2))
            cells[row["cell"]] = cell.cell_index()
        inward = {"west": (2.5, 0), "east": (-2.5, 0), "south": (0, 2.5), "north": (0, -2.5)}[row["side"]]
        top.insert(db.DCellInstArray(cells[row["cell"]], db.DTrans(x + inward[0] * PAD_WIDTH, y + inward[1] * PAD_WIDTH)))
    layout.write(str(path))


def check(gds, table):
    rows = pad_order.read_table(table)
    die, labels, pads = read_gds(gds)
    return compare(rows, die, labels, pads)


def self_test(table):
    rows = pad_order.read_table(table)
    west = sorted((row for row in rows if row["side"] == "west"), key=lambda r: r["position"])
    swap = (west[10]["instance"], west[11]["instance"])
    with tempfile.TemporaryDirectory() as folder:
        good = pathlib.Path(folder) / "good.gds"
        swapped = pathlib.Path(folder) / "swapped.gds"
        synthetic_gds(rows, good)
        synthetic_gds(rows, swapped, swap)
        good_errors = check(good, table)
        swapped_errors = check(swapped, table)
    print(f"Pad order self-test: table layout gives {len(good_errors)} faults, {swap[0]} swapped with {swap[1]} gives {len(swapped_errors)}")
    for error in good_errors + swapped_errors:
        print(f"  {error}")
    return not good_errors and len(swapped_errors) == 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=pathlib.Path)
    parser.add_argument("--table", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parent.parent / "flow" / "pad_order.csv")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test(args.table) else 1
    if args.gds is None or not args.gds.is_file():
        print(f"Pad order: no GDS at {args.gds}")
        return 1

    print(f"Pad order: reading {args.gds}")
    errors = check(args.gds, args.table)
    for error in errors:
        print(f"Pad order: {error}")
    rows = pad_order.read_table(args.table)
    print(f"Pad order: {len(rows)} pads in the table, {len(errors)} differ from the GDS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
