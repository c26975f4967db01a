#!/usr/bin/env python3
import argparse
import copy
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import gen_vectors  # noqa: E402
from dre_model import CHANNELS, LMS_TAPS, LOOK_PAIRS, sat, start_weights, wrap  # noqa: E402

COMMAND = 'tb/workload_marks.py (make vectors)'
WORDS = 2 * CHANNELS + 1


def slot_word(value):
    return (value & 0xFFFFFFF) << 4


def estimate(weights, taps):
    acc = 0
    for k in range(LMS_TAPS):
        acc += (weights[k] >> 16) * taps[k]
    acc = wrap(acc, 48)
    return sat(((acc + (1 << 18)) >> 19) + (weights[LMS_TAPS] >> 16), 28)


class MarkedRun(gen_vectors.Run):
    """Keeps, for every frame the bench checks, what each TDM slot would carry without a
    crossfade and with the LMS weights that the channel had when its last crossfade ended."""

    def __init__(self, name, scenario):
        super().__init__(name, scenario)
        self.marks = []
        self.next_marks = None

    def record(self, codes, slots, ovl):
        super().record(codes, slots, ovl)

        # The slots of frame F are computed in frame F - 1.
        if self.next_marks is None:
            self.reference = [start_weights() for _ in range(CHANNELS)]
            self.last_weights = [None] * CHANNELS
            self.weights_before = [list(w) for w in self.model.weights]
            self.next_marks = [0] * WORDS
        self.marks.append(self.next_marks)
        self.next_marks = self.frame_marks()

    def frame_marks(self):
        model = self.model
        words = [0] * WORDS
        r = model.read_index
        if r is None:
            return words
        flags = 0
        for c in range(CHANNELS):
            high = model.look[c][r % LOOK_PAIRS][0]
            blend = model.blend[c]
            words[c] = slot_word(high)
            if blend > 0:
                d = sat(estimate(self.reference[c], model.taps[c]) - high, 28)
                still = sat(high + ((blend * d + (1 << 14)) >> 15), 28)
                words[CHANNELS + c] = slot_word(still)
                self.last_weights[c] = copy.deepcopy(model.weights[c])
                flags |= 1 << c
            else:
                words[CHANNELS + c] = slot_word(high)
                if self.last_weights[c] is not None:
                    self.reference[c] = self.last_weights[c]
                    self.last_weights[c] = None
            if model.weights[c] != self.weights_before[c]:
                flags |= 1 << (CHANNELS + c)
        self.weights_before = [list(w) for w in model.weights]
        words[2 * CHANNELS] = flags
        return words

    def step_segment(self, item):
        self.next_marks = None
        super().step_segment(item)


def build(name, scenario):
    run = MarkedRun(name, scenario)
    run.emit('watchdog', arg=scenario['watchdog_us'])
    for item in scenario['steps']:
        run.step(item)
    run.finish()
    if len(run.marks) != len(run.expected):
        raise gen_vectors.ScenarioError(f'{name}: {len(run.marks)} marked frames for {len(run.expected)} expected')
    return run


def main():
    parser = argparse.ArgumentParser(description='Writes the power-virus marks that the bench checks the TDM output against.')
    parser.add_argument('--cases', default=os.path.join(ROOT, 'tests', 'cases'))
    parser.add_argument('--out', default=os.path.join(ROOT, 'tb', 'vectors'))
    parser.add_argument('names', nargs='+')
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failed = False
    for name in args.names:
        with open(os.path.join(args.cases, name + '.json')) as handle:
            scenario = json.load(handle)
        try:
            run = build(name, scenario)
        except gen_vectors.ScenarioError as error:
            print(f'error: {error}')
            failed = True
            continue

        # HEADER
        # Look-ahead length in frames and the least number of crossfade starts.
        wanted = scenario.get('require', {}).get('crossfades', 1)
        wanted = wanted[0] if isinstance(wanted, list) else wanted
        header = [run.model.look_len, wanted]
        lines = header + [word for frame in run.marks for word in frame]
        gen_vectors.write_hex(os.path.join(args.out, f'{name}_marks.hex'), lines, 8, COMMAND)
        moved = sum(1 for frame in run.marks if frame[2 * CHANNELS] >> CHANNELS)
        blended = sum(1 for frame in run.marks if frame[2 * CHANNELS] & ((1 << CHANNELS) - 1))
        print(f'{name}: {len(run.marks)} frames marked, L {header[0]}, {blended} with a blend, {moved} with a weight moving')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
