#!/usr/bin/env python3
# ============================================================================
# small_fold_cases.py : small-block fold cases from the model
# ============================================================================

import argparse
import os
import shlex
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from ucimodel.config import CODE_NONE, CODE_ONE, CODE_POLAR, CODE_RM, CODE_TWO  # noqa: E402
from ucimodel.mux import placeholder_pattern  # noqa: E402
from ucimodel.records import REC_ACK, Record  # noqa: E402
from ucimodel.rx import fold_small  # noqa: E402

LANES = 16
FLAG_SOS, FLAG_EOS, FLAG_ABORT = 1, 2, 4
QM_VALUES = (1, 2, 4, 6, 8)
SMALL_CODES = (CODE_ONE, CODE_TWO, CODE_RM)


# ============================================================================
# Case writer
# ============================================================================
def lanes_hex(values):
    raw = np.zeros(LANES, dtype=np.uint8)
    raw[:len(values)] = np.asarray(values, dtype=np.int8).view(np.uint8)
    return bytes(raw[::-1]).hex()


def ph_hex(tags):
    packed = 0
    for lane, tag in enumerate(tags):
        packed |= int(tag) << (2 * lane)
    return f"{packed:08x}"


class Case:
    def __init__(self, name, rng):
        self.name = name
        self.rng = rng
        self.stim = []
        self.expect = []
        self.slot = 0
        self.notes = []

    def gap(self, cycles):
        if cycles:
            self.stim.append(f"G {cycles:x}")

    def drain(self):
        self.stim.append(f"D {len(self.expect):x}")

    def hold(self, mode):
        self.stim.append(f"H {mode}")

    def flush(self, cycles):
        self.stim.append(f"F {cycles:x}")

    def words(self, flags, values, tags):
        """Word lines, with runs of one repeated block written once."""
        lines = [f"{len(v):02x} {ph_hex(t)} {lanes_hex(v)}" for v, t in zip(values, tags)]
        output = []
        index = 0
        while index < len(lines):
            placed = False
            for size in (1, 2, 3, 4, 6, 8, 9, 12):
                repeat = 1
                while (index + (repeat + 1) * size <= len(lines) - 1 and
                       lines[index + repeat * size:index + (repeat + 1) * size] ==
                       lines[index:index + size]):
                    repeat += 1
                if repeat >= 3 and index > 0:
                    output.append(f"P {repeat:x} {size:x}")
                    output += [f"W 0 {line}" for line in lines[index:index + size]]
                    index += repeat * size
                    placed = True
                    break
            if not placed:
                output.append(f"W {flags[index]:x} {lines[index]}")
                index += 1
        self.stim += output

    def send(self, code, qm, values, abort_at=None, gaps=0.0, chunks="random",
             expect=True, flush=0, note=None):
        """One slot of field LLRs with its placeholder tags. abort_at ends it
        with xb_abort after that many LLRs."""
        slot = self.slot
        self.slot = (self.slot + 1) % 256
        values = np.asarray(values, dtype=np.int8)
        pattern = placeholder_pattern(code, qm) if code in SMALL_CODES else np.zeros(1, np.uint8)
        tags = pattern[np.arange(len(values)) % len(pattern)]
        self.stim.append(f"S {slot:02x} {code:x}")
        if note:
            self.notes.append(f"slot {slot:02x}: {note}")

        stop = len(values) if abort_at is None else abort_at
        if chunks == "full":
            pieces = [min(LANES, stop - start) for start in range(0, stop, LANES)]
        else:
            pieces = []
            left = stop
            while left:
                pieces.append(min(left, int(self.rng.integers(1, LANES + 1))))
                left -= pieces[-1]
            if self.rng.random() < 0.3:
                pieces.insert(0, 0)
            if self.rng.random() < 0.3:
                pieces.append(0)
        if abort_at is not None or not pieces:
            pieces.append(0)

        word_values, word_tags, flags = [], [], []
        position = 0
        for number, count in enumerate(pieces):
            flag = FLAG_SOS if number == 0 else 0
            if number == len(pieces) - 1:
                flag |= FLAG_ABORT if abort_at is not None else FLAG_EOS
            word_values.append(values[position:position + count])
            word_tags.append(tags[position:position + count])
            flags.append(flag)
            position += count

        if gaps:
            for number in range(len(pieces)):
                self.stim.append(f"W {flags[number]:x} {len(word_values[number]):02x} "
                                 f"{ph_hex(word_tags[number])} {lanes_hex(word_values[number])}")
                if flush and number == len(pieces) - 2:
                    self.flush(flush)
                if self.rng.random() < gaps:
                    self.gap(int(self.rng.integers(1, 5)))
        else:
            if flush:
                self.words(flags[:-1], word_values[:-1], word_tags[:-1])
                self.flush(flush)
                self.words(flags[-1:], word_values[-1:], word_tags[-1:])
            else:
                self.words(flags, word_values, word_tags)

        if expect and abort_at is None and code in SMALL_CODES:
            _, output = fold_small(code, qm, values, tags)
            for count, last, lanes in Record(REC_ACK, slot, output).words():
                self.expect.append(f"O {slot:02x} {int(last):x} {count:02x} "
                                   f"{bytes(lanes[::-1]).hex()}")
        return slot

    def write(self, root, command):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        stamp = f"# generated by tb/unit/small_fold/small_fold_cases.py: {command}"
        notes = [f"# {note}" for note in self.notes]
        with open(os.path.join(folder, "stim.txt"), "w") as handle:
            handle.write("\n".join([stamp] + notes + self.stim + ["E"]) + "\n")
        with open(os.path.join(folder, "expect.txt"), "w") as handle:
            handle.write("\n".join([stamp] + self.expect) + "\n")
        with open(os.path.join(folder, "README"), "w") as handle:
            handle.write(f"Generated by tb/unit/small_fold/small_fold_cases.py with: {command}\n")


def random_llrs(rng, count):
    return rng.integers(-128, 128, count).astype(np.int8)


def field_length(rng, qm, largest=250):
    layers = int(rng.integers(1, 5))
    step = qm * layers
    return step * int(rng.integers(1, max(2, largest // step)))


# ============================================================================
# Cases
# ============================================================================
def case_codes(rng):
    case = Case("small_fold_codes", rng)
    for code in SMALL_CODES:
        for qm in QM_VALUES:
            for _ in range(3):
                length = field_length(rng, qm)
                case.send(code, qm, random_llrs(rng, length), gaps=0.3)
    for qm in QM_VALUES:
        case.send(CODE_RM, qm, random_llrs(rng, qm * int(rng.integers(1, 4))))
        case.send(CODE_ONE, qm, random_llrs(rng, qm))
        case.send(CODE_TWO, qm, random_llrs(rng, 3 * qm))
    for code in (CODE_POLAR, CODE_NONE, CODE_ONE, CODE_POLAR, CODE_TWO):
        qm = int(rng.choice(QM_VALUES))
        case.send(code, qm, random_llrs(rng, field_length(rng, qm)))
    return case


def case_fullscale(rng):
    case = Case("small_fold_fullscale", rng)

    # One-bit, QPSK, four layers, three full 273-PRB symbols
    for value in (127, -128):
        case.send(CODE_ONE, 2, np.full(78624, value, np.int8), chunks="full",
                  note=f"one-bit QPSK E 78,624 at {value}")

    # Largest one-bit field, 13 symbols of 3,276 REs on four layers
    for value in (127, -128):
        case.send(CODE_ONE, 2, np.full(340704, value, np.int8), chunks="full",
                  note=f"one-bit QPSK E 340,704 at {value}")

    # Large sums of both signs that end in range
    values = np.concatenate([np.full(170352, 127, np.int8), np.full(170352, -127, np.int8),
                             np.full(16, 3, np.int8)])
    case.send(CODE_ONE, 2, values, chunks="full", note="one-bit, sum passes 21.6 million then ends at 48")

    # Two-bit and Reed-Muller above the buffer half
    for value in (127, -128):
        case.send(CODE_TWO, 4, np.full(17280, value, np.int8), chunks="full",
                  note=f"two-bit 16QAM E 17,280 at {value}")
        case.send(CODE_RM, 2, np.full(20640, value, np.int8), chunks="full",
                  note=f"Reed-Muller E 20,640 at {value}")
    for qm in (1, 8):
        case.send(CODE_ONE, qm, np.full(16384 + 16 * qm, -128, np.int8), chunks="full")
        case.send(CODE_TWO, qm, np.full(16416 + 48 * qm, 127, np.int8), chunks="full")
    return case


def case_abort(rng):
    case = Case("small_fold_abort", rng)
    for number in range(8):
        code = SMALL_CODES[number % 3]
        qm = QM_VALUES[number % 5]
        length = field_length(rng, qm)
        case.send(code, qm, random_llrs(rng, length))
        case.send(code, qm, random_llrs(rng, length), abort_at=int(rng.integers(0, length)))
        if number % 2:
            case.send(code, qm, random_llrs(rng, length), abort_at=0)
    return case


def case_flush(rng):
    case = Case("small_fold_flush", rng)
    case.send(CODE_RM, 4, random_llrs(rng, 400))
    case.drain()
    case.hold(1)
    for _ in range(3):
        case.send(CODE_TWO, 2, random_llrs(rng, 120), expect=False)
    case.send(CODE_ONE, 6, random_llrs(rng, 600), abort_at=300, expect=False, flush=5,
              chunks="full")
    case.gap(20)
    case.hold(0)
    for _ in range(4):
        case.send(CODE_RM, 8, random_llrs(rng, 256))
    case.drain()
    case.send(CODE_ONE, 1, random_llrs(rng, 200), abort_at=100, flush=3, chunks="full")
    case.gap(10)
    case.drain()
    case.flush(4)
    case.gap(10)
    case.send(CODE_TWO, 6, random_llrs(rng, 180))
    return case


def case_queue(rng):
    case = Case("small_fold_queue", rng)

    # Sixteen results wait with the output held, the most slots in flight
    case.drain()
    case.hold(1)
    for number in range(16):
        code = SMALL_CODES[number % 3]
        qm = QM_VALUES[number % 5]
        case.send(code, qm, random_llrs(rng, field_length(rng, qm, 64)))
    case.gap(100)
    case.hold(0)
    for number in range(24):
        code = SMALL_CODES[number % 3]
        qm = QM_VALUES[(number // 3) % 5]
        case.send(code, qm, random_llrs(rng, field_length(rng, qm, 48)))
    return case


CASES = (case_codes, case_fullscale, case_abort, case_flush, case_queue)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the small-block fold cases.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    command = "python3 tb/unit/small_fold/small_fold_cases.py " + " ".join(
        shlex.quote(a) for a in (argv if argv is not None else sys.argv[1:]))
    for number, build in enumerate(CASES):
        build(np.random.default_rng(args.seed * 100 + number)).write(args.out, command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
