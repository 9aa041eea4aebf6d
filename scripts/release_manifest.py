#!/usr/bin/env python3
"""Release manifest of the prx_chip hand-off views."""

import argparse
import csv
import hashlib
import pathlib
import sys

DESIGN = "prx_chip"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "shift", "capture")


def expected_views():
    views = [(f"{DESIGN}.gds", "GDS with seal ring and fill"), (f"{DESIGN}.lef", "LEF abstract with bond pads")]
    views += [(f"{DESIGN}_{corner}.lib", f"Liberty model, {corner}") for corner in CORNERS]
    views += [(f"{DESIGN}.v", "Netlist for simulation"), (f"{DESIGN}_power.v", "Netlist with supply pins, for LVS")]
    views += [(f"{DESIGN}_{corner}.spef", f"SPEF, {corner}") for corner in CORNERS]
    views += [(f"{DESIGN}_{mode}.sdc", f"SDC, {mode} mode") for mode in MODES]
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def readback_rows(folder):
    rows = []
    for path in sorted(folder.glob("timing_*.csv")):
        with open(path, newline="") as handle:
            for fields in csv.reader(handle):
                _, mode, corner, check, view, signoff, difference, percent, verdict = fields
                rows.append((mode, corner, check, view, signoff, difference, percent, verdict))
    order = {mode: index for index, mode in enumerate(MODES)}
    return sorted(rows, key=lambda row: (order.get(row[0], 9), row[1] != CORNERS[0], row[1], row[2] != "setup"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--readback", type=pathlib.Path, help="folder of the read-back results, added as a second table")
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    # Hash every view, stopping on a missing one
    rows = []
    missing = []
    for name, kind in expected_views():
        path = args.views / name
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(name)
            continue
        print(f"Manifest: hashing {name}")
        rows.append((f"``{name}``", kind, f"{path.stat().st_size:,}", sha256(path)))
    if missing:
        print(f"Manifest: missing views {' '.join(missing)}")
        return 1

    lines = table(("View", "Contents", "Bytes", "SHA-256"), rows)

    # Add the read-back slacks
    if args.readback is not None:
        slacks = readback_rows(args.readback)
        if len(slacks) != 2 * len(MODES) * 2:
            print(f"Manifest: {len(slacks)} read-back slacks in {args.readback}, expected {4 * len(MODES)}")
            return 1
        lines += [""] + table(("Mode", "Corner", "Check", "View (ns)", "Sign-off (ns)", "Difference (ns)", "Difference (%)", "Verdict"), slacks)

    text = "\n".join(lines) + "\n"
    if args.out is not None:
        args.out.write_text(text)
        print(f"Manifest: {len(rows)} views written to {args.out}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
