import math
from collections import Counter

ANGLE_BITS = 24
ANGLE_MASK = (1 << ANGLE_BITS) - 1
SYMBOL_LENGTH = 3312
GROUP_SIZE = 48
GROUPS = 69
WORDS = 2 * GROUPS
SRAM_DEPTH = 256
SPACING = 10
COUNTER_MAX = 0xFFFF
FIRST_SAMPLE = 13

INPUTS = ('rstn', 'lv', 'lsym', 'lslot', 'ldata',
          'wv', 'wsite', 'wbank', 'wgroup', 'wport', 'wdata',
          'pv', 'psite', 'pphase', 'ptime', 'uv', 'udata')

IDLE = dict.fromkeys(INPUTS, 0)
IDLE['rstn'] = 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# round to nearest, ties to even, then saturate to 16 bits
def round_shift(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half:
        quotient += 1
        branch = 'up'
    elif remainder == half and quotient & 1:
        quotient += 1
        branch = 'tie_up'
    elif remainder == half:
        branch = 'tie_even'
    else:
        branch = 'down'
    if quotient > 32767:
        return 32767, 'saturate_high'
    if quotient < -32768:
        return -32768, 'saturate_low'
    return quotient, branch


def rnd(value):
    return math.floor(value + 0.5)


def _phasor_tables():
    step = math.pi / 512
    sine = []
    cosine = []
    sine_gain = []
    cosine_gain = []
    for index in range(128):
        x = (index + 0.5) * step
        sine.append(rnd(math.sin(x) * 2 ** 17))
        cosine.append(rnd(math.cos(x) * 2 ** 17))
        sine_gain.append(rnd(math.sin(x) * step * 2 ** 19))
        cosine_gain.append(rnd(math.cos(x) * step * 2 ** 19))
    return sine, cosine, sine_gain, cosine_gain


SINE, COSINE, SINE_GAIN, COSINE_GAIN = _phasor_tables()


def phasor(theta, hits=None):
    theta &= ANGLE_MASK
    octant = theta >> 21
    within = theta & ((1 << 21) - 1)
    if octant & 1:
        within = (1 << 21) - 1 - within
    index = within >> 14
    residual = (within & 0x3FFF) - 8192
    sine_fine = SINE[index] + ((residual * COSINE_GAIN[index]) >> 16)
    cosine_fine = COSINE[index] - ((residual * SINE_GAIN[index]) >> 16)
    s0, sine_branch = round_shift(sine_fine, 2)
    c0, cosine_branch = round_shift(cosine_fine, 2)
    if hits is not None:
        hits['phasor', 'octant', octant] += 1
        hits['phasor', 'sine', sine_branch] += 1
        hits['phasor', 'cosine', cosine_branch] += 1
    unfold = (
        (c0, s0), (s0, c0), (-s0, c0), (-c0, s0),
        (-c0, -s0), (-s0, -c0), (s0, -c0), (c0, -s0),
    )
    return unfold[octant]


def complex_parts(word, position):
    value = word >> (32 * position)
    return signed(value, 16), signed(value >> 16, 16)


def pack(real, imaginary):
    return ((imaginary & 0xFFFF) << 16) | (real & 0xFFFF)


def port_sum(weights, layers, hits=None):
    real = 0
    imaginary = 0
    for layer in range(4):
        weight_real, weight_imaginary = complex_parts(weights, layer)
        layer_real, layer_imaginary = complex_parts(layers, layer)
        real += weight_real * layer_real - weight_imaginary * layer_imaginary
        imaginary += weight_real * layer_imaginary + weight_imaginary * layer_real
    real, real_branch = round_shift(real, 15)
    imaginary, imaginary_branch = round_shift(imaginary, 15)
    if hits is not None:
        hits['port_sum', 'I', real_branch] += 1
        hits['port_sum', 'Q', imaginary_branch] += 1
    return real, imaginary


def rotate(real, imaginary, cosine, sine, hits=None):
    rotated_real, real_branch = round_shift(real * cosine - imaginary * sine, 15)
    rotated_imaginary, imaginary_branch = round_shift(real * sine + imaginary * cosine, 15)
    if hits is not None:
        hits['rotation', 'I', real_branch] += 1
        hits['rotation', 'Q', imaginary_branch] += 1
    return rotated_real, rotated_imaginary


def sample(weights, layers, theta, hits=None):
    real, imaginary = port_sum(weights, layers, hits)
    cosine, sine = phasor(theta, hits)
    return pack(*rotate(real, imaginary, cosine, sine, hits))


class Subcarrier:
    def __init__(self, line, data, symbol, slot, group, banks, live, angles):
        self.line = line
        self.data = data
        self.symbol = symbol
        self.slot = slot
        self.group = group
        self.banks = banks
        self.live = live
        self.angles = angles
        self.words = {}


class Jtx:
    def __init__(self, sites=4):
        assert 3 <= sites <= 5
        self.sites = sites
        self.metal_revision = 0
        self.base_revision = 2
        self.line = 0
        self.hits = Counter()

        # power-up: synchronizer, logic and pass-through unknown
        self.sync = [None] * 4
        self.known = False
        self.ul_valid = [None, None]
        self.ul_data = [None, None]
        self.sram = [[[None] * SRAM_DEPTH for bank in range(2)] for site in range(sites)]
        self.samples = {}
        self.emitted = Counter()
        self.emitting = set()
        self._reset_logic()

    # reset state of the core domain, SRAM contents aside
    def _reset_logic(self):
        sites = self.sites
        self.vector_reg = None
        self.load_regs = [None, None]
        self.pilot_reg = None
        self.count = SYMBOL_LENGTH
        self.theta = [0] * sites
        self.last_accept = None
        self.seen_start = False
        self.read_banks = {}
        self.in_flight = []

        self.active = [0] * sites
        self.swapped = [False] * sites
        self.flags = [0] * sites
        self.complete = [False] * sites
        self.phase_active = [0] * sites
        self.slope_active = [0] * sites
        self.phase_next = [0] * sites
        self.slope_next = [0] * sites

        self.enable = 1
        self.site_enable = (1 << sites) - 1
        self.phase_gain = [0] * sites
        self.slope_gain = [0] * sites
        self.vec_drops = 0
        self.load_drops = 0
        self.pilot_drops = 0
        self.active_writes = [0] * sites
        self.refused = [0] * sites

    def step(self, inputs):
        values = dict(IDLE)
        values.update(inputs)
        outputs = self._outputs()
        self._edge(values)
        self.line += 1
        return outputs

    # a field that the documents leave unknown is returned as None
    def _outputs(self):
        entry = self.samples.pop(self.line, None)
        if not self.known:
            samples = None
        elif entry is None:
            samples = (0, 0, 0, 0, 0, 0)
        else:
            samples = entry[:6]
            self.emitted[entry[6]] += 1
        valid = self.ul_valid[1]
        data = self.ul_data[1]
        if valid is None or data is None:
            uplink = None
        else:
            uplink = (valid, data)
        return {'samples': samples, 'uplink': uplink}

    def _edge(self, inputs):
        # the logic sees the synchronized reset as it stood before this edge
        state = self.sync[3]
        if inputs['rstn']:
            self.sync = [1, self.sync[0], self.sync[1], self.sync[2]]
        else:
            self.sync = [0, 0, 0, self.sync[2]]

        # pass-through data has no reset
        self.ul_data = [inputs['udata'], self.ul_data[0]]

        if state is None:
            self.known = False
            self.ul_valid = [None, None]
            return
        if state == 0:
            self._reset_logic()
            self.known = True
            self.ul_valid = [0, 0]
            for line in [line for line in self.samples if line > self.line]:
                del self.samples[line]
            return

        self.ul_valid = [inputs['uv'], self.ul_valid[0]]
        if self.known:
            self._clock(inputs)

    def _clock(self, inputs):
        edge = self.line
        sites = self.sites
        active_before = list(self.active)
        flags_before = list(self.flags)
        complete_before = list(self.complete)
        full = (1 << WORDS) - 1

        # SRAM reads of subcarriers in flight, before this edge's writes
        for subcarrier in list(self.in_flight):
            port = edge - subcarrier.line - 2
            if port in (0, 1):
                for site in range(sites):
                    if subcarrier.live[site]:
                        bank = subcarrier.banks[site]
                        word = self.sram[site][bank][2 * subcarrier.group + port]
                        assert word is not None, 'read of a word never written'
                        subcarrier.words[site, port] = word
            if port == 1:
                self.in_flight.remove(subcarrier)
                self._schedule(subcarrier)

        # layer vector in its cycle 1
        decision = False
        vector = self.vector_reg
        if vector is not None:
            decision = vector['slot']
            self._take_vector(vector, complete_before)

        # weight load in its cycle 2
        load = self.load_regs[1]
        if load is not None:
            site = load['site']
            bank = load['bank']
            earlier = self.read_banks.get(load['line'] - 1)
            if site >= sites or load['group'] >= GROUPS:
                self.load_drops = min(self.load_drops + 1, COUNTER_MAX)
            elif bank == active_before[site]:
                self.active_writes[site] = min(self.active_writes[site] + 1, COUNTER_MAX)
            elif earlier is not None and earlier[site] == bank:
                self.active_writes[site] = min(self.active_writes[site] + 1, COUNTER_MAX)
                self.hits['load', 'read_bank'] += 1
            else:
                address = 2 * load['group'] + load['port']
                self.sram[site][bank][address] = load['data']
                if decision:
                    self.hits['load', 'flag_lost'] += 1
                else:
                    self.flags[site] |= 1 << address

        # pilot error in its cycle 1, after any copy or reload
        pilot = self.pilot_reg
        if pilot is not None:
            site = pilot['site']
            if site >= sites:
                self.pilot_drops = min(self.pilot_drops + 1, COUNTER_MAX)
            else:
                phase_delta = (signed(pilot['phase'], 16) << 8) >> self.phase_gain[site]
                slope_delta = signed(pilot['time'], 16) >> self.slope_gain[site]
                self.phase_next[site] = (self.phase_next[site] + phase_delta) & ANGLE_MASK
                self.slope_next[site] = (self.slope_next[site] + slope_delta) & ANGLE_MASK

        # completeness is registered from the flags of the cycle ending here,
        # and a decision clears it with the flags
        self.complete = [flags == full and not decision for flags in flags_before]

        # input registers
        self.vector_reg = None
        if inputs['lv']:
            self.vector_reg = {
                'line': edge, 'data': inputs['ldata'],
                'symbol': inputs['lsym'], 'slot': inputs['lslot'],
            }
        self.load_regs[1] = self.load_regs[0]
        self.load_regs[0] = None
        if inputs['wv']:
            self.load_regs[0] = {
                'line': edge, 'site': inputs['wsite'], 'bank': inputs['wbank'],
                'group': inputs['wgroup'], 'port': inputs['wport'], 'data': inputs['wdata'],
            }
        self.pilot_reg = None
        if inputs['pv']:
            self.pilot_reg = {'site': inputs['psite'], 'phase': inputs['pphase'], 'time': inputs['ptime']}

        for line in [line for line in self.read_banks if line < edge - 4]:
            del self.read_banks[line]

    def _take_vector(self, vector, complete_before):
        sites = self.sites
        line = vector['line']
        if vector['symbol'] or vector['slot']:
            self.count = 0
            self.seen_start = True
        else:
            self.count = min(self.count + 1, SYMBOL_LENGTH)
        spaced = self.last_accept is None or line - self.last_accept >= SPACING
        accepted = self.count < SYMBOL_LENGTH and spaced

        # swap decision of a slot start, accepted or dropped
        if vector['slot']:
            for site in range(sites):
                if complete_before[site]:
                    self.active[site] ^= 1
                    self.swapped[site] = True
                    self.phase_active[site] = self.phase_next[site]
                    self.slope_active[site] = self.slope_next[site]
                    self.hits['decision', 'swap'] += 1
                else:
                    self.phase_next[site] = self.phase_active[site]
                    self.slope_next[site] = self.slope_active[site]
                    self.refused[site] = min(self.refused[site] + 1, COUNTER_MAX)
                    self.hits['decision', 'refuse'] += 1
                self.flags[site] = 0

        # every arriving vector advances the angles
        for site in range(sites):
            if self.count == 0:
                self.theta[site] = self.phase_active[site]
            else:
                self.theta[site] = (self.theta[site] + self.slope_active[site]) & ANGLE_MASK

        # a drop before the first start after a core reset is not counted
        if not accepted:
            if self.seen_start:
                self.vec_drops = min(self.vec_drops + 1, COUNTER_MAX)
            else:
                self.hits['vector', 'before_start'] += 1
            if self.count >= SYMBOL_LENGTH:
                self.hits['vector', 'overrun'] += 1
            if not spaced:
                self.hits['vector', 'spacing', line - self.last_accept] += 1
            return

        # a subcarrier accepted with the global enable at 0 still guards its read bank
        self.last_accept = line
        self.read_banks[line] = list(self.active)
        self.hits['vector', 'group', self.count // GROUP_SIZE] += 1
        if not self.enable:
            self.hits['vector', 'disabled'] += 1
            return
        self.emitting.add(line)

        # a slot start reads the bank and uses the loop values after its own decision
        live = [bool(self.site_enable >> site & 1) and self.swapped[site] for site in range(sites)]
        self.in_flight.append(Subcarrier(
            line, vector['data'], vector['symbol'] or vector['slot'], vector['slot'],
            self.count // GROUP_SIZE, list(self.active), live, list(self.theta)))

    def _schedule(self, subcarrier):
        for site in range(self.sites):
            for port in range(2):
                if subcarrier.live[site]:
                    data = sample(subcarrier.words[site, port], subcarrier.data,
                                  subcarrier.angles[site], self.hits)
                else:
                    data = 0
                first = site == 0 and port == 0
                symbol = int(first and bool(subcarrier.symbol))
                slot = int(first and bool(subcarrier.slot))
                line = subcarrier.line + FIRST_SAMPLE + 2 * site + port
                assert line not in self.samples, 'samples overlap'
                self.samples[line] = (1, data, site, port, symbol, slot, subcarrier.line)

    def quiet(self):
        return (self.vector_reg is None and self.load_regs == [None, None]
                and self.pilot_reg is None and not self.in_flight
                and all(line < self.line for line in self.samples)
                and self.ul_valid == [0, 0])

    # both domains reset together, SRAM contents kept
    def full_reset(self):
        self._reset_logic()
        self.sync = [1, 1, 1, 1]
        self.known = True
        self.ul_valid = [0, 0]
        self.ul_data = [0, 0]
        self.samples = {}

    def _decode(self, address):
        address &= 0xFFC
        sites = self.sites
        fixed = {0x000: ('CTRL', 0), 0x004: ('SITE_EN', 0), 0x008: ('INFO', 0),
                 0x040: ('VEC_DROPS', 0), 0x044: ('LOAD_DROPS', 0), 0x048: ('PILOT_DROPS', 0)}
        if address in fixed:
            return fixed[address]
        banks = {0x010: 'GAIN', 0x080: 'ACTIVE_WRITES', 0x0A0: 'REFUSED', 0x0C0: 'BANK_STATUS'}
        for base, name in banks.items():
            site = (address - base) // 4
            if base <= address < base + 4 * sites:
                return name, site
        if 0x100 <= address < 0x100 + 16 * sites:
            site = (address - 0x100) // 16
            names = ('PHASE_ACTIVE', 'SLOPE_ACTIVE', 'PHASE_NEXT', 'SLOPE_NEXT')
            return names[(address >> 2) & 3], site
        return None, 0

    def apb_read(self, address):
        name, site = self._decode(address)
        if name is None:
            return 0, 1
        values = {
            'CTRL': lambda: self.enable,
            'SITE_EN': lambda: self.site_enable,
            'INFO': lambda: self.sites | self.metal_revision << 4 | self.base_revision << 8,
            'GAIN': lambda: self.phase_gain[site] | self.slope_gain[site] << 8,
            'VEC_DROPS': lambda: self.vec_drops,
            'LOAD_DROPS': lambda: self.load_drops,
            'PILOT_DROPS': lambda: self.pilot_drops,
            'ACTIVE_WRITES': lambda: self.active_writes[site],
            'REFUSED': lambda: self.refused[site],
            'BANK_STATUS': lambda: (self.active[site] | self.swapped[site] << 1
                                    | self.complete[site] << 2),
            'PHASE_ACTIVE': lambda: self.phase_active[site],
            'SLOPE_ACTIVE': lambda: self.slope_active[site],
            'PHASE_NEXT': lambda: self.phase_next[site],
            'SLOPE_NEXT': lambda: self.slope_next[site],
        }
        return values[name](), 0

    def apb_write(self, address, data):
        name, site = self._decode(address)
        if name == 'CTRL':
            self.enable = data & 1
        elif name == 'SITE_EN':
            self.site_enable = data & ((1 << self.sites) - 1)
        elif name == 'GAIN':
            self.phase_gain[site] = data & 0xF
            self.slope_gain[site] = (data >> 8) & 0xF
        elif name == 'VEC_DROPS':
            self.vec_drops = 0
        elif name == 'LOAD_DROPS':
            self.load_drops = 0
        elif name == 'PILOT_DROPS':
            self.pilot_drops = 0
        elif name == 'ACTIVE_WRITES':
            self.active_writes[site] = 0
        elif name == 'REFUSED':
            self.refused[site] = 0
        else:
            return 1
        return 0
