#!/usr/bin/env python3
import argparse
import json
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from coefficients import coefficients  # noqa: E402
from dre_model import DreModel  # noqa: E402

COMMAND = 'model/gen_vectors.py (make vectors)'

# TIMING
CLK_NS = 7.398
FRAME = 1408
SAMPLES = 64
SCLK_NS = 50.0
SAMPLE_RATE = 6144000.0
CROSSING_CYCLES = 4         # SPI word to clk domain, synchronizer and update
EDGE_MARGIN = 40            # cycles kept clear of a frame start for a timed effect
BIST_BUSY_CYCLES = 2200     # checks that expect BIST_BUSY end before this

# REGISTERS
REGISTERS = {
    'ID': 0x00, 'CTRL': 0x01, 'LOOK_LEN': 0x02, 'RAMP': 0x03, 'LMS_MU': 0x04,
    'LMS_FLOOR': 0x05, 'CLIP_LEVEL': 0x06, 'AFE_CTRL': 0x07, 'STATUS': 0x08,
    'BIST_RESULT': 0x09, 'COEF_ADDR': 0x0A, 'COEF_DATA': 0x0B, 'LMS_SEL': 0x0C,
    'LMS_WEIGHT': 0x0D, 'SCRATCH': 0x0E,
}
WRITE_MASK = {
    'CTRL': 0x00000F, 'LOOK_LEN': 0x0000FF, 'RAMP': 0x000007, 'LMS_MU': 0x00003F,
    'LMS_FLOOR': 0xFFFFFF, 'CLIP_LEVEL': 0xFFFFFF, 'AFE_CTRL': 0x0001FF,
    'COEF_ADDR': 0x0000FF, 'LMS_SEL': 0x0000F3, 'SCRATCH': 0xFFFFFF,
}
RESET_VALUE = {
    'ID': 0x0D4E01, 'CTRL': 0x000005, 'LOOK_LEN': 128, 'RAMP': 4, 'LMS_MU': 16,
    'LMS_FLOOR': 0x000400, 'CLIP_LEVEL': 0x700000, 'AFE_CTRL': 0x000100,
    'STATUS': 0, 'BIST_RESULT': 0, 'COEF_ADDR': 0, 'LMS_SEL': 0, 'SCRATCH': 0,
}
MODEL_REGISTERS = ('LOOK_LEN', 'RAMP', 'LMS_MU', 'LMS_FLOOR', 'CLIP_LEVEL')
SOFT_RESET, COEF_SET, LMS_EN, BIST_START = 1, 2, 4, 8
RUNNING, BIST_BUSY, BIST_DONE, COEF_ERR = 1, 2, 4, 8
BIST_PASS = 0x1FF << 9
UNKNOWN = 1 << 62

# BENCH OPERATIONS
OP = {
    'end': 0x00, 'reset': 0x01, 'reset_with_write': 0x02, 'write': 0x03, 'read': 0x04,
    'burst_write': 0x05, 'burst_read': 0x06, 'burst_write_reset': 0x07, 'abort': 0x08,
    'wait_ns': 0x09, 'poll': 0x0A, 'segment_start': 0x0B, 'segment_end': 0x0C,
    'watchdog': 0x0E, 'activity': 0x0F,
}
TIMED = 1


class ScenarioError(Exception):
    pass


def word24(value):
    return value & 0xFFFFFF


def coefficient_set(name):
    if name == 'droop':
        return coefficients()
    if name == 'droop_7_8':
        return coefficients(dc_gain=7 << 20)
    raise ScenarioError(f'unknown coefficient set {name}')


# STIMULUS

class Lcg:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF

    def uniform(self):
        self.state = (self.state * 1664525 + 1013904223) & 0xFFFFFFFF
        return self.state / 4294967296.0 - 0.5


def analog_input(components, channel, t):
    value = 0.0
    frame = t // SAMPLES
    for item in components:
        if channel not in item.get('channels', [0, 1, 2, 3]):
            continue
        if frame < item.get('start', 0) or frame >= item.get('stop', 1 << 30):
            continue
        amplitude = 10.0 ** (item.get('level_db', 0.0) / 20.0)
        if item['kind'] == 'tone':
            phase = math.radians(item.get('phase_deg', 0.0) + channel * item.get('channel_phase_deg', 0.0))
            frequency = item['freq_hz'] * (1.0 + channel * item.get('channel_spread', 0.0))
            value += amplitude * math.sin(2.0 * math.pi * frequency * t / SAMPLE_RATE + phase)
        else:
            raise ScenarioError(f'unknown signal kind {item["kind"]}')
    return value


def modulate(kind, level, state):
    # level in code units, state is the accumulator of a first-order loop
    v = level + state[0]
    if kind == 'two_level':
        code = 7 if v >= -0.5 else -8
        state[0] = max(-16.0, min(16.0, v - code))
    elif kind == 'sd1':
        code = max(-8, min(7, math.floor(v + 0.5)))
        state[0] = max(-1.0, min(1.0, v - code))
    else:
        raise ScenarioError(f'unknown modulator {kind}')
    return code


def build_stimulus(spec, frames):
    components = spec.get('signals', [])
    modulator = spec.get('modulator', 'sd1')
    low_gain = spec.get('low_gain', 0.1)
    low_offset = spec.get('low_offset', 0.0)
    low_delay = spec.get('low_delay', 0)
    low_signals = spec.get('low_signals')
    dither = spec.get('dither', 0.0)
    overrides = spec.get('codes', [])
    total = frames * SAMPLES
    paths = [[0] * total for _ in range(8)]
    for c in range(4):
        noise = Lcg(0x1234 + 77 * c)
        high_state, low_state = [0.0], [0.0]
        for t in range(total):
            u_high = analog_input(components, c, t)
            if low_signals is not None:
                u_low = analog_input(low_signals, c, t)
            else:
                u_low = low_gain * analog_input(components, c, t - low_delay) + low_offset
            paths[c][t] = modulate(modulator, 7.0 * u_high + dither * noise.uniform(), high_state)
            paths[4 + c][t] = modulate(modulator, 7.0 * u_low + dither * noise.uniform(), low_state)
    for item in overrides:
        first = item['frame'] * SAMPLES + item.get('sample', 0)
        count = item['samples'] if 'samples' in item else total - first
        targets = {'high': [0], 'low': [1], 'both': [0, 1]}[item.get('path', 'both')]
        for c in item.get('channels', [0, 1, 2, 3]):
            for side in targets:
                for t in range(first, min(total, first + count)):
                    paths[4 * side + c][t] = item['code']
    words = []
    for t in range(total):
        word = 0
        for p in range(8):
            word |= (paths[p][t] & 0xF) << (4 * p)
        words.append(word)
    return [words[SAMPLES * f:SAMPLES * (f + 1)] for f in range(frames)], paths


def cic_words(codes):
    def wrap(value):
        return ((value + (1 << 23)) & 0xFFFFFF) - (1 << 23)

    i1 = i2 = i3 = i4 = 0
    decimated = []
    for t, x in enumerate(codes):
        i1, i2, i3, i4 = wrap(i1 + x), wrap(i2 + i1), wrap(i3 + i2), wrap(i4 + i3)
        if t % 32 == 31:
            decimated.append(i4)
    for _ in range(4):
        decimated = [wrap(v - (decimated[j - 1] if j else 0)) for j, v in enumerate(decimated)]
    return decimated


def burst_address(first, k):
    # A burst stays at COEF_DATA once it gets there.
    return min(first + k, REGISTERS['COEF_DATA']) if first <= REGISTERS['COEF_DATA'] else first + k


def register_name(address):
    return next((key for key, value in REGISTERS.items() if value == address), None)


def register_address(name):
    # Unlisted addresses are given as numbers.
    return name if isinstance(name, int) else REGISTERS[name]


# SPI DURATIONS (ns from the start of an op)

def transfer_ns(bits):
    return SCLK_NS * bits + 100.0


def edge_ns(edge):
    return 1.0 + SCLK_NS * (edge - 1) + 25.0


def cycles(ns):
    return int(math.ceil(ns / CLK_NS))


class Run:

    def __init__(self, name, scenario):
        self.name = name
        self.scenario = scenario
        self.ops = []
        self.words = []
        self.stim = []
        self.expected = []
        self.model = DreModel()
        self.registers = dict(RESET_VALUE)
        self.coef_image = [None] * 256
        self.coef_error = False
        self.coef_address_known = True
        self.bist_done = False
        self.bist_result = 0
        self.state = 'held'         # held, starting, running
        self.segment = None
        self.now = None             # cycles since the segment base, None while unknown
        self.bist_start = None
        self.stats = {'frames': 0, 'nonzero_frames': 0, 'ovl_frames': 0,
                      'blend_frames': 0, 'full_blend_frames': 0, 'lms_frames': 0,
                      'high_clip_words': 0, 'one_path_sat_frames': 0, 'crossfades': 0, 'crossfade_gap': 0}
        self.crossfade_frames = []
        self.blend_last = [0] * 4
        self.blend_rising = [False] * 4
        self.actions = []

    # EMISSION

    def emit(self, name, flags=0, frame=0, fc=0, addr=0, arg=0, data=0, deadline=0):
        for field, width in ((frame, 16), (fc, 16), (addr, 16), (arg, 32), (data, 32), (deadline, 32)):
            if field < 0 or field >= 1 << width:
                raise ScenarioError(f'{self.name}: field out of range in {name}')
        self.ops.append((deadline << 128) | (OP[name] << 120) | (flags << 112) | (frame << 96)
                        | (fc << 80) | (addr << 64) | (arg << 32) | data)

    def add_words(self, pairs):
        index = len(self.words)
        for value, mask in pairs:
            self.words.append(((mask & 0xFFFFFFFF) << 32) | (value & 0xFFFFFFFF))
        return index

    # TIME

    def advance(self, ns):
        if self.now is not None:
            self.now += cycles(ns)

    def deadline(self, ns):
        return 0 if self.now is None else self.now + cycles(ns) + 24

    def check_timed(self, when, what):
        if when is None:
            return
        fc = when % FRAME
        if fc < EDGE_MARGIN or fc > FRAME - EDGE_MARGIN:
            raise ScenarioError(f'{self.name}: {what} lands at fc {fc} of frame {when // FRAME}, too close to a frame start')

    def schedule(self, when, action):
        if self.segment is None:
            action()
            return

        # Actions after an op of unknown length run after every timed one.
        self.actions.append((UNKNOWN if when is None else when, len(self.actions), action))

    # REGISTER FILE

    def status_value(self):
        value = 0
        if self.state == 'running':
            status = self.model.status()
            value |= RUNNING if status['running'] else 0
            value |= status['active_set'] << 4
            value |= status['l_effective'] << 5
            value |= status['ramp_effective'] << 13
        value |= BIST_BUSY if self.bist_start is not None else 0
        value |= BIST_DONE if self.bist_done else 0
        value |= COEF_ERR if self.coef_error else 0
        return value

    def status_mask(self):
        if self.state == 'running':
            return 0xFFFF
        if self.state == 'starting':
            return BIST_BUSY | BIST_DONE | COEF_ERR
        return RUNNING | BIST_BUSY | BIST_DONE | COEF_ERR

    def expect(self, name):
        if name == 'STATUS':
            return self.status_value(), self.status_mask()
        if name == 'BIST_RESULT':
            return self.bist_result, 0xFFFFFF
        if name == 'COEF_DATA':
            return 0, 0
        if name == 'LMS_WEIGHT':
            select = self.registers['LMS_SEL']
            return word24(self.model.weight(select & 3, select >> 4)), 0xFFFFFF
        if name == 'CTRL':
            return self.registers['CTRL'] & 0x7, 0xFFFFFF
        if name == 'COEF_ADDR' and not self.coef_address_known:
            return 0, 0
        return self.registers[name], 0xFFFFFF

    def register_write(self, name, value):
        value = word24(value)
        if name == 'STATUS':
            if value & COEF_ERR:
                self.coef_error = False
            return
        if name == 'COEF_DATA':
            self.coef_write(self.registers['COEF_ADDR'], value)
            self.registers['COEF_ADDR'] = (self.registers['COEF_ADDR'] + 1) & 0xFF
            return
        if name not in WRITE_MASK:
            return
        value &= WRITE_MASK[name]
        if name == 'COEF_ADDR':
            self.coef_address_known = True
        if name == 'CTRL':
            self.ctrl_write(value)
            return
        if name == 'AFE_CTRL' and self.segment is not None:
            raise ScenarioError(f'{self.name}: AFE_CTRL is written only outside a segment')
        self.registers[name] = value
        if name in MODEL_REGISTERS:
            self.model.set_register(name, value)

    def ctrl_write(self, value):
        old = self.registers['CTRL']
        if self.bist_start is not None:
            value |= SOFT_RESET
            if value & BIST_START:
                value &= ~BIST_START
        if value & BIST_START:
            self.start_bist()
            value |= SOFT_RESET
        self.registers['CTRL'] = value & 0x7
        self.model.set_register('COEF_SET', (value >> 1) & 1)
        self.model.set_register('LMS_EN', (value >> 2) & 1)
        if (value & SOFT_RESET) and not (old & SOFT_RESET):
            self.enter_hold()
        elif (old & SOFT_RESET) and not (value & SOFT_RESET):
            self.state = 'starting'

    def enter_hold(self):
        self.model.hold()
        self.state = 'held'
        if self.segment is not None:
            self.segment['hold_frame'] = self.segment['frame'] + 1

    def start_bist(self):
        self.bist_start = 0 if self.now is None else self.now
        self.bist_done = False
        self.bist_result = 0
        self.enter_hold()

    def finish_bist(self):
        self.bist_start = None
        self.bist_done = True
        self.bist_result = BIST_PASS
        self.coef_image = [0] * 256
        for address in range(256):
            self.model.write_coef(address, 0)

    def coef_write(self, address, value):
        if self.bist_start is not None:
            self.coef_error = True
            self.coef_address_known = False
            return
        if self.model.write_coef(address, value):
            self.coef_image[address] = word24(value)
        else:
            self.coef_error = True
            self.coef_address_known = False

    # SPI OPERATIONS

    def op_write(self, name, value, timed=None):
        flags, frame, fc = self.timing(timed)
        done = None if self.now is None else self.now + cycles(edge_ns(32)) + CROSSING_CYCLES
        if name not in ('SCRATCH', 'LMS_SEL', 'COEF_ADDR', 'STATUS'):
            self.check_timed(done, f'write of {name}')
        self.emit('write', flags, frame, fc, REGISTERS[name], 0, word24(value), self.deadline(transfer_ns(32)))
        self.schedule(done, lambda: self.register_write(name, value))
        self.advance(transfer_ns(32))

    def op_read(self, name, timed=None):
        flags, frame, fc = self.timing(timed)
        sample = None if self.now is None else self.now + cycles(edge_ns(8)) + CROSSING_CYCLES
        if name in ('STATUS', 'LMS_WEIGHT'):
            self.check_timed(sample, f'read of {name}')
        index = len(self.ops)
        self.emit('read', flags, frame, fc, REGISTERS[name], 0, 0, self.deadline(transfer_ns(40)))

        def resolve():
            value, mask = self.expect(name)
            if name == 'LMS_WEIGHT' and self.segment is not None:
                self.segment['weight_reads'].append((self.segment['frame'], value))
            self.ops[index] |= ((mask & 0xFFFFFFFF) << 32) | (value & mask)
        self.schedule(sample, resolve)
        self.advance(transfer_ns(40))

    def op_burst_write(self, name, values, timed=None):
        if len(values) > 512:
            raise ScenarioError(f'{self.name}: a burst of {len(values)} words')
        flags, frame, fc = self.timing(timed)
        index = self.add_words([(word24(v), 0xFFFFFF) for v in values])
        for k, value in enumerate(values):
            done = None if self.now is None else self.now + cycles(edge_ns(8 + 24 * (k + 1))) + CROSSING_CYCLES
            target = register_name(burst_address(register_address(name), k))
            if target is None:
                continue
            if target in MODEL_REGISTERS or target == 'CTRL':
                self.check_timed(done, f'burst write of {target}')
            self.schedule(done, lambda t=target, v=value: self.register_write(t, v))
        bits = 8 + 24 * len(values)
        self.emit('burst_write', flags, frame, fc, register_address(name), index, len(values), self.deadline(transfer_ns(bits)))
        self.advance(transfer_ns(bits))

    def op_burst_read(self, name, count, timed=None):
        if count > 512:
            raise ScenarioError(f'{self.name}: a burst of {count} words')
        flags, frame, fc = self.timing(timed)
        index = self.add_words([(0, 0)] * count)
        for k in range(count):
            sample = None if self.now is None else self.now + cycles(edge_ns(8)) + CROSSING_CYCLES

            def resolve(k=k):
                target = register_name(burst_address(register_address(name), k))
                if target == 'COEF_DATA':
                    value = self.coef_image[self.registers['COEF_ADDR']] if self.coef_address_known else None
                    pair = (value, 0xFFFFFF) if value is not None and name == 'COEF_DATA' else (0, 0)
                    self.registers['COEF_ADDR'] = (self.registers['COEF_ADDR'] + 1) & 0xFF
                else:
                    pair = self.expect(target) if target is not None else (0, 0xFFFFFF)
                self.words[index + k] = ((pair[1] & 0xFFFFFFFF) << 32) | (pair[0] & pair[1])
            self.schedule(sample, resolve)
        bits = 16 + 24 * count
        self.emit('burst_read', flags, frame, fc, register_address(name), index, count, self.deadline(transfer_ns(bits)))
        self.advance(transfer_ns(bits))

    def op_wait(self, ns):
        self.emit('wait_ns', arg=int(ns))
        self.advance(ns)

    def op_poll(self, name, value, mask, tries):
        self.emit('poll', 0, 0, tries, REGISTERS[name], mask, value)
        self.now = None

    def timing(self, timed):
        if timed is None:
            return 0, 0, 0
        frame, fc = timed
        if self.segment is None:
            raise ScenarioError(f'{self.name}: a timed op outside a segment')
        when = frame * FRAME + fc
        if self.now is None:
            raise ScenarioError(f'{self.name}: a timed op after an op of unknown length')
        if when < self.now:
            raise ScenarioError(f'{self.name}: op at frame {frame} fc {fc} starts before the previous op ends')
        self.now = when
        return TIMED, frame, fc

    # STEPS

    def step(self, item, timed=None):
        kind = item['do']
        if kind == 'power_on':
            self.emit('reset', arg=item.get('low_ns', 200))
            self.pin_reset()
        elif kind == 'setup':
            self.step_setup(item)
        elif kind == 'write':
            for name, value in item['regs'].items():
                self.op_write(name, value, timed)
                timed = None
        elif kind == 'read':
            for name in item['regs']:
                self.op_read(name, timed)
                timed = None
        elif kind == 'read_all':
            self.op_burst_read('ID', 12, timed)
            self.op_burst_read('LMS_SEL', 3)
        elif kind == 'burst_write':
            self.op_burst_write(item['reg'], item['values'], timed)
        elif kind == 'unlisted':
            first, last = item.get('first', 0x0F), item.get('last', 0x7F)
            if first <= REGISTERS['SCRATCH'] or last > 0x7F:
                raise ScenarioError(f'{self.name}: unlisted addresses run from 0x0F to 0x7F')
            count = last - first + 1
            self.op_burst_write(first, [item.get('value', 0xFFFFFF)] * count, timed)
            self.op_burst_read(first, count)
        elif kind == 'load':
            taps = coefficient_set(item.get('coef', 'droop'))
            self.op_write('COEF_ADDR', 128 * item['set'], timed)
            self.op_burst_write('COEF_DATA', [word24(v) for v in taps])
        elif kind == 'readback':
            self.op_write('COEF_ADDR', item.get('start', 128 * item.get('set', 0)), timed)
            self.op_wait(450)
            self.op_burst_read('COEF_DATA', item.get('words', 128))
        elif kind == 'coef_write':
            self.op_write('COEF_ADDR', item['addr'], timed)
            self.op_write('COEF_DATA', item['value'])
            self.op_wait(1200)
        elif kind == 'release':
            ctrl = (self.registers['CTRL'] & ~SOFT_RESET) & 0x7
            self.op_write('CTRL', ctrl | item.get('ctrl', 0), timed)
        elif kind == 'ctrl':
            self.op_write('CTRL', item['value'], timed)
        elif kind == 'weights':
            for k in range(9):
                self.op_write('LMS_SEL', (k << 4) | item['channel'], timed)
                self.op_read('LMS_WEIGHT')
                timed = None
        elif kind == 'wait_ns':
            self.op_wait(item['ns'])
        elif kind == 'bist':
            self.step_bist(item, timed)
        elif kind == 'reset_pin':
            self.step_reset_pin(item, timed)
        elif kind == 'reset_with_write':
            self.emit('reset_with_write', addr=REGISTERS[item['reg']], arg=item.get('low_ns', 200), data=word24(item['value']))
            self.pin_reset()
        elif kind == 'burst_write_reset':
            self.step_burst_reset(item)
        elif kind == 'abort':
            self.step_abort(item, timed)
        elif kind == 'segment':
            self.step_segment(item)
        elif kind == 'activity':
            self.emit('activity', arg=item['min_permille'])
        else:
            raise ScenarioError(f'{self.name}: unknown step {kind}')

    def step_setup(self, item):
        if item.get('power_on', True):
            self.step({'do': 'power_on'})
        regs = {'AFE_CTRL': 0xFF}
        regs.update(item.get('regs', {}))
        self.step({'do': 'write', 'regs': regs})
        for number, name in item.get('sets', {'0': 'droop'}).items():
            self.step({'do': 'load', 'set': int(number), 'coef': name})
        self.step({'do': 'release', 'ctrl': item.get('ctrl', 0)})

    def pin_reset(self):
        self.model = DreModel()
        for address, value in enumerate(self.coef_image):
            if value is not None:
                self.model.write_coef(address, value)
        self.registers = dict(RESET_VALUE)
        self.coef_error = False
        self.coef_address_known = True
        self.bist_done = False
        self.bist_result = 0
        self.bist_start = None
        self.state = 'held'
        self.now = None

    def step_reset_pin(self, item, timed):
        flags, frame, fc = self.timing(timed)
        if self.segment is not None:
            if flags != TIMED or fc < EDGE_MARGIN:
                raise ScenarioError(f'{self.name}: a reset in a segment is timed, past the frame start')
            self.segment['cut'] = frame
        self.emit('reset', flags, frame, fc, 0, item.get('low_ns', 200))
        self.schedule(None if self.now is None else self.now + 1, self.pin_reset)

    def step_burst_reset(self, item):
        values = item['values']
        index = self.add_words([(word24(v), 0xFFFFFF) for v in values])
        self.emit('burst_write_reset', 0, 0, item['reset_word'], REGISTERS[item['reg']], index, len(values))
        self.pin_reset()

    def step_abort(self, item, timed):
        flags, frame, fc = self.timing(timed)
        values = item.get('values', [])
        cut = item['cut_bits']
        index = self.add_words([(word24(v), 0xFFFFFF) for v in values])
        complete = len(values) - 1 if values else 0
        for k in range(complete):
            target = register_name(burst_address(REGISTERS[item['reg']], k))
            done = None if self.now is None else self.now + cycles(edge_ns(8 + 24 * (k + 1))) + CROSSING_CYCLES
            if target in MODEL_REGISTERS:
                self.check_timed(done, f'write of {target}')
            self.schedule(done, lambda t=target, v=values[k]: self.register_write(t, v))
        bits = 8 + 24 * complete + cut if values else cut
        self.emit('abort', flags, frame, cut, REGISTERS[item['reg']], index, len(values), self.deadline(transfer_ns(bits)))
        self.advance(transfer_ns(bits))

    def step_bist(self, item, timed):
        ctrl = self.registers['CTRL'] & 0x7
        self.op_write('CTRL', ctrl | BIST_START, timed)

        # While BIST runs, a second start, a coefficient write and a release are all refused.
        self.op_write('CTRL', ctrl | BIST_START)
        self.op_read('STATUS')
        self.op_write('COEF_ADDR', 0x85)
        self.op_write('COEF_DATA', 0x123456)
        self.op_write('CTRL', ctrl & ~SOFT_RESET)
        self.op_read('CTRL')
        self.op_read('STATUS')
        if cycles(5 * transfer_ns(32) + 2 * transfer_ns(40) + edge_ns(8)) > BIST_BUSY_CYCLES:
            raise ScenarioError(f'{self.name}: the BIST checks take too long')

        self.op_poll('STATUS', BIST_DONE, BIST_DONE | BIST_BUSY, 40)
        self.schedule(None, self.finish_bist)

    # SEGMENTS

    def step_segment(self, item):
        frames = item['frames']
        if self.state != 'starting':
            raise ScenarioError(f'{self.name}: a segment starts only after a release')
        if self.registers['AFE_CTRL'] & 0x100:
            raise ScenarioError(f'{self.name}: the AFE is still in reset')
        stim, paths = build_stimulus(item.get('stimulus', {}), frames)
        mask = 0
        for p in range(8):
            if self.registers['AFE_CTRL'] >> p & 1:
                mask |= 0xF << (4 * p)
        self.check_requirements(item.get('require', {}), paths)

        offset = len(self.stim)
        start_op = len(self.ops)
        self.emit('segment_start', arg=offset, data=frames)
        self.model.start()
        self.blend_last = [0] * 4
        self.blend_rising = [False] * 4
        self.state = 'running'
        self.segment = {'frame': -1, 'hold_frame': None, 'cut': None, 'weight_reads': []}
        self.now = 0
        self.actions = []

        # The ops are laid out before the model runs, so their actions are queued by time.
        events = item.get('events', [])
        for event in events:
            timed = (event['frame'], event.get('fc', 30))
            for op in event['ops']:
                self.step(op, timed)
                timed = None

        self.actions.sort(key=lambda entry: (entry[0], entry[1]))
        pending = list(self.actions)
        self.actions = []
        weights_seen = []
        for frame in range(frames):
            if self.segment['cut'] is not None and frame >= self.segment['cut']:
                break
            self.segment['frame'] = frame
            hold = self.segment['hold_frame']
            codes = stim[frame] if hold is None or frame < hold else [0] * SAMPLES
            codes = [word & mask for word in codes]
            slots, ovl = self.model.run_frame(codes)
            self.record(codes, slots, ovl)
            weights_seen.append([[self.model.weight(c, k) for k in range(9)] for c in range(4)])
            if len(weights_seen) > 1 and weights_seen[-1] != weights_seen[-2]:
                self.stats['lms_frames'] += 1
            while pending and pending[0][0] < (frame + 1) * FRAME:
                pending.pop(0)[2]()
        self.segment['frame'] = frames
        while pending:
            when, _, action = pending.pop(0)
            if when != UNKNOWN and self.state == 'running' and self.segment['cut'] is None:
                raise ScenarioError(f'{self.name}: an op lands after the last frame while the datapath runs')
            action()
        if self.segment['cut'] is not None:
            del self.stim[offset + self.segment['cut']:]
            del self.expected[offset + self.segment['cut']:]
            frames = self.segment['cut']
            self.ops[start_op] = (OP['segment_start'] << 120) | (offset << 32) | frames
        for read_frame, value in self.segment['weight_reads']:
            for window in (read_frame - 1, read_frame, read_frame + 1):
                if 0 <= window < len(weights_seen) and weights_seen[window] != weights_seen[read_frame]:
                    raise ScenarioError(f'{self.name}: LMS weights move around frame {read_frame}, where one is read')
        held = self.segment['hold_frame'] is not None and self.segment['hold_frame'] < frames
        if self.segment['cut'] is None and not held and not item.get('last', False):
            raise ScenarioError(f'{self.name}: a segment that is not the last ends without a hold or reset')
        self.emit('segment_end')
        self.segment = None
        self.now = None

    def record(self, codes, slots, ovl):
        self.stim.append(codes)
        self.expected.append(list(slots) + [ovl])
        self.stats['frames'] += 1
        self.stats['nonzero_frames'] += any(slots)
        self.stats['ovl_frames'] += ovl != 0
        saturated = self.model.fir_saturated
        self.stats['one_path_sat_frames'] += any(saturated[c] != saturated[4 + c] for c in range(4))
        blend = getattr(self.model, 'blend', None)
        if blend is not None:
            self.stats['blend_frames'] += any(0 < a < 32768 for a in blend)
            self.stats['full_blend_frames'] += any(a == 32768 for a in blend)

            # A crossfade starts when a blend factor begins to rise, from 0 or
            # from part of a ramp back down.
            for c, a in enumerate(blend):
                rising = a > self.blend_last[c]
                if rising and not self.blend_rising[c]:
                    self.stats['crossfades'] += 1
                    self.crossfade_frames.append(self.stats['frames'])
                self.blend_last[c], self.blend_rising[c] = a, rising

    def check_requirements(self, require, paths):
        clip = self.registers['CLIP_LEVEL']
        high_words = sum(sum(abs(y) >= clip for y in cic_words(paths[c])) for c in range(4))
        low_words = sum(sum(abs(y) >= clip for y in cic_words(paths[4 + c])) for c in range(4))
        self.stats['high_clip_words'] += high_words
        if 'high_clip_words' in require:
            low, high = require['high_clip_words']
            if not low <= high_words <= high:
                raise ScenarioError(f'{self.name}: {high_words} clipped high-path CIC words, {low} to {high} wanted')
        if 'low_clip_words' in require:
            low, high = require['low_clip_words']
            if not low <= low_words <= high:
                raise ScenarioError(f'{self.name}: {low_words} clipped low-path CIC words, {low} to {high} wanted')

    def finish(self):
        # The longest stretch without a crossfade start, the whole run when there are fewer than two.
        starts = sorted(self.crossfade_frames)
        gaps = [later - earlier for earlier, later in zip(starts, starts[1:])]
        self.stats['crossfade_gap'] = max(gaps) if gaps else self.stats['frames']

        # A number is a least value, a pair is a range.
        require = self.scenario.get('require', {})
        for key, wanted in require.items():
            if key not in self.stats:
                raise ScenarioError(f'{self.name}: unknown requirement {key}')
            low, high = wanted if isinstance(wanted, list) else (wanted, None)
            value = self.stats[key]
            if value < low or (high is not None and value > high):
                span = f'at least {low}' if high is None else f'{low} to {high}'
                raise ScenarioError(f'{self.name}: {key} is {value}, {span} wanted ({self.stats})')
        self.emit('end')


def build(name, scenario):
    run = Run(name, scenario)
    run.emit('watchdog', arg=scenario['watchdog_us'])
    for item in scenario['steps']:
        run.step(item)
    run.finish()

    # memory depths of the testbench
    sizes = ((len(run.ops), 4096, 'ops'), (len(run.words), 4096, 'words'),
             (SAMPLES * len(run.stim), 1 << 18, 'stimulus words'), (5 * len(run.expected), 1 << 15, 'expected words'))
    for size, depth, what in sizes:
        if size > depth:
            raise ScenarioError(f'{name}: {size} {what}, more than the testbench holds ({depth})')
    return run


def write_hex(path, lines, width, command):
    with open(path, 'w') as handle:
        handle.write(f'// Generated by {command}, do not edit\n')
        for value in lines:
            handle.write(f'{value:0{width}x}\n')


def toggle_permille(run):
    words = [w for frame in run.stim for w in frame]
    if len(words) < 2:
        return 0
    flips = [0] * 32
    for a, b in zip(words, words[1:]):
        diff = a ^ b
        for bit in range(32):
            flips[bit] += diff >> bit & 1
    return min(flips) * 1000 // (len(words) - 1)


def main():
    parser = argparse.ArgumentParser(description='Writes the chip testbench vectors from the scenarios.')
    parser.add_argument('--cases', default=os.path.join(ROOT, 'tests', 'cases'))
    parser.add_argument('--out', default=os.path.join(ROOT, 'tb', 'vectors'))
    parser.add_argument('names', nargs='*')
    args = parser.parse_args()

    names = args.names or sorted(f[:-5] for f in os.listdir(args.cases) if f.endswith('.json'))
    os.makedirs(args.out, exist_ok=True)
    failed = False
    for name in names:
        with open(os.path.join(args.cases, name + '.json')) as handle:
            scenario = json.load(handle)
        try:
            run = build(name, scenario)
        except ScenarioError as error:
            print(f'error: {error}')
            failed = True
            continue
        write_hex(os.path.join(args.out, f'{name}_prog.hex'), run.ops, 40, COMMAND)
        write_hex(os.path.join(args.out, f'{name}_words.hex'), run.words or [0], 16, COMMAND)
        write_hex(os.path.join(args.out, f'{name}_stim.hex'), [w for f in run.stim for w in f] or [0], 8, COMMAND)
        write_hex(os.path.join(args.out, f'{name}_exp.hex'), [w for f in run.expected for w in f] or [0], 8, COMMAND)
        stats = ' '.join(f'{k}={v}' for k, v in run.stats.items())
        print(f'{name}: {len(run.ops)} ops, {stats}, toggles {toggle_permille(run)} permille')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
