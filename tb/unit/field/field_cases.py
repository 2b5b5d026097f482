#!/usr/bin/env python3
# ============================================================================
# field_cases.py : polar field unit cases from the model
# ============================================================================

import argparse
import os
import shlex
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from ucimodel.config import (CODE_NONE, CODE_ONE, CODE_POLAR, CODE_RM,  # noqa: E402
                             CODE_TWO, MODE_PUNCT, MODE_REPEAT, MODE_SHORTEN,
                             FieldConfig)
from ucimodel.polar import SUBBLOCK_PATTERN  # noqa: E402
from ucimodel.records import REC_CSI1, Record  # noqa: E402
from ucimodel.rx import fold_polar  # noqa: E402

LANES = 16
FLAG_SOS, FLAG_EOS, FLAG_ABORT = 1, 2, 4

# Latency budget of one field unit for 2 x 8,192 LLRs: fold at 8 LLRs per
# cycle plus the output share of the Specification, section 6.2
LATENCY_BUDGET = 2200 + 420


# ============================================================================
# Case writer
# ============================================================================
def lanes_hex(values):
    raw = np.zeros(LANES, dtype=np.uint8)
    raw[:len(values)] = np.asarray(values, dtype=np.int8).view(np.uint8)
    return bytes(raw[::-1]).hex()


def pattern_hex(pattern):
    packed = 0
    for entry, value in enumerate(pattern):
        packed |= int(value) << (5 * entry)
    return f"{packed:040x}"


class Case:
    def __init__(self, name, rng):
        self.name = name
        self.rng = rng
        self.stim = []
        self.expect = []
        self.slot = 0
        self.set_pattern(SUBBLOCK_PATTERN)

    # Stimulus directives
    def gap(self, cycles):
        if cycles:
            self.stim.append(f"G {cycles:x}")

    def drain(self):
        self.stim.append(f"D {len(self.expect):x}")

    def hold(self, mode):
        self.stim.append(f"H {mode}")

    def flush(self, cycles):
        self.stim.append(f"F {cycles:x}")

    def room(self, value):
        self.stim.append(f"A {value}")

    def inject(self, kind):
        self.stim.append(f"X {kind}")

    def set_pattern(self, pattern):
        self.drain()
        self.pattern = tuple(int(p) for p in pattern)
        self.stim.append(f"T {pattern_hex(self.pattern)}")

    def word(self, flags, values):
        self.stim.append(f"W {flags:x} {len(values):02x} {lanes_hex(values)}")

    def run(self, repeat, values):
        self.stim.append(f"R {repeat:x} {len(values):02x} {lanes_hex(values)}")

    # Slot stream
    def send(self, field, values, chunks="random", gaps=0.0, abort_at=None,
             abort_lanes=False, latency=False, expect=True, flush=0):
        """Sends one slot of field LLRs. abort_at ends the slot after that
        many LLRs with xb_abort instead of xb_eos, and flush raises the flush
        input for that many cycles just before the abort."""
        slot = self.slot
        self.slot = (self.slot + 1) % 256
        e_total = len(values)
        qm_code = int(self.rng.integers(0, 5))
        self.stim.append(f"S {slot:02x} {field.code:x} {int(field.two_blocks):x} "
                         f"{field.mode:x} {field.log2_n:x} {e_total:x} {field.e_block:x} "
                         f"{qm_code:x}")
        if latency:
            self.stim.append(f"L {LATENCY_BUDGET:x}")

        stop = e_total if abort_at is None else abort_at
        pieces = self.split(stop, chunks)
        if abort_at is not None and not abort_lanes:
            pieces.append(0)
        elif abort_at is None and self.rng.random() < 0.3 and chunks == "random":
            pieces.append(0)
        if not pieces:
            pieces = [0]
        if chunks == "random" and self.rng.random() < 0.3:
            pieces.insert(0, 0)

        position = 0
        for number, count in enumerate(pieces):
            flags = FLAG_SOS if number == 0 else 0
            if number == len(pieces) - 1:
                flags |= FLAG_ABORT if abort_at is not None else FLAG_EOS
                if flush:
                    self.flush(flush)
            self.word(flags, values[position:position + count])
            position += count
            if gaps and self.rng.random() < gaps:
                self.gap(int(self.rng.integers(1, 6)))

        if expect and abort_at is None and field.code == CODE_POLAR:
            output = fold_polar(field, np.asarray(values, dtype=np.int8), self.pattern)
            for count, last, lanes in Record(REC_CSI1, slot, output).words():
                self.expect.append(f"O {slot:02x} {int(last):x} {count:02x} "
                                   f"{bytes(lanes[::-1]).hex()}")
        return slot

    def send_constant(self, field, value, latency=False):
        """A full-scale slot as repeated whole words."""
        slot = self.slot
        self.slot = (self.slot + 1) % 256
        e_total = field.blocks * field.e_block
        assert e_total % LANES == 0
        self.stim.append(f"S {slot:02x} {field.code:x} {int(field.two_blocks):x} "
                         f"{field.mode:x} {field.log2_n:x} {e_total:x} {field.e_block:x} 1")
        if latency:
            self.stim.append(f"L {LATENCY_BUDGET:x}")
        words = e_total // LANES
        full = [value] * LANES
        self.word(FLAG_SOS, full)
        self.run(words - 2, full)
        self.word(FLAG_EOS, full)
        output = fold_polar(field, np.full(e_total, value, dtype=np.int8), self.pattern)
        for count, last, lanes in Record(REC_CSI1, slot, output).words():
            self.expect.append(f"O {slot:02x} {int(last):x} {count:02x} "
                               f"{bytes(lanes[::-1]).hex()}")
        return slot

    def split(self, total, chunks):
        if chunks == "full":
            return [min(LANES, total - start) for start in range(0, total, LANES)]
        pieces = []
        left = total
        while left:
            count = min(left, int(self.rng.integers(1, LANES + 1)))
            pieces.append(count)
            left -= count
        return pieces

    def write(self, root, command):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        stamp = f"# generated by tb/unit/field/field_cases.py: {command}"
        with open(os.path.join(folder, "stim.txt"), "w") as handle:
            handle.write("\n".join([stamp] + self.stim + ["E"]) + "\n")
        with open(os.path.join(folder, "expect.txt"), "w") as handle:
            handle.write("\n".join([stamp] + self.expect) + "\n")
        with open(os.path.join(folder, "README"), "w") as handle:
            handle.write(f"Generated by tb/unit/field/field_cases.py with: {command}\n")


# ============================================================================
# Field draws
# ============================================================================
def polar(mode, log2_n, e_block, two_blocks=False):
    return FieldConfig(code=CODE_POLAR, two_blocks=two_blocks, mode=mode, log2_n=log2_n,
                       e_block=e_block)


def random_polar(rng, largest=1600):
    log2_n = int(rng.integers(5, 11))
    n = 1 << log2_n
    mode = int(rng.integers(0, 3))
    if mode == MODE_REPEAT:
        e_block = int(rng.integers(n, max(n + 1, min(largest, 8 * n)) + 1))
    else:
        e_block = int(rng.integers(max(18, n // 2), n))
    return polar(mode, log2_n, e_block, bool(rng.integers(0, 2)))


def random_llrs(rng, count):
    return rng.integers(-128, 128, count).astype(np.int8)


def random_pattern(rng):
    return rng.permutation(32)


# ============================================================================
# Cases
# ============================================================================
def case_modes(rng):
    case = Case("field_modes", rng)
    for number in range(24):
        if number in (8, 16):
            case.set_pattern(random_pattern(rng))
        field = random_polar(rng, 1100)
        case.send(field, random_llrs(rng, field.blocks * field.e_block),
                  gaps=0.2 if number % 3 else 0.0)
        if number % 7 == 3:
            case.gap(int(rng.integers(0, 200)))
    return case


def case_limits(rng):
    case = Case("field_limits", rng)
    case.set_pattern(random_pattern(rng))

    # Largest field at the largest N, latency measured with output always ready
    case.drain()
    case.hold(2)
    largest = polar(MODE_REPEAT, 10, 8192, True)
    case.send(largest, random_llrs(rng, 2 * 8192), chunks="full", latency=True)
    case.drain()
    case.hold(0)

    # Full scale at 256 folds per position
    for value in (127, -128):
        case.send_constant(polar(MODE_REPEAT, 5, 8192, True), value)
        case.send_constant(polar(MODE_REPEAT, 5, 8192, False), value)

    # Extremes of each mode at every N
    for log2_n in range(5, 11):
        n = 1 << log2_n
        for field in (polar(MODE_REPEAT, log2_n, n), polar(MODE_PUNCT, log2_n, n - 1),
                      polar(MODE_SHORTEN, log2_n, n - 1), polar(MODE_PUNCT, log2_n, 18),
                      polar(MODE_SHORTEN, log2_n, 18, True)):
            values = random_llrs(rng, field.blocks * field.e_block)
            values[rng.random(len(values)) < 0.3] = -128
            values[rng.random(len(values)) < 0.3] = 127
            case.send(field, values)
    return case


def case_odd(rng):
    case = Case("field_odd", rng)
    for number in range(9):
        field = random_polar(rng, 700)
        field.two_blocks = number % 3 != 2
        extra = 1 if field.two_blocks else int(rng.integers(1, 20))
        case.send(field, random_llrs(rng, field.blocks * field.e_block + extra))
    return case


def case_abort(rng):
    case = Case("field_abort", rng)
    field = polar(MODE_PUNCT, 9, 400, True)
    case.send(field, random_llrs(rng, 800), abort_at=300)
    case.send(field, random_llrs(rng, 800))
    case.send(field, random_llrs(rng, 800), abort_at=0)
    case.send(field, random_llrs(rng, 800), abort_at=799, abort_lanes=True)
    case.send(field, random_llrs(rng, 800))

    # Abort with the other half still waiting for its output
    case.drain()
    case.hold(1)
    case.send(field, random_llrs(rng, 800))
    case.send(polar(MODE_REPEAT, 6, 1000), random_llrs(rng, 1000), abort_at=513)
    case.gap(40)
    case.room(1)
    case.send(polar(MODE_SHORTEN, 8, 200), random_llrs(rng, 200))
    case.gap(40)
    case.hold(0)
    for _ in range(4):
        field = random_polar(rng)
        case.send(field, random_llrs(rng, field.blocks * field.e_block))
    return case


def case_flush(rng):
    case = Case("field_flush", rng)
    field = polar(MODE_REPEAT, 7, 700, True)

    # Flush with one slot held at the output and the next one half-way in
    case.send(field, random_llrs(rng, 1400))
    case.drain()
    case.hold(1)
    case.send(field, random_llrs(rng, 1400), expect=False)
    case.send(field, random_llrs(rng, 1400), expect=False, abort_at=640, flush=6)
    case.gap(20)
    case.room(1)
    case.hold(0)
    case.send(field, random_llrs(rng, 1400))

    # Flush in the middle of a slot once the earlier slots have left
    case.drain()
    case.send(field, random_llrs(rng, 1400), abort_at=320, flush=3)
    case.gap(20)
    case.room(1)
    for _ in range(3):
        field = random_polar(rng)
        case.send(field, random_llrs(rng, field.blocks * field.e_block))

    # Flush with nothing in flight
    case.drain()
    case.flush(4)
    case.gap(10)
    case.send(field, random_llrs(rng, field.blocks * field.e_block))
    return case


def case_room(rng):
    case = Case("field_room", rng)

    # Two slots held at the output fill both halves, and the third waits
    case.drain()
    case.hold(1)
    first = polar(MODE_PUNCT, 10, 1000, True)
    case.send(first, random_llrs(rng, 2000))
    case.send(first, random_llrs(rng, 2000))
    case.send(polar(MODE_REPEAT, 5, 40), random_llrs(rng, 40))
    case.hold(0)
    for _ in range(6):
        field = random_polar(rng, 800)
        case.send(field, random_llrs(rng, field.blocks * field.e_block))
    return case


def case_ecc(rng):
    case = Case("field_ecc", rng)
    for kind in (0, 1, 2, 1, 2):
        field = polar(MODE_REPEAT, 8, 600, True)
        case.drain()
        case.inject(kind)
        case.send(field, random_llrs(rng, 1200))
        case.drain()
    return case


def case_codes(rng):
    case = Case("field_codes", rng)
    for number in range(16):
        if number % 2:
            field = random_polar(rng, 600)
            case.send(field, random_llrs(rng, field.blocks * field.e_block))
        else:
            code = (CODE_NONE, CODE_ONE, CODE_TWO, CODE_RM)[number // 2 % 4]
            length = int(rng.integers(0 if code == CODE_NONE else 1, 300))
            case.send(FieldConfig(code=code), random_llrs(rng, length))
    return case


CASES = (case_modes, case_limits, case_odd, case_abort, case_flush, case_room, case_ecc,
         case_codes)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the polar field unit cases.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    command = "python3 tb/unit/field/field_cases.py " + " ".join(
        shlex.quote(a) for a in (argv if argv is not None else sys.argv[1:]))
    for number, build in enumerate(CASES):
        case = build(np.random.default_rng(args.seed * 100 + number))
        case.write(args.out, command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
