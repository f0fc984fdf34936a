# picture of the placed cells by unit, drawn from the routed DEF
# QT_QPA_PLATFORM=offscreen klayout -z -r scripts/floorplan_picture.py
#   -rd def_file=FILE -rd lef_dir=DIR -rd image=FILE
import collections
import glob
import math
import os
import re
import sys

import pya

SITE_COLOURS = [
    ("#4f9bd9", "#08306b", "#deebf7"),
    ("#5bbf5e", "#00441b", "#e5f5e0"),
    ("#fd8d3c", "#7f2704", "#feedde"),
    ("#9e7fcf", "#3f007d", "#efedf5"),
    ("#1c9099", "#014636", "#e0f0f0"),
]

SHARED_COLOURS = [
    ("input", "#e31a1c"),
    ("weight load", "#ff00ff"),
    ("rotation loop", "#00d0d0"),
    ("phasor generator", "#f9a0c8"),
    ("rotator", "#ffe000"),
    ("output registers", "#000000"),
    ("pass-through", "#808000"),
    ("APB, registers, resets", "#c8a46e"),
    ("spare islands", "#ffffff"),
    ("revision pairs", "#ff0000"),
    ("unassigned logic", "#00ff00"),
]

GREY_COLOURS = [
    ("clock tree", "#3c3c3c"),
    ("repair buffers", "#8c8c8c"),
    ("ties", "#8c8c8c"),
    ("tap cells", "#c8c8c8"),
    ("fill and decap", "#ebebeb"),
]

UNIT_RULES = [
    (r"spare_", "spare islands"),
    (r"u_metal_rev\.", "revision pairs"),
    (r"site\[(\d+)\]\.u_lane\.", "site {} lane"),
    (r"site\[(\d+)\]\.u_bank\.", "site {} bank"),
    (r"u_input\.", "input"),
    (r"u_wload\.", "weight load"),
    (r"u_loop\.", "rotation loop"),
    (r"u_phasor\.", "phasor generator"),
    (r"u_rotator\.smp_", "output registers"),
    (r"u_rotator\.", "rotator"),
    (r"u_passthru\.", "pass-through"),
    (r"u_(apb|regs|apb_reset|core_reset|core_status)\.", "APB, registers, resets"),
]

PHYSICAL_RULES = [
    (r"FILLER_\d+_\d+", r"(FILLER|DECAP)", "fill and decap"),
    (r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\w+", r"TAPCELL", "tap cells"),
    (r"clkbuf_\w+|sram_clock_buffer_\d+", r"(BUF|INV|CKINVDC)", "clock tree"),
    (r"(hold|rebuffer|input|output|load_slew)\d+", r"(BUF|INV|CKINVDC)", "repair buffers"),
    (r"_\d+__\d+", r"TIE(HI|LO)", "ties"),
]

# flattened shared units leave their gates named by number only, and
# repair's remapped gates carry no name either
ANONYMOUS_LOGIC = r"_\d+_|remap\d+"

IGNORED_PINS = {"CLK", "clk", "SE", "SI"}

# nets wider than this (resets, enables) tell nothing about a gate's unit
LARGE_NET = 64


def read_lef(directory):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in sorted(glob.glob(os.path.join(directory, "*.lef"))):
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, outputs


def read_def(path):
    units = 1000
    die = None
    components = []
    nets = []
    section = None
    statement = []
    pins = None
    with open(path) as def_text:
        for line in def_text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                statement += words
                if statement[-1] != ";":
                    continue
                name = statement[1].replace("\\", "")
                master = statement[2]
                for keyword in ("PLACED", "FIXED"):
                    if keyword in statement:
                        at = statement.index(keyword)
                        x, y = int(statement[at + 2]), int(statement[at + 3])
                        components.append((name, master, x, y, statement[at + 5]))
                        break
                statement = []
                continue

            # only the connections at the head of each net are read; the
            # routing after the first plus sign is skipped
            if words[0] == "-":
                pins = []
                nets.append(pins)
                words = words[2:]
            if pins is None:
                continue
            index = 0
            while index < len(words):
                if words[index] in ("+", ";"):
                    pins = None
                    break
                if words[index] == "(" and words[index + 1] != "PIN":
                    pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
                    index += 4
                else:
                    index += 1
    return units, die, components, nets


def classify(name, master):
    for pattern, unit in UNIT_RULES:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups()), "named"
    for pattern, master_pattern, group in PHYSICAL_RULES:
        if re.fullmatch(pattern, name) and re.match(master_pattern, master):
            return group, "physical"
    if re.fullmatch(ANONYMOUS_LOGIC, name) and not re.match(r"(FILLER|DECAP|TAPCELL|TIE)", master):
        return None, "anonymous"
    return None, "unexplained"


def module_of(unit):
    return "rotator" if unit == "output registers" else unit


def infer_units(cells, nets, outputs):
    relays = {"repair buffers", "ties"}
    fanin = collections.defaultdict(list)
    fanout = collections.defaultdict(list)
    for pins in nets:
        members = [(cell, pin) for cell, pin in pins if cell in cells and pin not in IGNORED_PINS]
        drivers = [cell for cell, pin in members if pin in outputs[cells[cell]["master"]]]
        loads = [cell for cell, pin in members if pin not in outputs[cells[cell]["master"]]]
        if len(drivers) != 1 or len(loads) > LARGE_NET:
            continue
        for load in loads:
            fanout[drivers[0]].append(load)
            fanin[load].append(drivers[0])

    label = {}
    open_cells = []
    for name, cell in cells.items():
        if cell["kind"] == "named":
            label[name] = module_of(cell["unit"])
        elif cell["kind"] == "anonymous" or cell["unit"] in relays:
            open_cells.append(name)

    # a tie goes to the unit that drives the gate, which keeps the inverter
    # behind each register with its register
    def vote(name):
        driving = collections.Counter(label[other] for other in fanin[name] if other in label)
        counts = driving + collections.Counter(label[other] for other in fanout[name] if other in label)
        if not counts:
            return None
        return max(sorted(counts), key=lambda unit: (counts[unit], driving[unit]))

    # grow outward from the named cells, one ring of gates a pass
    pending = set(open_cells)
    while pending:
        ring = {}
        for name in pending:
            unit = vote(name)
            if unit is not None:
                ring[name] = unit
        if not ring:
            break
        label.update(ring)
        pending -= set(ring)

    # then let each inferred gate follow the majority of its neighbours
    for _ in range(10):
        changes = {}
        for name in open_cells:
            if name in label:
                unit = vote(name)
                if unit is not None and unit != label[name]:
                    changes[name] = unit
        if not changes:
            break
        label.update(changes)
    return label


def colour_table():
    colours = {}
    for site, (lane, bank, sram) in enumerate(SITE_COLOURS):
        colours["site %d lane" % site] = lane
        colours["site %d bank" % site] = bank
        colours["site %d SRAM" % site] = sram
    colours.update(SHARED_COLOURS)
    colours.update(GREY_COLOURS)
    return colours


def pen(colour, width=1.5):
    return pya.QPen(pya.QBrush(pya.QColor(colour)), width)


def brush(colour):
    return pya.QBrush(pya.QColor(colour))


def font(size, bold=False):
    chosen = pya.QFont("DejaVu Sans")
    chosen.setPixelSize(size)
    chosen.setBold(bold)
    return chosen


def snapped(box, least=1):
    grow_x = max(0.0, least - box.width) / 2
    grow_y = max(0.0, least - box.height) / 2
    left = math.floor(box.left - grow_x)
    top = math.floor(box.top - grow_y)
    return pya.QRect(left, top, math.ceil(box.right + grow_x) - left, math.ceil(box.bottom + grow_y) - top)


def draw_layout(painter, place, cells, colours):
    brushes = {unit: brush(colour) for unit, colour in colours.items()}
    srams = [cell for cell in cells.values() if cell["master"].startswith("fakeram")]
    physical = [cell for cell in cells.values() if cell["kind"] == "physical"]
    logic = [cell for cell in cells.values()
             if cell["kind"] != "physical" and not cell["master"].startswith("fakeram")]

    # Cells are snapped out to whole pixels without smoothing. A row is about
    # one pixel high, and blending would pale each unit towards the fill.
    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    for cell in physical + logic:
        painter.fillRect(snapped(place(*cell["box"])), brushes[cell["unit"]])

    # the few output registers would vanish among the repair buffers, so
    # they are drawn at least three pixels square
    for cell in logic:
        if cell["unit"] == "output registers":
            painter.fillRect(snapped(place(*cell["box"]), 3), brushes[cell["unit"]])
    # spare islands and revision pairs are a few um across, so each is
    # marked by a framed square of at least nine pixels
    marks = {}
    for cell in logic:
        if cell["unit"] == "spare islands":
            key = re.sub(r"_[a-z]+\d*$", "", cell["name"])
        elif cell["unit"] == "revision pairs":
            key = re.sub(r"_(hi|lo)$", "", cell["name"])
        else:
            continue
        box = place(*cell["box"])
        marks[key] = (marks[key][0].united(box) if key in marks else box, cell["unit"])
    for box, unit in marks.values():
        painter.fillRect(snapped(box, 9), brushes[unit])
        painter.setPen(pen("#000000", 2))
        painter.drawRect(snapped(box, 9))
    painter.setRenderHint(pya.QPainter.Antialiasing, True)

    painter.setFont(font(14))
    for cell in srams:
        match = re.match(r"site\[(\d+)\]\.u_bank\.u_sram(\d+)", cell["name"])
        site, bank = int(match.group(1)), int(match.group(2))
        box = place(*cell["box"])
        painter.fillRect(box, brushes["site %d SRAM" % site])
        painter.setPen(pen(colours["site %d bank" % site]))
        painter.drawRect(box)
        painter.save()
        painter.translate(box.center())
        painter.rotate(-90)
        painter.drawText(pya.QRectF(-box.height / 2, -box.width / 2, box.height, box.width),
                         int(pya.Qt.AlignCenter), "site %d  bank %d" % (site, bank))
        painter.restore()


def draw_scale(painter, left, top, width, scale, die_size):
    bar = 50 * scale
    painter.fillRect(pya.QRectF(left, top, bar, 6), brush("#000000"))
    for tick in range(6):
        painter.fillRect(pya.QRectF(left + tick * bar / 5 - 0.75, top - 4, 1.5, 10), brush("#000000"))
    painter.setFont(font(16))
    painter.setPen(pen("#000000"))
    painter.drawText(pya.QPointF(left + bar + 10, top + 9), "50 \u00b5m")
    painter.drawText(pya.QRectF(left, top - 4, width, 24), int(pya.Qt.AlignRight | pya.Qt.AlignVCenter),
                     "north up, die %.1f by %.1f \u00b5m" % die_size)


def draw_legend(painter, left, top, colours, counts):
    row = 28
    swatch = 18
    y = top

    def text(x, words, bold=False):
        painter.setFont(font(18, bold))
        painter.setPen(pen("#000000"))
        painter.drawText(pya.QPointF(x, y + 16), words)

    def entry(x, colour, frame=None):
        painter.fillRect(pya.QRectF(x, y + 1, swatch, swatch), brush(colour))
        if frame:
            painter.setPen(pen(frame))
            painter.drawRect(pya.QRectF(x, y + 1, swatch, swatch))

    text(left, "sites", True)
    for offset, column in ((100, "lane"), (158, "bank"), (220, "SRAM")):
        text(left + offset, column, True)
    y += row
    for site in range(len(SITE_COLOURS)):
        if counts["site %d lane" % site] == 0:
            continue
        text(left + 8, "site %d" % site)
        entry(left + 112, colours["site %d lane" % site])
        entry(left + 172, colours["site %d bank" % site])
        entry(left + 237, colours["site %d SRAM" % site], colours["site %d bank" % site])
        y += row

    y += 8
    text(left, "shared units", True)
    y += row
    for unit, colour in SHARED_COLOURS:
        if counts[unit] == 0:
            continue
        entry(left + 8, colour, "#000000" if unit in ("spare islands", "revision pairs") else None)
        enlarged = unit in ("output registers", "spare islands", "revision pairs")
        text(left + 36, unit + (" (enlarged)" if enlarged else ""))
        y += row

    y += 8
    text(left, "cells of no unit", True)
    y += row
    for group, words in (("clock tree", "clock tree"), ("repair buffers", "repair buffers, ties"),
                         ("tap cells", "tap cells"), ("fill and decap", "fill and decap")):
        entry(left + 8, colours[group])
        text(left + 36, words)
        y += row


def draw(image_path, units, die, cells, counts):
    colours = colour_table()
    width = 1280
    margin = 16
    legend_width = 300
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    scale = (width - 3 * margin - legend_width) / die_size[0]
    die_width = die_size[0] * scale
    die_height = die_size[1] * scale
    height = int(margin + die_height + 52)

    def place(x, y, w, h):
        left = margin + (x - die[0]) / units * scale
        top = margin + die_height - (y - die[1] + h) / units * scale
        return pya.QRectF(left, top, w / units * scale, h / units * scale)

    picture = pya.QImage(width, height, pya.QImage.Format_RGB32)
    picture.fill(0xffffff)
    painter = pya.QPainter(picture)

    # the painter must end before the image is freed, or Qt crashes
    try:
        painter.setRenderHint(pya.QPainter.Antialiasing, True)
        painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        draw_layout(painter, place, cells, colours)
        painter.setPen(pen("#000000"))
        painter.setBrush(pya.QBrush())
        painter.drawRect(pya.QRectF(margin, margin, die_width, die_height))
        draw_scale(painter, margin, margin + die_height + 14, die_width, scale, die_size)
        draw_legend(painter, 2 * margin + die_width + 8, margin + 4, colours, counts)
    finally:
        painter.end()
    picture.save(image_path, "PNG")
    return width, height


def main():
    sizes, outputs = read_lef(lef_dir)
    units, die, components, nets = read_def(def_file)

    cells = {}
    unexplained = []
    for name, master, x, y, orient in components:
        unit, kind = classify(name, master)
        if kind == "unexplained":
            unexplained.append("%s (%s)" % (name, master))
        if master not in sizes:
            unexplained.append("%s (%s, no size in the LEF)" % (name, master))
            continue
        width, height = (round(side * units) for side in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = {"name": name, "master": master, "unit": unit, "kind": kind,
                       "box": (x, y, width, height)}
    if unexplained:
        print("FAIL classify: %d placed cells fit no unit and no physical cell rule: %s"
              % (len(unexplained), ", ".join(unexplained[:5])), file=sys.stderr)
        sys.exit(1)

    label = infer_units(cells, nets, outputs)
    inferred = collections.Counter()
    for name, cell in cells.items():
        if cell["kind"] == "anonymous":
            cell["unit"] = label.get(name, "unassigned logic")
            inferred[cell["unit"]] += 1

    cell_count = collections.Counter()
    area = collections.Counter()
    for cell in cells.values():
        group = "SRAM" if cell["master"].startswith("fakeram") else cell["unit"]
        cell_count[group] += 1
        area[group] += cell["box"][2] * cell["box"][3] / units ** 2

    width, height = draw(image, units, die, cells, cell_count)

    order = ["site %d %s" % (site, kind) for site in range(len(SITE_COLOURS)) for kind in ("lane", "bank")]
    order += [unit for unit, colour in SHARED_COLOURS]
    order += ["SRAM"] + [group for group, colour in GREY_COLOURS]
    print("%-24s %8s %10s %12s" % ("unit", "cells", "inferred", "area (um2)"))
    for group in order:
        if cell_count[group]:
            print("%-24s %8d %10d %12.1f" % (group, cell_count[group], inferred[group], area[group]))
    print("%-24s %8d %10d %12.1f" % ("total", sum(cell_count.values()), sum(inferred.values()),
                                      sum(area.values())))
    print("wrote %s, %d by %d pixels" % (image, width, height))


main()
