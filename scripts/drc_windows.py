"""Windows of the die that sign-off's DRC runs have drawn, and those left.

Sign-off cuts the die into a grid of equal windows and runs the deck on a
draw of them; each drawn window is kept as drc/windowN.gds in the run's
folder.
"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

def die_size(def_file):
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    raise SystemExit(f"FAIL drc windows: no DIEAREA in {def_file}")


def window_of(path, pitch_x, pitch_y, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    # Shapes that cross the window are clipped to it and its halo, so every
    # layer whose extent is about one window wide gives the window's centre.
    # Over an SRAM only a few layers cross it, so the layers are not fixed.
    centres_x = []
    centres_y = []
    for index in layout.layer_indexes():
        box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if box.empty():
            continue
        if 0.85 * pitch_x <= box.width() <= 1.3 * pitch_x:
            centres_x.append((box.left + box.right) / 2)
        if 0.85 * pitch_y <= box.height() <= 1.3 * pitch_y:
            centres_y.append((box.bottom + box.top) / 2)
    if not centres_x or not centres_y:
        raise ValueError("no layer is clipped to one window")
    centre_x = sorted(centres_x)[len(centres_x) // 2]
    centre_y = sorted(centres_y)[len(centres_y) // 2]
    column = int(centre_x // pitch_x)
    row = int(centre_y // pitch_y)

    if abs(centre_x - (column + 0.5) * pitch_x) > 0.25 * pitch_x or \
       abs(centre_y - (row + 0.5) * pitch_y) > 0.25 * pitch_y:
        raise ValueError(f"centre ({centre_x:.2f}, {centre_y:.2f}) is off the window grid")
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"window ({column}, {row}) is outside the die")
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("runs", nargs="+", help="sign-off run folders")
    parser.add_argument("--columns", type=int, help="default: one a 10 um of the die's width")
    parser.add_argument("--rows", type=int, help="default: one a 10 um of the die's height")
    args = parser.parse_args()

    width, height = die_size(args.def_file)
    args.columns = args.columns or math.ceil(width / 10)
    args.rows = args.rows or math.ceil(height / 10)
    pitch_x = width / args.columns
    pitch_y = height / args.rows
    checked = {}
    failed = False
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            print(f"FAIL drc windows: {run} holds no window files")
            failed = True
            continue
        seen = set()
        for path in files:
            try:
                seen.add(window_of(path, pitch_x, pitch_y, args.columns, args.rows))
            except (ValueError, RuntimeError) as error:
                print(f"FAIL drc windows: {path}: {error}")
                failed = True
        if len(seen) != len(files):
            print(f"FAIL drc windows: {run} has {len(files)} files for {len(seen)} windows")
            failed = True
        new = len(seen - set(checked))
        for window in seen:
            checked.setdefault(window, os.path.basename(os.path.normpath(run)))
        print(f"{os.path.basename(os.path.normpath(run))}: {len(seen)} windows, {new} new, {len(checked)} in all")

    total = args.columns * args.rows
    left = sorted((row, column) for column in range(args.columns) for row in range(args.rows)
                  if (column, row) not in checked)
    print(f"checked {len(checked)} of {total} windows of {pitch_x:.2f} x {pitch_y:.2f} um")
    print(f"unchecked {len(left)}:", " ".join(f"c{column}r{row}" for row, column in left))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
