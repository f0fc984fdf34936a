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


def net_windows(def_file, names, pitch_x, pitch_y):
    """Windows that hold wiring of the named nets: each wire's extent and each via."""
    wanted = {name.replace("\\", "") for name in names}
    found = {}
    windows = set()
    units = 1000
    with open(def_file) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in section.split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head or head.group(1).replace("\\", "") not in wanted:
            continue
        name = head.group(1).replace("\\", "")
        found[name] = 0
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = []
            x = y = None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                x = x if px == "*" else int(px) / units
                y = y if py == "*" else int(py) / units
                points.append((x, y))
            for first, second in zip(points, points[1:] or points):
                for column in range(int(min(first[0], second[0]) // pitch_x), int(max(first[0], second[0]) // pitch_x) + 1):
                    for row in range(int(min(first[1], second[1]) // pitch_y), int(max(first[1], second[1]) // pitch_y) + 1):
                        windows.add((column, row))
                found[name] += 1
    missing = sorted(wanted - set(found))
    return windows, found, missing


def supply_shapes(text):
    """Each wire and via of VDD and VSS: (net, layer, width, points, via)."""
    shapes = set()
    section = text[text.index("\nSPECIALNETS "):text.index("\nEND SPECIALNETS")]
    for entry in section.split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head or head.group(1) not in ("VDD", "VSS"):
            continue
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = re.match(r"\s*(\S+)\s+(\d+)", statement)
            if not words:
                continue
            points = tuple(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement))
            via = re.search(r"\)\s*(\w+)\s*$", statement.strip())
            shapes.add((head.group(1), words.group(1), words.group(2), points, via.group(1) if via else ""))
    return shapes


def clock_buffers(text):
    """Places of the clock tree's buffers: name to (x, y)."""
    places = {}
    for name, x, y in re.findall(r"^\s*- ((?:clkbuf_|sram_clock_buffer_)\S*) \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M):
        places[name] = (int(x), int(y))
    return places


def changed_windows(def_file, start_def, pitch_x, pitch_y):
    """Windows that hold a supply wire or via, or a clock buffer, that the start layout lacks."""
    with open(def_file) as handle:
        text = handle.read()
    with open(start_def) as handle:
        start = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    windows = set()
    new_shapes = supply_shapes(text) - supply_shapes(start)
    for net, layer, width, points, via in new_shapes:
        half = int(width) / 2 / units
        x = y = None
        coordinates = []
        for px, py in points:
            x = x if px == "*" else int(px) / units
            y = y if py == "*" else int(py) / units
            coordinates.append((x, y))
        xs = [point[0] for point in coordinates]
        ys = [point[1] for point in coordinates]
        for column in range(int((min(xs) - half) // pitch_x), int((max(xs) + half) // pitch_x) + 1):
            for row in range(int((min(ys) - half) // pitch_y), int((max(ys) + half) // pitch_y) + 1):
                windows.add((column, row))
    start_buffers = clock_buffers(start)
    moved = {name: place for name, place in clock_buffers(text).items() if start_buffers.get(name) != place}
    for x, y in moved.values():
        windows.add((int(x / units // pitch_x), int(y / units // pitch_y)))
    return windows, len(new_shapes), len(moved)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("runs", nargs="+", help="sign-off run folders")
    parser.add_argument("--columns", type=int, help="default: one a 10 um of the die's width")
    parser.add_argument("--rows", type=int, help="default: one a 10 um of the die's height")
    parser.add_argument("--nets", help="a file of net names, one a line: every window with their wiring must be checked")
    parser.add_argument("--changed", metavar="START_DEF",
                        help="an earlier layout: every window with a supply wire, via or clock buffer that it lacks must be checked")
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

    if args.nets:
        with open(args.nets) as handle:
            names = [line.strip() for line in handle if line.strip()]
        windows, found, missing = net_windows(args.def_file, names, pitch_x, pitch_y)
        if missing:
            print(f"FAIL drc windows: {len(missing)} listed nets not in {args.def_file}: {' '.join(missing[:5])}")
            failed = True
        unwired = sorted(name for name, count in found.items() if count == 0)
        drawn = sorted((row, column) for column, row in windows if (column, row) in checked)
        open_windows = sorted((row, column) for column, row in windows if (column, row) not in checked)
        print(f"wiring of {len(found) - len(unwired)} nets ({len(unwired)} listed nets have none) lies in {len(windows)} windows")
        print(f"drawn {len(drawn)}:", " ".join(f"c{column}r{row} ({checked[(column, row)]})" for row, column in drawn))
        if open_windows:
            print(f"FAIL drc windows: {len(open_windows)} windows with wiring of the listed nets not drawn:",
                  " ".join(f"c{column}r{row}" for row, column in open_windows))
            failed = True
        else:
            print(f"PASS drc windows: every window with wiring of the listed nets is drawn")
    if args.changed:
        windows, shapes, moved = changed_windows(args.def_file, args.changed, pitch_x, pitch_y)
        windows = {(column, row) for column, row in windows if 0 <= column < args.columns and 0 <= row < args.rows}
        open_windows = sorted((row, column) for column, row in windows if (column, row) not in checked)
        print(f"{shapes} supply wires and vias and {moved} clock buffers new or moved against {args.changed} "
              f"lie in {len(windows)} windows, {len(windows) - len(open_windows)} drawn")
        if open_windows:
            print(f"FAIL drc windows: {len(open_windows)} changed windows not drawn:",
                  " ".join(f"c{column}r{row}" for row, column in open_windows))
            failed = True
        else:
            print("PASS drc windows: every changed window is drawn")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
