#!/usr/bin/env python3
"""Trace a static drop spot from the results of a sign-off run with power and ir."""
import argparse
import csv
import glob
import gzip
import math
import os
import re
import tomllib

PLATFORM = '/opt/orfs/flow/platforms/asap7'
SUPPLY_VOLTS = 0.7
IDLE_CELLS = ('FILLER', 'DECAP', 'TAPCELL')

# the kit's resistances as sign-off takes them, ohms a square or a cut
SHEET_OHMS = {'M1': 1.268, 'M2': 0.832}
RAIL_WIDTH_UM = 0.018
STACK_CUTS = {'V2': (17.2, 2), 'V3': (17.2, 2), 'V4': (11.8, 2), 'V5': (11.8, 1),
              'V6': (8.2, 2), 'V7': (8.2, 2), 'V8': (6.3, 2)}


def plain(name):
    return name.replace('\\', '')


def read_lef_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(PLATFORM, 'lef', '*.lef')):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE':
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_pin_caps(masters):
    caps = {}
    for path in glob.glob(os.path.join(PLATFORM, 'lib', 'NLDM', '*TT*.lib*')):
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell = found.group(1) if found.group(1) in masters else None
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*capacitance\s*:\s*([\d.eE+-]+)', line)
                if found and pin:
                    caps.setdefault((cell, pin), float(found.group(1)))
    return caps


class Layout:
    def __init__(self, path, sizes):
        self.sizes = sizes
        self.cells = {}
        self.nets = {}
        self.net_use = {}
        self.special = {'VDD': [], 'VSS': []}
        self.stacks = {'VDD': [], 'VSS': []}
        self.units = 1000
        self.driver_of = {}
        self.input_of = {}
        self._read(path)
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance == 'PIN':
                    continue
                if pin in ('Y', 'GCLK', 'Q', 'QN'):
                    self.driver_of.setdefault(instance, net)
                elif pin in ('A', 'CLK'):
                    self.input_of.setdefault(instance, net)
        self.srams = sorted(self.box(name) for name, value in self.cells.items()
                            if value[0].startswith('fakeram'))

    def _read(self, path):
        section = net = special_net = None
        component = re.compile(r'^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)')
        connection = re.compile(r'\( (\S+) (\S+) \)')
        stripe = re.compile(r'(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (\w+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)')
        via = re.compile(r'(?:ROUTED|NEW) M\d \d+ \+ SHAPE \w+ \( (\d+) (\d+) \) (\S+)')
        for line in open(path):
            if section is None:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    self.units = int(line.split()[3])
                elif line.startswith('COMPONENTS'):
                    section = 'components'
                elif line.startswith('SPECIALNETS'):
                    section = 'special'
                elif line.startswith('NETS'):
                    section = 'nets'
                continue
            if line.startswith('END '):
                section = None
                continue

            if section == 'components':
                found = component.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    self.cells[plain(name)] = (master, int(x) / self.units, int(y) / self.units, orient)

            elif section == 'special':
                if line.startswith('    - '):
                    special_net = line.split()[1]
                found = stripe.search(line)
                if found:
                    layer, width, kind, x0, y0, x1, y1 = found.groups()
                    x1 = x0 if x1 == '*' else x1
                    y1 = y0 if y1 == '*' else y1
                    self.special[special_net].append(
                        (layer, int(width) / self.units, kind, int(x0) / self.units,
                         int(y0) / self.units, int(x1) / self.units, int(y1) / self.units))
                    continue
                found = via.search(line)
                # every stack from the rails up to M9 starts with a VIA23
                if found and found.group(3).startswith('VIA23'):
                    self.stacks[special_net].append(
                        (int(found.group(1)) / self.units, int(found.group(2)) / self.units))

            elif section == 'nets':
                if line.startswith('    - '):
                    net = plain(line.split()[1])
                    self.nets[net] = []
                if net is None:
                    continue
                for instance, pin in connection.findall(line.split('+', 1)[0]):
                    self.nets[net].append((plain(instance), pin))
                if '+ USE' in line:
                    self.net_use[net] = line.split('+ USE')[1].split()[0]
                if '+' in line:
                    net = None

    def box(self, name):
        master, x, y, orient = self.cells[name]
        width, height = self.sizes.get(master, (0.0, 0.0))
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return x, y, x + width, y + height

    def centre(self, name):
        x0, y0, x1, y1 = self.box(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def channel(self, x, y):
        top = max(box[3] for box in self.srams)
        if y > top:
            return None
        for left, right in zip(self.srams, self.srams[1:]):
            if left[2] <= x <= right[0]:
                return left[2], right[0], top
        return None

    def rail(self, net, x, y):
        best = None
        for layer, width, kind, x0, y0, x1, y1 in self.special[net]:
            if layer == 'M1' and kind == 'FOLLOWPIN' and min(x0, x1) <= x <= max(x0, x1):
                if best is None or abs(y0 - y) < abs(best[0] - y):
                    best = (y0, min(x0, x1), max(x0, x1))
        return best

    def rail_stacks(self, net, rail):
        rail_y, low, high = rail
        return sorted(sx for sx, sy in self.stacks[net] if abs(sy - rail_y) < 1e-3 and low - 0.7 <= sx <= high + 0.7)

    def tree_depth(self, instance):
        depth = 0
        while depth < 50:
            net = self.input_of.get(instance)
            if net is None:
                return None
            source = self.nets[net][0][0]
            if source == 'PIN':
                return depth
            instance = source
            depth += 1
        return None

    def is_active(self, name):
        return name in self.cells and not self.cells[name][0].startswith(IDLE_CELLS)

    def is_clock_buffer(self, name):
        net = self.driver_of.get(name)
        return bool(net) and self.net_use.get(net) == 'CLOCK' and self.cells[name][0].startswith('BUF')


def read_voltages(run, net):
    rows = []
    with open(os.path.join(run, 'ir', '%s.voltage.csv' % net)) as handle:
        for row in csv.DictReader(handle):
            volts = float(row['Voltage'])
            drop = SUPPLY_VOLTS - volts if net == 'VDD' else volts
            rows.append((drop, plain(row['Instance']), float(row['X location']), float(row['Y location'])))
    return rows


def read_power(run):
    power = {}
    with open(os.path.join(run, 'power', 'instances.tsv')) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        for line in handle:
            values = dict(zip(header, line.rstrip('\n').split('\t')))
            power[plain(values['instance'])] = float(values['total_w']) * 1e6
    return power


def read_wire_caps(run, wanted):
    caps = {}
    names = {}
    for path in sorted(glob.glob(os.path.join(run, 'parasitics', '*.spef')))[:1]:
        for line in open(path):
            if line.startswith('*D_NET'):
                words = line.split()
                net = plain(names.get(words[1], words[1]))
                if net in wanted:
                    caps[net] = float(words[2]) * 1e3
            elif re.match(r'\*\d+ ', line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    return caps


def read_feed(path):
    with open(path, 'rb') as handle:
        return tomllib.load(handle)['power']['sources']


def stack_ohms():
    return sum(ohms / cuts for ohms, cuts in STACK_CUTS.values())


def rail_ohms_per_um():
    m1 = SHEET_OHMS['M1'] / RAIL_WIDTH_UM
    m2 = SHEET_OHMS['M2'] / RAIL_WIDTH_UM
    return m1 * m2 / (m1 + m2)


def drop_at(profile, x):
    if not profile:
        return float('nan')
    before = [entry for entry in profile if entry[0] <= x]
    after = [entry for entry in profile if entry[0] >= x]
    if not before or not after:
        return min(profile, key=lambda entry: abs(entry[0] - x))[1]
    (x0, drop0), (x1, drop1) = before[-1], after[0]
    return drop0 if x1 == x0 else drop0 + (drop1 - drop0) * (x - x0) / (x1 - x0)


def print_neighbours(layout, power, drops, x, y, radius):
    near = []
    for name, value in layout.cells.items():
        if name in power and not value[0].startswith(IDLE_CELLS):
            cx, cy = layout.centre(name)
            if math.hypot(cx - x, cy - y) <= radius:
                near.append((power[name], name, value[0], cx, cy))
    total = sum(entry[0] for entry in near)
    print('  cells within %.1f um: %d, %.1f uW (%.1f uA)' % (radius, len(near), total, total / SUPPLY_VOLTS))
    for watts, name, master, cx, cy in sorted(near, reverse=True)[:5]:
        print('    %-40s %-22s (%7.3f, %6.3f) %6.2f uW %6.2f mV' %
              (name, master, cx, cy, watts, 1e3 * drops.get(name, 0.0)))


def print_point(layout, power, rows, feed, net, x, y, radius):
    channel = layout.channel(x, y)
    where = 'channel %.1f to %.1f um' % channel[:2] if channel else 'outside the SRAM channels'
    drops = {}
    for drop, name, px, py in rows:
        drops[name] = max(drop, drops.get(name, drop))
    print('%s at (%.3f, %.3f) um, %s' % (net, x, y, where))

    inside = [box for box in layout.srams if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    if inside:
        print('  the point is on an SRAM, fed by its own M5 and M8 straps')
        print_neighbours(layout, power, drops, x, y, radius)
        return
    rail = layout.rail(net, x, y)
    rail_y, low, high = rail
    stacks = layout.rail_stacks(net, rail)
    profile = sorted((px, drop) for drop, name, px, py in rows if abs(py - rail_y) < 1e-3 and low - 0.1 <= px <= high + 0.1)
    print('  rail y %.3f um, x %.3f to %.3f, stacks up to M9 at x %s' %
          (rail_y, low, high, ', '.join('%.3f' % sx for sx in stacks) or 'none'))
    if stacks:
        nearest = min(stacks, key=lambda sx: abs(sx - x))
        distance = abs(nearest - x)
        lowest = min(profile, key=lambda entry: entry[1])
        print('  drop %.2f mV at the point, lowest on the rail %.2f mV at x %.3f, nearest stack %.3f um away' %
              (1e3 * drop_at(profile, x), 1e3 * lowest[1], lowest[0], distance))
        print('  rail %.1f ohm/um (M1 and M2), so %.0f ohm to that stack; a stack %.1f ohm' %
              (rail_ohms_per_um(), rail_ohms_per_um() * distance, stack_ohms()))
    on_rail = []
    for name, value in layout.cells.items():
        if value[0].startswith(IDLE_CELLS) or name not in power:
            continue
        x0, y0, x1, y1 = layout.box(name)
        if (abs(y0 - rail_y) < 1e-3 or abs(y1 - rail_y) < 1e-3) and low <= x0 and x1 <= high:
            on_rail.append((power[name], name, value[0], x0))
    total = sum(entry[0] for entry in on_rail)
    print('  cells on the rail: %d, %.1f uW (%.1f uA)' % (len(on_rail), total, total / SUPPLY_VOLTS))
    for watts, name, master, x0 in sorted(on_rail, reverse=True)[:5]:
        print('    %-40s %-22s x %8.3f %7.2f uW %6.2f mV' % (name, master, x0, watts, 1e3 * drops.get(name, 0.0)))

    if channel:
        low, high, top = channel
        for other in ('VDD', 'VSS'):
            rails = {round(shape[4], 3) for shape in layout.special[other]
                     if shape[0] == 'M1' and shape[2] == 'FOLLOWPIN' and low < shape[3] < high and shape[4] < top}
            counts = []
            for strap in sorted({shape[3] for shape in layout.special[other]
                                 if shape[0] == 'M9' and low - 0.6 <= shape[3] <= high + 0.6}):
                count = sum(1 for sx, sy in layout.stacks[other] if abs(sx - strap) < 0.7 and round(sy, 3) in rails)
                counts.append('x %.3f %d' % (strap, count))
            print('  %s M9 straps over the channel and the stacks under each, of %d rails: %s' %
                  (other, len(rails), ', '.join(counts)))
        crossing = [shape for shape in layout.special[net] if shape[0] in ('M5', 'M8') and shape[2] == 'STRIPE'
                    and shape[1] > 0.1 and shape[4] < top
                    and min(shape[3], shape[5]) < rail[2] and max(shape[3], shape[5]) > rail[1]]
        print('  M5 or M8 straps of %s over the rows of the channel: %d' % (net, len(crossing)))
        cells = [(power[name], name) for name, value in layout.cells.items()
                 if name in power and not value[0].startswith(IDLE_CELLS)
                 and low <= layout.centre(name)[0] <= high and layout.centre(name)[1] <= top]
        print('  cells in the channel: %d, %.1f uW' % (len(cells), sum(entry[0] for entry in cells)))

    points = sorted(feed.get(net, []), key=lambda point: math.hypot(point[1] - x, point[2] - y))[:3]
    print('  nearest feed points: %s' % ', '.join(
        '(%.3f, %.0f) %.1f um' % (point[1], point[2], math.hypot(point[1] - x, point[2] - y)) for point in points))

    print_neighbours(layout, power, drops, x, y, radius)


def print_clock_buffer(layout, power, drops, wire_caps, pin_caps, name, sinks_too):
    net = layout.driver_of[name]
    sinks = [(sink, pin) for sink, pin in layout.nets[net][1:] if sink != 'PIN']
    places = [layout.centre(sink) for sink, pin in sinks]
    pins = sum(pin_caps.get((layout.cells[sink][0], pin), 0.0) for sink, pin in sinks)
    wire = wire_caps.get(net, float('nan'))
    cx, cy = layout.centre(name)
    print('  %-30s %-20s (%7.2f, %6.2f) depth %s, %5.2f uW, VDD %.2f VSS %.2f mV, %2d sinks '
          'x %.1f to %.1f y %.1f to %.1f, load %.1f fF (wire %.1f)' %
          (name, layout.cells[name][0], cx, cy, layout.tree_depth(name), power.get(name, float('nan')),
           1e3 * drops['VDD'].get(name, 0.0), 1e3 * drops['VSS'].get(name, 0.0), len(sinks),
           min(place[0] for place in places), max(place[0] for place in places),
           min(place[1] for place in places), max(place[1] for place in places), wire + pins, wire))
    if sinks_too:
        for sink, pin in sinks:
            count = len(layout.nets.get(layout.driver_of.get(sink), [])) - 1
            print('      %-34s %-22s (%7.2f, %6.2f) %6.2f uW, %d sinks' %
                  (sink, layout.cells[sink][0], *layout.centre(sink), power.get(sink, float('nan')), count))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', help='output folder of a sign-off run with power and ir')
    parser.add_argument('def_file')
    parser.add_argument('--feed', default='signoff/feed.toml')
    parser.add_argument('--radius', type=float, default=2.0)
    parser.add_argument('--point', nargs=3, action='append', default=[], metavar=('NET', 'X', 'Y'),
                        help='a point to trace besides the worst pin of each net')
    parser.add_argument('--instance', action='append', default=[],
                        help='a clock buffer whose sinks are listed wherever it stands')
    parser.add_argument('--clock-top', type=int, default=8,
                        help='clock buffers listed for each channel, by power')
    arguments = parser.parse_args()

    layout = Layout(arguments.def_file, read_lef_sizes())
    power = read_power(arguments.run)
    feed = read_feed(arguments.feed)
    rows = {net: read_voltages(arguments.run, net) for net in ('VDD', 'VSS')}
    drops = {net: {} for net in rows}
    points = []
    for net in ('VDD', 'VSS'):
        for drop, name, x, y in rows[net]:
            drops[net][name] = max(drop, drops[net].get(name, drop))
        # sign-off judges only cells with signal pins, so fill, decaps and taps are left out
        worst = max(row for row in rows[net] if layout.is_active(row[1]))
        print('%s worst pin: %.2f mV at %s (%.3f, %.3f)' % (net, 1e3 * worst[0], worst[1], worst[2], worst[3]))
        points.append((net, worst[2], worst[3]))
    points += [(net, float(x), float(y)) for net, x, y in arguments.point]

    channels = []
    for net, x, y in points:
        print()
        print_point(layout, power, rows[net], feed, net, x, y, arguments.radius)
        channel = layout.channel(x, y)
        if channel and channel not in channels:
            channels.append(channel)

    masters = {value[0] for value in layout.cells.values()}
    summaries = {}
    listed = {name: [name] for name in arguments.instance}
    for low, high, top in channels:
        title = 'channel %.1f to %.1f um' % (low, high)
        for net in ('VDD', 'VSS'):
            inside = [(drop, name) for name, drop in drops[net].items()
                      if layout.is_active(name) and low <= layout.centre(name)[0] <= high and layout.centre(name)[1] <= top]
            drop, name = max(inside)
            summaries.setdefault(title, []).append('worst %s %.2f mV at %s' % (net, 1e3 * drop, name))
        found = [name for name in layout.cells if layout.is_clock_buffer(name)
                 and low <= layout.centre(name)[0] <= high and layout.centre(name)[1] <= top]
        found.sort(key=lambda name: -power.get(name, 0.0))
        listed[title] = found[:arguments.clock_top]
    wire_caps = read_wire_caps(arguments.run, {layout.driver_of[name] for names in listed.values() for name in names})
    pin_caps = read_pin_caps(masters)
    for title, names in listed.items():
        print()
        if title in arguments.instance:
            print('clock buffer %s:' % title)
        else:
            print('%s: %s' % (title, ', '.join(summaries[title])))
            print('clock buffers in the channel, by power:')
        for name in names:
            print_clock_buffer(layout, power, drops, wire_caps, pin_caps, name, title in arguments.instance)


if __name__ == '__main__':
    main()
