#!/usr/bin/env python3
"""Metal-only ECO: the change list, the patched DEF, the splice of new wiring, the comparison and the slack.

    eco.py patch START.def CHANGES.eco PATCHED.def TOUCHED.txt VIAS.txt --lef LEF...
    eco.py splice PATCHED.def ROUTED.def TOUCHED.txt FINAL.def --lef TECH_LEF
    eco.py compare START.def FINAL.def CHANGES.eco --lef LEF...
    eco.py timing START_SLOW.log START_FAST.log FINAL_SLOW.log FINAL_FAST.log
"""

import argparse
import re
import sys

import eco_def

REVISION = re.compile(r'^u_metal_rev\.bit(\d)_(hi|lo)$')
SIGNAL_LAYERS = {'M2', 'M3', 'M4', 'M5', 'M6', 'M7'}


class ChangeError(Exception):
    pass


def read_changes(path):
    changes = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            where = f'{path}:{number}'
            verb = words[0]
            if verb == 'create' and len(words) == 2:
                changes.append((where, verb, words[1]))
            elif verb == 'connect' and len(words) == 3 and '/' in words[1]:
                changes.append((where, verb, *words[1].rsplit('/', 1), words[2]))
            elif verb == 'disconnect' and len(words) == 2 and '/' in words[1]:
                changes.append((where, verb, *words[1].rsplit('/', 1)))
            elif verb == 'revision' and len(words) == 3 and words[1].isdigit() and words[2] in ('0', '1'):
                changes.append((where, verb, int(words[1]), int(words[2])))
            else:
                raise ChangeError(f'{where}: not an edit of a metal-only change: {line.strip()} '
                                  '(edits are create, connect, disconnect and revision; '
                                  'no cell may be added, removed, resized or moved)')
    if not changes:
        raise ChangeError(f'{path}: no edits')
    return changes


class Netlist:
    """Connections of a DEF's nets, with the cells and pins that they reach."""

    def __init__(self, layout, macro_pins):
        self.masters = {}
        self.names = {}
        for statement in layout.statements('COMPONENTS'):
            name, master, _ = eco_def.parse_component(statement)
            self.masters[name] = master
            self.names[eco_def.unescape(name)] = name
        self.ports = {}
        for statement in layout.statements('PINS'):
            words = ' '.join(statement).split()
            direction = words[words.index('DIRECTION') + 1] if 'DIRECTION' in words else 'INPUT'
            self.ports[words[1]] = direction
        self.macro_pins = macro_pins
        self.nets = {}
        self.net_names = {}
        self.properties = {}
        self.where = {}
        for statement in layout.statements('NETS'):
            name, connections, properties, _ = eco_def.split_net(statement)
            self.nets[name] = list(connections)
            self.net_names[eco_def.unescape(name)] = name
            self.properties[name] = properties
            for connection in connections:
                self.where[connection] = name
        self.start_where = dict(self.where)
        self.touched = []
        self.created = []

    def instance(self, where, name):
        found = self.names.get(eco_def.unescape(name))
        if found is None:
            raise ChangeError(f'{where}: no cell {name}')
        return found

    def direction(self, inst, pin):
        if inst == 'PIN':
            return {'INPUT': 'OUTPUT', 'OUTPUT': 'INPUT'}.get(self.ports.get(pin), 'INOUT')
        return self.macro_pins.get(self.masters[inst], {}).get(pin, 'INPUT')

    def touch(self, net):
        if net not in self.touched:
            self.touched.append(net)

    def move(self, connection, net):
        old = self.where.get(connection)
        if old is not None:
            self.nets[old].remove(connection)
            self.touch(old)
            del self.where[connection]
        if net is not None:
            self.nets[net].append(connection)
            self.where[connection] = net
            self.touch(net)

    def pin(self, where, inst_name, pin):
        inst = self.instance(where, inst_name)
        master = self.masters[inst]
        if pin not in self.macro_pins.get(master, {}):
            raise ChangeError(f'{where}: {master} has no pin {pin}')
        if REVISION.match(inst):
            raise ChangeError(f'{where}: {inst} is a revision cell, which only a revision edit may rewire')
        connection = (inst, pin)
        if not inst.startswith('spare_') and connection not in self.where:
            raise ChangeError(f'{where}: {inst}/{pin} is on no net, and only spare cells may take new connections')
        return connection

    def apply(self, changes):
        for where, verb, *words in changes:
            if verb == 'create':
                net = words[0]
                if net in self.nets or eco_def.unescape(net) in self.net_names:
                    raise ChangeError(f'{where}: net {net} exists')
                self.net_names[eco_def.unescape(net)] = net
                self.nets[net] = []
                self.properties[net] = ['USE SIGNAL']
                self.created.append(net)
                self.touch(net)
            elif verb == 'connect':
                connection = self.pin(where, words[0], words[1])
                net = self.net_names.get(eco_def.unescape(words[2]), words[2])
                if net not in self.nets:
                    raise ChangeError(f'{where}: no net {net}')
                if self.where.get(connection) == net:
                    raise ChangeError(f'{where}: {words[0]}/{words[1]} is on {net} already')
                self.move(connection, net)
            elif verb == 'disconnect':
                connection = self.pin(where, words[0], words[1])
                if connection not in self.where:
                    raise ChangeError(f'{where}: {words[0]}/{words[1]} is on no net')
                self.move(connection, None)
            elif verb == 'revision':
                self.revision(where, *words)

        for net in self.touched:
            drivers = [connection for connection in self.nets[net]
                       if self.direction(*connection) in ('OUTPUT', 'INOUT')]
            if len(drivers) > 1:
                raise ChangeError(f'net {net} has {len(drivers)} drivers: '
                                  + ', '.join(f'{inst}/{pin}' for inst, pin in drivers))
            if not drivers and self.nets[net]:
                raise ChangeError(f'net {net} has loads and no driver')
        for connection, net in self.start_where.items():
            inst, pin = connection
            if connection not in self.where and inst != 'PIN' and self.direction(inst, pin) == 'INPUT':
                raise ChangeError(f'input {inst}/{pin} leaves {net} for no net, and would float')

    def revision(self, where, bit, value):
        low, high = f'u_metal_rev.bit{bit}_lo', f'u_metal_rev.bit{bit}_hi'
        if low not in self.masters or high not in self.masters:
            raise ChangeError(f'{where}: the layout has no revision pair {bit}')
        source = self.where.get((low, 'L'))
        target = self.where.get((high, 'H'))
        if source is None:
            raise ChangeError(f'{where}: {low}/L is on no net')
        if target is None:
            target = f'u_metal_rev.high_{bit}'
            if target in self.nets:
                raise ChangeError(f'{where}: net {target} exists but {high}/H is not on it')
            self.nets[target] = []
            self.properties[target] = ['USE SIGNAL']
            self.created.append(target)
            self.move((high, 'H'), target)
        if value == 0:
            source, target = target, source
        loads = [connection for connection in self.nets[source] if connection not in ((low, 'L'), (high, 'H'))]
        if not loads:
            raise ChangeError(f'{where}: revision bit {bit} is {value} already')
        for connection in loads:
            self.move(connection, target)


def net_lines(name, connections, properties, wiring=()):
    pins = ' '.join(f'( {inst} {pin} )' for inst, pin in connections)
    extra = ''.join(f' + {item}' for item in properties)
    if not wiring:
        return [f'    - {name} {pins}{extra} ;\n']
    statements = [' '.join(f'( {word[1:-1].replace(",", " ")} )' if word.startswith('(') else word
                           for word in wire.split()) for wire in wiring]
    lines = [f'    - {name} {pins}{extra}\n', f'      + ROUTED {statements[0]}\n']
    lines.extend(f'      NEW {statement}\n' for statement in statements[1:])
    lines[-1] = lines[-1].rstrip('\n') + ' ;\n'
    return lines


def rewrite_nets(source, target, replace, added, count_change):
    """Copies a DEF, with some NETS entries replaced and others added at the end."""
    section = False
    statement = []
    with open(source) as text, open(target, 'w') as out:
        for line in text:
            words = line.split()
            if not section:
                if words[:1] == ['NETS'] and words[-1:] == [';']:
                    section = True
                    line = f'NETS {int(words[1]) + count_change} ;\n'
                out.write(line)
                continue
            if words[:2] == ['END', 'NETS']:
                for lines in added:
                    out.writelines(lines)
                out.write(line)
                section = False
                continue
            statement.append(line)
            if line.rstrip().endswith(';'):
                name = statement[0].split()[1]
                out.writelines(replace.get(name, statement))
                statement = []


def patch(args):
    layout = eco_def.Layout(args.start)
    _, macro_pins = eco_def.read_lef_views(args.lef)
    netlist = Netlist(layout, macro_pins)
    netlist.apply(read_changes(args.changes))
    replace = {name: net_lines(name, netlist.nets[name], netlist.properties[name])
               for name in netlist.touched if name not in netlist.created}
    added = [net_lines(name, netlist.nets[name], netlist.properties[name]) for name in netlist.created]
    rewrite_nets(args.start, args.patched, replace, added, len(added))
    with open(args.touched, 'w') as out:
        for name in netlist.touched:
            out.write(f'{name}\n')

    # vias onto the cells' M1 pins of the touched nets, for the router to keep
    vias = set()
    for statement in layout.statements('NETS'):
        name, _, _, wiring = eco_def.split_net(statement)
        if name not in netlist.touched:
            continue
        for wire in wiring:
            words = wire.split()
            if words[0] == 'M1' and len(words) == 3 and words[1].startswith('('):
                x, y = words[1][1:-1].split(',')[:2]
                vias.add(f'{x} {y} {words[2]}')
    with open(args.vias, 'w') as out:
        out.writelines(f'{via}\n' for via in sorted(vias))
    for name in netlist.touched:
        pins = ' '.join(f'{inst}/{pin}' for inst, pin in netlist.nets[name])
        state = 'new' if name in netlist.created else 'changed'
        print(f'{state} net {name}: {pins}')
    print(f'patch: {len(netlist.touched)} nets to route, {len(netlist.created)} of them new')


def read_touched(path):
    with open(path) as text:
        touched = [line.strip() for line in text if line.strip()]
    if not touched:
        raise ChangeError(f'{path}: no nets')
    return touched


def splice(args):
    touched = read_touched(args.touched)
    patched = eco_def.Layout(args.patched)
    routed = eco_def.Layout(args.routed)
    via_layers, _ = eco_def.read_lef_views(args.lef)
    via_layers.update(eco_def.def_vias(patched))

    components = {}
    for statement in patched.statements('COMPONENTS'):
        name, master, place = eco_def.parse_component(statement)
        components[name] = (master, place)
    for statement in routed.statements('COMPONENTS'):
        name, master, place = eco_def.parse_component(statement)
        if components.pop(name, None) != (master, place):
            raise ChangeError(f'the routing session changed or added cell {name} ({master})')
    if components:
        raise ChangeError(f'the routing session removed {len(components)} cells, among them {next(iter(components))}')

    before = {}
    for statement in patched.statements('NETS'):
        name, connections, properties, _ = eco_def.split_net(statement)
        if name in touched:
            before[name] = (sorted(connections), properties)
    # The pin vias come back as FIXED wiring, which the result writes as
    # ROUTED like the rest of the net. The net's own properties are kept, since
    # the routing session may have made it a clock net.
    replace = {}
    for statement in routed.statements('NETS'):
        name, connections, _, wiring = eco_def.split_net(statement)
        if name not in touched:
            # held nets come back as special nets, their pins listed here without wiring
            if wiring:
                raise ChangeError(f'the routing session gave net {name} new wiring, though it was held')
            continue
        if sorted(connections) != before[name][0]:
            raise ChangeError(f'the routing session changed the pins of net {name}')
        for wire in wiring:
            eco_def.statement_layers(wire, via_layers)
        replace[name] = net_lines(name, connections, before[name][1], wiring)
    missing = [name for name in touched if name not in replace]
    if missing:
        raise ChangeError(f'the routing session lost {len(missing)} nets: {" ".join(missing[:5])}')
    rewrite_nets(args.patched, args.final, replace, [], 0)
    print(f'splice: new wiring of {len(replace)} nets')


def wire_length(wiring):
    """Length of a net's wire paths in database units, by layer."""
    lengths = {}
    for wire in wiring:
        words = wire.split()
        points = [tuple(int(value) for value in word[1:-1].split(',')[:2])
                  for index, word in enumerate(words) if word.startswith('(') and words[index - 1] != 'RECT']
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[words[0]] = lengths.get(words[0], 0) + abs(x2 - x1) + abs(y2 - y1)
    return lengths


def compare(args):
    start = eco_def.Layout(args.start)
    final = eco_def.Layout(args.final)
    via_layers, macro_pins = eco_def.read_lef_views(args.lef)
    via_layers.update(eco_def.def_vias(final))
    netlist = Netlist(start, macro_pins)
    netlist.apply(read_changes(args.changes))
    touched = set(netlist.touched)
    dbu = int(start.header_value('UNITS').split()[-1])
    failed = 0

    def result(name, passed, detail):
        nonlocal failed
        print(f'{"PASS" if passed else "FAIL"} {name}: {detail}')
        failed += 0 if passed else 1

    for key in ('DIEAREA', 'UNITS'):
        result(f'eco {key.lower()}', start.header_value(key) == final.header_value(key),
               f'{final.header_value(key)} against {start.header_value(key)}')

    rows = [line.split() for line in start.header if line.split()[:1] == ['ROW']]
    result('eco rows', rows == [line.split() for line in final.header if line.split()[:1] == ['ROW']],
           f'{len(rows)} rows')

    placed = {}
    for statement in start.statements('COMPONENTS'):
        name, master, place = eco_def.parse_component(statement)
        placed[name] = (master, place)
    moved = []
    for statement in final.statements('COMPONENTS'):
        name, master, place = eco_def.parse_component(statement)
        if placed.pop(name, None) != (master, place):
            moved.append(name)
    moved.extend(placed)
    cells = final.counts['COMPONENTS']
    result('eco cells', not moved,
           f'{cells} cells and fill, {len(moved)} added, removed, resized or moved'
           + (f' ({", ".join(moved[:5])})' if moved else ''))

    for section in ('PINS', 'BLOCKAGES', 'FILLS'):
        same = [' '.join(' '.join(item).split()) for item in start.statements(section)] == \
               [' '.join(' '.join(item).split()) for item in final.statements(section)]
        result(f'eco {section.lower()}', same, f'{len(start.statements(section))} items')

    specials = {}
    for statement in start.statements('SPECIALNETS'):
        name, connections, properties, wiring = eco_def.split_special(statement)
        specials[name] = (sorted(connections), properties, sorted(wiring))
    changed = []
    for statement in final.statements('SPECIALNETS'):
        name, connections, properties, wiring = eco_def.split_special(statement)
        if specials.pop(name, None) != (sorted(connections), properties, sorted(wiring)):
            changed.append(name)
    changed.extend(specials)
    result('eco special nets', not changed,
           f'{final.counts["SPECIALNETS"]} special nets, {len(changed)} differ'
           + (f' ({", ".join(changed[:5])})' if changed else ''))

    nets = {}
    start_lengths = {}
    for statement in start.statements('NETS'):
        name, connections, properties, wiring = eco_def.split_net(statement)
        if name in touched:
            start_lengths[name] = sum(wire_length(wiring).values())
        else:
            nets[name] = (sorted(connections), properties, sorted(wiring))
    differ = []
    rerouted = {}
    for statement in final.statements('NETS'):
        name, connections, properties, wiring = eco_def.split_net(statement)
        if name in touched:
            rerouted[name] = (connections, wiring)
            continue
        if nets.pop(name, None) != (sorted(connections), properties, sorted(wiring)):
            differ.append(name)
    differ.extend(nets)
    result('eco untouched nets', not differ,
           f'{final.counts["NETS"] - len(touched)} nets keep their pins and wiring, {len(differ)} differ'
           + (f' ({", ".join(differ[:5])})' if differ else ''))

    for name in netlist.touched:
        if name not in rerouted:
            result(f'eco net {name}', False, 'missing from the result')
            continue
        connections, wiring = rerouted[name]
        expected = sorted(netlist.nets[name])
        problems = []
        if sorted(connections) != expected:
            problems.append('pins differ from the change list')
        if expected and not wiring and len(expected) > 1:
            problems.append('no wiring')
        for wire in wiring:
            layers = eco_def.statement_layers(wire, via_layers)
            words = wire.split()
            if words[0] == 'M1' and not (len(words) == 2 and words[1].startswith('(')) and \
                    not (len(words) == 3 and words[2] in via_layers):
                problems.append(f'M1 wire {wire}')
            elif layers - SIGNAL_LAYERS - {'M1', 'V1', 'V2', 'V3', 'V4', 'V5', 'V6'}:
                problems.append(f'wire on {" ".join(sorted(layers - SIGNAL_LAYERS))}')
        lengths = wire_length(wiring)
        detail = ' '.join(f'{layer} {lengths[layer] / dbu:.1f}' for layer in sorted(lengths))
        before = f'{start_lengths[name] / dbu:.1f} um' if name in start_lengths else 'new'
        result(f'eco net {name}', not problems,
               f'{len(connections)} pins, wire {sum(lengths.values()) / dbu:.1f} um (start {before}), '
               f'by layer {detail or "none"}'
               + (f' ({"; ".join(problems[:3])})' if problems else ''))

    print('rerouted nets: ' + ' '.join(netlist.touched))
    if failed:
        print(f'eco compare: {failed} failed')
        return 1
    print(f'eco compare: only the {len(touched)} nets of the change list differ from {args.start}')
    return 0


TIMING_LINE = re.compile(r'^timing (slow|fast): setup (\S+) ps, hold (\S+) ps')
NET_LINE = re.compile(r'^timing (slow|fast) net (\S+): setup (\S+) ps, hold (\S+) ps')
SINK_LINE = re.compile(r'^timing (slow|fast) sink (\S+) (\S+): arrival (\S+) ps, hold (\S+) ps')


def read_timing(path, sinks=None):
    block = {}
    nets = {}
    with open(path) as text:
        for line in text:
            found = TIMING_LINE.match(line)
            if found:
                block = {'setup': found.group(2), 'hold': found.group(3)}
            found = NET_LINE.match(line)
            if found:
                nets[found.group(2)] = {'setup': found.group(3), 'hold': found.group(4)}
            found = SINK_LINE.match(line)
            if found and sinks is not None:
                sinks[found.group(3)] = {'net': found.group(2), 'arrival': found.group(4), 'hold': found.group(5)}
    if not block:
        raise ChangeError(f'{path}: no timing line')
    return block, nets


def clock_sinks(start_log, final_log):
    """Registers on a rerouted clock net at the fast corner: none may end with
    less hold than the block's worst at the start."""
    before, after = {}, {}
    start_block, _ = read_timing(start_log, before)
    read_timing(final_log, after)
    if start_block['hold'] == 'none':
        raise ChangeError(f'{start_log}: no worst hold of the block')
    floor = float(start_block['hold'])
    failed = []
    rows = []
    # A spare flop's clock pin moves from its island's tie net onto a clock
    # net, so registers are matched by name and a tie net's sinks are new.
    for register in sorted(after):
        new = after[register]
        old = before.get(register, {'arrival': 'new', 'hold': 'new'})
        if old['hold'] == 'none' and old['arrival'] == 'none':
            old = {'arrival': 'new', 'hold': 'new'}
        low = new['hold'] != 'none' and float(new['hold']) < floor
        if low:
            failed.append(register)
        rows.append((new['net'], register, old['arrival'], new['arrival'], old['hold'], new['hold'],
                     'FAIL' if low else ''))
    for register in before:
        if register not in after:
            failed.append(register)
            rows.append((before[register]['net'], register, before[register]['arrival'], 'gone',
                         before[register]['hold'], 'gone', 'FAIL'))
    if not rows:
        print('clock sinks: no touched net reaches a clock pin')
        return 0
    width = max(len(row[1]) for row in rows)
    print(f'{"fast corner (ps)":28} {"register":{width}} {"arrival":>8} {"eco":>8} {"hold":>8} {"eco":>8}')
    for net, register, arrival, arrival_eco, hold, hold_eco, mark in rows:
        print(f'{net:28} {register:{width}} {arrival:>8} {arrival_eco:>8} {hold:>8} {hold_eco:>8} {mark}'.rstrip())
    if failed:
        print(f'FAIL eco clock sinks: {len(failed)} registers below the start\'s worst hold of {floor:.1f} ps '
              f'or gone: {" ".join(failed[:10])}')
        return 1
    print(f'PASS eco clock sinks: {len(after)} registers on rerouted clock nets keep at least the start\'s '
          f'worst hold of {floor:.1f} ps')
    return 0


def timing(args):
    """Slack of the start and of the result at each corner, from the timing sessions' logs."""
    failed = 0
    rows = []
    for corner, start_log, final_log in (('slow', args.start_slow, args.final_slow),
                                         ('fast', args.start_fast, args.final_fast)):
        start_block, start_nets = read_timing(start_log)
        final_block, final_nets = read_timing(final_log)
        for check in ('setup', 'hold'):
            before, after = start_block[check], final_block[check]
            worse = after != 'none' and float(after) < 0 and (before == 'none' or float(after) < float(before))
            failed += worse
            rows.append((f'{corner} {check}', 'block', before, after, 'FAIL' if worse else ''))
            for name in final_nets:
                rows.append((f'{corner} {check}', name, start_nets.get(name, {}).get(check, 'new'),
                             final_nets[name][check], ''))
    width = max(len(row[1]) for row in rows)
    print(f'{"slack (ps)":12} {"path through":{width}} {"start":>8} {"eco":>8}')
    for corner, name, before, after, mark in rows:
        print(f'{corner:12} {name:{width}} {before:>8} {after:>8} {mark}'.rstrip())
    sinks_failed = clock_sinks(args.start_fast, args.final_fast)
    if failed:
        print(f'FAIL eco timing: {failed} worst slacks negative and worse than the start')
        return 1
    print('PASS eco timing: no worst slack of the block went negative')
    return sinks_failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('patch')
    command.add_argument('start')
    command.add_argument('changes')
    command.add_argument('patched')
    command.add_argument('touched')
    command.add_argument('vias')
    command.add_argument('--lef', nargs='+', required=True)
    command = commands.add_parser('splice')
    command.add_argument('patched')
    command.add_argument('routed')
    command.add_argument('touched')
    command.add_argument('final')
    command.add_argument('--lef', nargs='+', required=True)
    command = commands.add_parser('compare')
    command.add_argument('start')
    command.add_argument('final')
    command.add_argument('changes')
    command.add_argument('--lef', nargs='+', required=True)
    command = commands.add_parser('timing')
    for name in ('start_slow', 'start_fast', 'final_slow', 'final_fast'):
        command.add_argument(name)
    args = parser.parse_args()
    try:
        return {'patch': patch, 'splice': splice, 'compare': compare, 'timing': timing}[args.command](args) or 0
    except (OSError, ValueError, IndexError, KeyError, ChangeError, eco_def.DefError) as error:
        print(f'FAIL eco {args.command}: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
