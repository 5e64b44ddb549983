"""Tally the DRC windows that sign-off's draws have run on.

Sign-off's drc check of a large block runs the deck on a draw of the die's 10 um windows (a fifth of
them, favouring those that hold more wires); `signoff run --only drc --seed N` draws others. This
script reads the window files that each draw leaves in its drc folder, places each window on the
die's grid, and prints, for each draw, its windows, how many of them no earlier draw held, and what
share of the die's windows, and of the wire segments that the top cell holds itself (on M2 to M9,
signal wiring and grid alike, the insides of cells and partitions aside), all the draws so far hold
together, followed by a map of
the die (one character per window: '.' never drawn, 1 to 9 the number of draws, '+' ten or more).

It judges nothing: the violations are sign-off's. It fails when a draw folder holds no window, when a
window's vias do not lie mostly within one square of the grid (60% of it, and twice
the overlap of any other), or when a draw's report is missing or not
a pass of its drc check.

    $PYTHON_EXE flow/scripts/drc_windows.py DESIGN.gds FOLDER... [--out FILE]

Each FOLDER is a sign-off output folder (the one given to --out). The grid follows sign-off's
description: columns and lines of at most 10 um, as many as the die's width and height need.
"""

import argparse
import json
import math
import os
import pathlib
import re
import sys

import klayout.db as db

# Via and wire layers of the ASAP7 GDS layer map (V1 to V9, M2 to M9).
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)
WIRE_LAYERS = (20, 30, 40, 50, 60, 70, 80, 90)
WINDOW_UM = 10.0


class Failure(Exception):
    pass


def grid(outline):
    columns = math.ceil(outline.width() / WINDOW_UM - 1e-9)
    lines = math.ceil(outline.height() / WINDOW_UM - 1e-9)
    xs = [outline.left + outline.width() * i / columns for i in range(columns + 1)]
    ys = [outline.bottom + outline.height() * j / lines for j in range(lines + 1)]
    return xs, ys


def vias(layout, cell):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in VIA_LAYERS and info.datatype == 0:
            region += db.Region(cell.begin_shapes_rec(index))
    return region


def place(path, xs, ys):
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.top_cell()
    found = vias(layout, cell)
    if found.is_empty():
        raise Failure(f"{path}: holds no via, so it cannot be placed on the grid")
    box = found.bbox().to_dtype(layout.dbu)
    overlap = sorted((((box & db.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1])).area(), (i, j))
                      for i in range(len(xs) - 1) for j in range(len(ys) - 1)
                      if box.overlaps(db.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1]))), reverse=True)
    square_area = (xs[1] - xs[0]) * (ys[1] - ys[0])
    if not overlap or overlap[0][0] < 0.6 * square_area or (len(overlap) > 1 and overlap[1][0] * 2 > overlap[0][0]):
        raise Failure(f"{path}: its vias {box} do not lie mostly within one square of the grid")
    return overlap[0][1]


def drawn(folder, xs, ys):
    report = folder / "report.json"
    if not report.is_file():
        raise Failure(f"{folder}: no report.json")
    checks = json.loads(report.read_text())["checks"]
    drc = checks.get("drc") if isinstance(checks, dict) else next((c for c in checks if c.get("name") == "drc"), None)
    if not drc or drc.get("status") != "pass":
        raise Failure(f"{folder}: the drc check did not pass ({drc.get('status') if drc else 'absent'})")
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda f: int(re.sub(r"\D", "", f.stem)))
    if not files:
        raise Failure(f"{folder}: no window files in drc/")
    squares = [place(f, xs, ys) for f in files]
    if len(set(squares)) != len(squares):
        raise Failure(f"{folder}: two windows placed on one square")
    return set(squares)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, help="also write the tally here")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    outline = top.dbbox()
    xs, ys = grid(outline)
    columns, lines = len(xs) - 1, len(ys) - 1
    total = columns * lines

    weight = {(i, j): 0 for i in range(columns) for j in range(lines)}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in WIRE_LAYERS or info.datatype != 0:
            continue
        for shape in top.shapes(index).each():
            centre = shape.dbbox().center()
            i = min(columns - 1, max(0, int((centre.x - outline.left) / (outline.width() / columns))))
            j = min(lines - 1, max(0, int((centre.y - outline.bottom) / (outline.height() / lines))))
            weight[i, j] += 1
    all_wires = sum(weight.values())
    if all_wires == 0:
        raise Failure(f"{args.gds}: its top cell holds no wire of its own")

    tally = []
    tally.append(f"{os.path.relpath(args.gds)}: top {top.name}, outline {outline.width():g} x {outline.height():g} um, "
                 f"{columns} x {lines} = {total} windows, {all_wires} wire segments of its own")
    times, seen = {}, set()
    for folder in args.folders:
        squares = drawn(folder, xs, ys)
        new = squares - seen
        seen |= squares
        for square in squares:
            times[square] = times.get(square, 0) + 1
        held = sum(weight[s] for s in seen)
        tally.append(f"{os.path.relpath(folder)}: {len(squares)} windows, {len(new)} new; together {len(seen)} of {total} "
                     f"({100 * len(seen) / total:.1f}%), holding {100 * held / all_wires:.1f}% of its own wire segments")

    rows = ["".join("." if (i, j) not in times else ("+" if times[i, j] >= 10 else str(times[i, j]))
                    for i in range(columns)) for j in reversed(range(lines))]
    text = "\n".join(rows) + "\n"
    tally.append(f"map, north at the top, one character per window ({len(args.folders)} draws):")
    tally.append(text.rstrip("\n"))
    print("\n".join(tally))
    if args.out:
        args.out.write_text(f"Generated by flow/scripts/drc_windows.py from the draws' drc folders; not edited.\n"
                            + "\n".join(tally) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)
