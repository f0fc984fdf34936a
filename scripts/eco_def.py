"""Reading of a routed DEF for the ECO stage and the base digest."""

import gzip
import hashlib
import re

FILL_MASTER = re.compile(r'^(FILLER|DECAP)')
SECTIONS = ('VIAS', 'COMPONENTS', 'PINS', 'BLOCKAGES', 'SPECIALNETS', 'NETS', 'FILLS')


class DefError(Exception):
    pass


def unescape(name):
    return name.replace('\\', '')


def digest(lines):
    hasher = hashlib.sha256()
    for line in lines:
        hasher.update(line.encode())
        hasher.update(b'\n')
    return hasher.hexdigest()


def open_text(path):
    if str(path).endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def read_lef_views(paths):
    """Layers of each via, and the pins of each macro with their direction."""
    via_layers = {}
    pins = {}
    for path in paths:
        via = macro = pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'VIA' and len(words) >= 2 and macro is None:
                    via = words[1]
                    via_layers[via] = []
                elif words[0] == 'LAYER' and via is not None and len(words) >= 2:
                    via_layers[via].append(words[1])
                elif words[0] == 'MACRO' and len(words) >= 2:
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == 'PIN' and macro is not None and len(words) >= 2:
                    pin = words[1]
                    pins[macro][pin] = 'INPUT'
                elif words[0] == 'DIRECTION' and pin is not None and len(words) >= 2:
                    pins[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) >= 2:
                    if words[1] == via:
                        via = None
                    elif words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return via_layers, pins


def entries(lines):
    """Statements of a section, each from its '-' to the ';' that ends it."""
    current = []
    for line in lines:
        stripped = line.strip()
        if not current and not stripped.startswith('-'):
            if stripped:
                raise DefError(f'line outside a statement: {stripped[:60]}')
            continue
        current.append(line)
        if stripped.endswith(';'):
            yield current
            current = []
    if current:
        raise DefError(f'statement without its end: {current[0].strip()[:60]}')


class Layout:
    """A DEF split into its header and sections, each section kept as text."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.sections = {}
        self.counts = {}
        self.order = []
        section = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if section is None:
                    if words and words[0] in SECTIONS and len(words) >= 2 and words[-1] == ';':
                        section = words[0]
                        self.counts[section] = int(words[1])
                        self.sections[section] = []
                        self.order.append(section)
                    elif words[:2] == ['END', 'DESIGN']:
                        self.order.append(None)
                    else:
                        self.header.append(line)
                elif words[:2] == ['END', section]:
                    section = None
                else:
                    self.sections[section].append(line)
        if section is not None:
            raise DefError(f'{path}: section {section} has no END')
        if None not in self.order:
            raise DefError(f'{path}: no END DESIGN')
        for needed in ('COMPONENTS', 'NETS', 'SPECIALNETS'):
            if needed not in self.sections:
                raise DefError(f'{path}: no {needed} section')

    def statements(self, section):
        return list(entries(self.sections.get(section, [])))

    def header_value(self, key):
        for line in self.header:
            words = line.split()
            if words and words[0] == key:
                return ' '.join(words[1:]).rstrip(' ;')
        return None


def parse_component(statement):
    words = ' '.join(statement).split()
    name, master = words[1], words[2]
    place = ('UNPLACED',)
    for index, word in enumerate(words):
        if word in ('PLACED', 'FIXED', 'COVER'):
            place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
        elif word == 'UNPLACED':
            place = ('UNPLACED',)
    return name, master, place


def split_net(statement):
    """Name, connections, properties and wiring statements of a NETS entry."""
    words = ' '.join(statement).split()
    if words[0] != '-' or words[-1] != ';':
        raise DefError(f'net statement not understood: {" ".join(words[:6])}')
    name = words[1]
    position = 2
    connections = []
    while position < len(words) - 1 and words[position] == '(':
        end = words.index(')', position)
        connections.append((words[position + 1], words[position + 2]))
        position = end + 1
    properties = []
    wiring = []
    while position < len(words) - 1:
        if words[position] != '+':
            raise DefError(f'net {name}: unexpected {words[position]}')
        keyword = words[position + 1]
        position += 2
        if keyword in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
            start = position
            while position < len(words) - 1 and words[position] != '+':
                position += 1
            wiring.extend(wire_statements(name, words[start:position]))
            continue
        start = position
        while position < len(words) - 1 and words[position] != '+':
            position += 1
        properties.append(' '.join([keyword] + words[start:position]))
    return name, connections, properties, wiring


def wire_statements(net, words):
    """Each NEW statement of a net's wiring, with '*' replaced by coordinates."""
    statements = []
    current = []
    for word in words:
        if word == 'NEW':
            if current:
                statements.append(current)
            current = []
        else:
            current.append(word)
    if current:
        statements.append(current)
    result = []
    for statement in statements:
        last = [None, None]
        out = []
        index = 0
        while index < len(statement):
            word = statement[index]
            if word == '(' and statement[index - 1] != 'RECT':
                end = statement.index(')', index)
                point = statement[index + 1:end]
                for axis in (0, 1):
                    if point[axis] == '*':
                        if last[axis] is None:
                            raise DefError(f'net {net}: "*" without a point before it')
                        point[axis] = last[axis]
                last = [point[0], point[1]]
                out.append('(' + ','.join(point) + ')')
                index = end + 1
            elif word == '(':
                end = statement.index(')', index)
                out.append('(' + ','.join(statement[index + 1:end]) + ')')
                index = end + 1
            else:
                out.append(word)
                index += 1
        result.append(' '.join(out))
    return result


WIRE_WORDS = {'RECT', 'MASK', 'TAPER', 'TAPERRULE', 'STYLE', 'VIRTUAL', 'SHAPE', 'POLYGON', '+',
              'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW', 'DO', 'BY', 'STEP',
              'RING', 'PADRING', 'BLOCKRING', 'STRIPE', 'FOLLOWPIN', 'IOWIRE', 'COREWIRE', 'BLOCKWIRE',
              'BLOCKAGEWIRE', 'FILLWIRE', 'FILLWIREOPC', 'DRCFILL'}


def statement_layers(statement, via_layers):
    """Layers that one wiring statement draws on, its vias' layers included."""
    words = statement.split()
    if words[0] in ('RECT', 'POLYGON'):
        words = words[1:]
    layers = {words[0]}
    for word in words[1:]:
        if word.startswith('(') or word in WIRE_WORDS or re.fullmatch(r'-?\d+', word):
            continue
        if word not in via_layers:
            raise DefError(f'via {word} is defined neither in the DEF nor in the LEF')
        layers.update(via_layers[word])
    return layers


def def_vias(layout):
    """Layers of the vias that the DEF defines in its VIAS section."""
    vias = {}
    for statement in layout.statements('VIAS'):
        words = ' '.join(statement).split()
        layers = []
        if '+' in words and 'LAYERS' in words:
            at = words.index('LAYERS')
            layers = words[at + 1:at + 4]
        for index, word in enumerate(words):
            if word in ('RECT', 'POLYGON') and words[index - 1] == '+':
                layers.append(words[index + 1])
        vias[words[1]] = sorted(set(layers))
    return vias


def split_special(statement):
    """Name, connections and normalized wiring statements of a SPECIALNETS entry."""
    words = ' '.join(statement).split()
    name = words[1]
    position = 2
    connections = []
    while position < len(words) - 1 and words[position] == '(':
        end = words.index(')', position)
        connections.append(' '.join(words[position + 1:end]))
        position = end + 1
    properties = []
    wiring = []
    while position < len(words) - 1:
        if words[position] != '+':
            raise DefError(f'special net {name}: unexpected {words[position]}')
        keyword = words[position + 1]
        position += 2
        start = position
        if keyword in ('ROUTED', 'FIXED', 'COVER', 'SHIELD'):
            # a special wire's own options (+ SHAPE, + MASK) stay inside it
            while position < len(words) - 1 and not (
                    words[position] == '+' and words[position + 1] in
                    ('ROUTED', 'FIXED', 'COVER', 'SHIELD', 'USE', 'SOURCE', 'WEIGHT', 'PROPERTY',
                     'POLYGON', 'RECT', 'VOLTAGE', 'ORIGINAL', 'PATTERN', 'ESTCAP', 'FIXEDBUMP')):
                position += 1
            wiring.extend(wire_statements(name, words[start:position]))
        elif keyword in ('POLYGON', 'RECT'):
            while position < len(words) - 1 and words[position] != '+':
                position += 1
            wiring.append(' '.join([keyword] + words[start:position]))
        else:
            while position < len(words) - 1 and words[position] != '+':
                position += 1
            properties.append(' '.join([keyword] + words[start:position]))
    return name, connections, properties, wiring
