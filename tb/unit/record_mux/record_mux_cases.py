#!/usr/bin/env python3
# ============================================================================
# record_mux_cases.py : record multiplexer cases from the model
# ============================================================================

import argparse
import os
import shlex
import sys
from types import SimpleNamespace

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from ucimodel.config import (CODE_NONE, CODE_ONE, CODE_POLAR, CODE_RM,  # noqa: E402
                             CODE_TWO, FIELD_NAMES, FieldConfig)
from ucimodel.records import (ABORT_BADDESC, ABORT_FLUSH, ABORT_LENGTH,  # noqa: E402
                              ABORT_LINK, ABORT_NODESC, ABORT_TABLES, RECORD_OF_FIELD,
                              Record, abort_record, data_records, header_record)

LANES = 16
FLAG_SOS, FLAG_EOS, FLAG_ABORT, FLAG_WORD = 1, 2, 4, 8


def lanes_hex(values):
    raw = np.zeros(LANES, dtype=np.uint8)
    raw[:len(values)] = np.asarray(values, dtype=np.int8).view(np.uint8)
    return bytes(raw[::-1]).hex()


def record_lines(records):
    lines = []
    for record in records:
        for count, last, lanes in record.words():
            lines.append(f"{record.type:x} {record.slot:02x} {int(last):x} {count:02x} "
                         f"{bytes(lanes[::-1]).hex()}")
    return lines


# ============================================================================
# Case writer
# ============================================================================
class Case:
    def __init__(self, name, rng):
        self.name = name
        self.rng = rng
        self.stim = []
        self.expect = []
        self.slot = 0
        self.open = None
        self.words_out = 0

    def gap(self, cycles):
        if cycles:
            self.stim.append(f"G {cycles:x}")

    def hold(self, mode):
        self.stim.append(f"H {mode}")

    def drain(self):
        self.stim.append("D")

    def new_slot(self, data_length, fields):
        slot = self.slot
        self.slot = (self.slot + 1) % 256
        cfg = SimpleNamespace(slot=slot, data_length=data_length,
                              field=lambda name, f=fields: f[name])
        codes = []
        for name in FIELD_NAMES:
            field = fields[name]
            codes += [f"{field.code:x}", f"{int(field.two_blocks):x}", f"{field.log2_n:x}"]
        self.stim.append(f"S {slot:02x} {data_length:x} " + " ".join(codes))
        return slot, cfg

    def word(self, flags, values, cause=0):
        self.stim.append(f"W {flags:x} {len(values):02x} {cause:02x} {lanes_hex(values)}")

    def engine_words(self, data, words, rng):
        """Splits data LLRs over at least the given number of engine words,
        some of which carry no data LLRs."""
        pieces = []
        left = len(data)
        while left or len(pieces) < words:
            if rng.random() < 0.25:
                pieces.append(0)
            else:
                count = min(left, int(rng.integers(1, LANES + 1)))
                pieces.append(count)
                left -= count
        return pieces

    def send_slot(self, data_length=None, fields=None, present=True, delay=None,
                  abort_at=None, cause=ABORT_LINK, start_abort=None, data=None,
                  words=1, full=False):
        """One slot through the crossbar events, the data ring and the field
        sources. abort_at ends the slot after that many engine words."""
        rng = self.rng
        fields = fields or random_fields(rng)
        if data_length is None:
            data_length = int(rng.choice([0, 7, 600, 1024, 1030, int(rng.integers(1, 1500))]))
        slot, cfg = self.new_slot(data_length, fields)
        if data is None:
            data = rng.integers(-128, 128, data_length).astype(np.int8)
        self.stim.append("M")

        if start_abort is not None:
            self.word(FLAG_SOS | FLAG_ABORT, [], start_abort)
            self.expect.append(f"X {slot:02x}")
            self.expect += record_lines([abort_record(slot, start_abort)])
            return slot

        if full:
            pieces = [min(LANES, len(data) - s) for s in range(0, len(data), LANES)] or [0]
        else:
            pieces = self.engine_words(data, words, rng)
        if abort_at is not None:
            pieces = pieces[:abort_at]
        sent = 0
        for number, count in enumerate(pieces):
            flags = FLAG_WORD | (FLAG_SOS if number == 0 else 0)
            if number == len(pieces) - 1 and abort_at is None:
                flags |= FLAG_EOS
            self.word(flags, data[sent:sent + count])
            sent += count
            if rng.random() < 0.05:
                self.gap(int(rng.integers(1, 4)))

        if abort_at is not None:
            if cause is not None:
                self.word(FLAG_ABORT, [], cause)
                self.expect.append(f"X {slot:02x}")
                self.expect += record_lines([header_record(cfg)] + data_records(slot, data[:sent])
                                            + [abort_record(slot, cause)])
            self.open = (slot, cfg, data[:sent])
            return slot

        self.open = None
        self.expect += record_lines([header_record(cfg)] + data_records(slot, data))
        records = self.field_records(slot, fields)
        self.expect += record_lines(records)
        if present:
            self.present(slot, records, delay)
        else:
            self.pending = (slot, records)
        return slot

    def field_records(self, slot, fields):
        records = []
        for name in FIELD_NAMES:
            field = fields[name]
            if field.code == CODE_NONE:
                continue
            length = field.blocks * field.n
            values = self.rng.integers(-128, 128, length).astype(np.int8)
            records.append(Record(RECORD_OF_FIELD[name], slot, values))
        return records

    def present(self, slot, records, delay=None, same_time=False):
        common = int(self.rng.integers(0, 200)) if delay is None else delay
        for record in records:
            source = record.type - 2
            code = self.field_code[slot][source]
            if code != CODE_POLAR:
                source += 3
            wait = common if same_time or delay is not None else int(self.rng.integers(0, 200))
            words = record.words()
            self.stim.append(f"Y {source:x} {wait:x} {len(words):x}")
            for count, last, lanes in words:
                self.stim.append(f"V {slot:02x} {int(last):x} {count:02x} "
                                 f"{bytes(lanes[::-1]).hex()}")

    def flush(self, cause, open_slot):
        """Flush request. Every slot in flight then ends with ABORT."""
        self.stim.append(f"F {cause:02x}")
        self.stim.append(f"Z {int(open_slot)}")

    def write(self, root, command):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        stamp = f"# generated by tb/unit/record_mux/record_mux_cases.py: {command}"
        with open(os.path.join(folder, "stim.txt"), "w") as handle:
            handle.write("\n".join([stamp] + self.stim + ["E"]) + "\n")
        with open(os.path.join(folder, "expect.txt"), "w") as handle:
            handle.write("\n".join([stamp] + self.expect) + "\n")
        with open(os.path.join(folder, "README"), "w") as handle:
            handle.write(f"Generated by tb/unit/record_mux/record_mux_cases.py with: {command}\n")


class MuxCase(Case):
    def __init__(self, name, rng):
        super().__init__(name, rng)
        self.field_code = {}

    def new_slot(self, data_length, fields):
        slot, cfg = super().new_slot(data_length, fields)
        self.field_code[slot] = [fields[name].code for name in FIELD_NAMES]
        return slot, cfg


# ============================================================================
# Field draws
# ============================================================================
def polar(log2_n, two_blocks=False):
    return FieldConfig(code=CODE_POLAR, two_blocks=two_blocks, log2_n=log2_n, e_block=1 << log2_n)


def random_field(rng):
    code = int(rng.choice([CODE_NONE, CODE_ONE, CODE_TWO, CODE_RM, CODE_POLAR]))
    if code == CODE_POLAR:
        return polar(int(rng.choice([5, 5, 6, 7, 8, 10])), bool(rng.integers(0, 2)))
    return FieldConfig(code=code)


def random_fields(rng):
    return {name: random_field(rng) for name in FIELD_NAMES}


def no_fields():
    return {name: FieldConfig() for name in FIELD_NAMES}


# ============================================================================
# Cases
# ============================================================================
def case_basic(rng):
    case = MuxCase("record_mux_basic", rng)
    for _ in range(16):
        case.send_slot(words=int(rng.integers(1, 40)),
                       data_length=int(rng.choice([0, 9, 700, 1024, 1100, int(rng.integers(1, 1500))])))
        case.gap(int(rng.integers(0, 30)))
    return case


def case_packing(rng):
    case = MuxCase("record_mux_packing", rng)
    lengths = (0, 1, 15, 16, 17, 1023, 1024, 1025, 2047, 2048, 2049, 3073)
    field_sets = (
        {"ack": FieldConfig(code=CODE_ONE), "csi1": FieldConfig(code=CODE_TWO),
         "csi2": FieldConfig(code=CODE_RM)},
        {"ack": polar(5), "csi1": polar(10), "csi2": polar(7, True)},
        {"ack": FieldConfig(code=CODE_TWO), "csi1": FieldConfig(), "csi2": polar(6)},
        no_fields(),
    )
    for number, length in enumerate(lengths):
        case.send_slot(data_length=length, fields=field_sets[number % 4],
                       full=number % 2 == 0, words=3)
    return case


def case_priority(rng):
    case = MuxCase("record_mux_priority", rng)

    # Fields of each slot arrive while the next slot streams its data
    for number in range(6):
        fields = {"ack": polar(8, True) if number % 2 else FieldConfig(code=CODE_ONE),
                  "csi1": FieldConfig(code=CODE_RM) if number % 3 else polar(7),
                  "csi2": polar(6, True)}
        case.send_slot(data_length=2100, fields=fields, present=False, full=True)
        slot, records = case.pending
        case.present(slot, records, delay=int(rng.integers(0, 60)), same_time=True)

    # All three fields of two slots wait behind a held output with data ready
    case.drain()
    case.hold(1)
    for number in range(2):
        fields = {"ack": FieldConfig(code=CODE_TWO), "csi1": polar(6),
                  "csi2": FieldConfig(code=CODE_RM)}
        case.send_slot(data_length=1500, fields=fields, present=False, full=True)
        slot, records = case.pending
        case.present(slot, records, delay=0, same_time=True)
    case.send_slot(data_length=2100, fields=no_fields(), full=True)
    case.gap(300)
    case.hold(0)
    case.drain()
    return case


def case_abort(rng):
    case = MuxCase("record_mux_abort", rng)
    for number in range(4):
        case.send_slot(words=20, data_length=int(rng.integers(0, 600)))
        case.send_slot(data_length=2100, abort_at=int(rng.integers(1, 130)), words=140)
        case.send_slot(start_abort=(ABORT_NODESC, ABORT_BADDESC)[number % 2])
        case.send_slot(data_length=500, abort_at=1, words=40)
        case.send_slot(data_length=1500, abort_at=int(rng.integers(2, 90)), words=100,
                       cause=ABORT_LENGTH)
        case.send_slot(words=10, data_length=int(rng.integers(0, 300)))
    return case


def case_flush(rng):
    case = MuxCase("record_mux_flush", rng)
    for cause in (ABORT_FLUSH, ABORT_TABLES):
        case.send_slot(words=10)
        case.drain()

        # One slot waits for its fields and the next is open
        case.send_slot(data_length=1100, present=False, full=True,
                       fields={"ack": polar(7), "csi1": FieldConfig(code=CODE_RM),
                               "csi2": FieldConfig()})
        waiting, _ = case.pending
        case.send_slot(data_length=1500, abort_at=50, cause=None, full=True)
        open_slot, cfg, sent = case.open
        case.flush(cause, True)
        drop_expected(case, waiting)
        case.expect.append(f"X {waiting:02x}")
        case.expect += record_lines([abort_record(waiting, cause)])
        case.expect.append(f"X {open_slot:02x}")
        case.expect += record_lines([header_record(cfg)] + data_records(open_slot, sent)
                                    + [abort_record(open_slot, cause)])
        case.gap(10)
        case.send_slot(words=20)
        case.drain()

        # Nothing in flight
        case.flush(cause, False)
        case.send_slot(words=5)
    return case


def drop_expected(case, slot):
    """A slot in flight at a flush keeps at most its HEADER and DATA."""
    keep = []
    for line in case.expect:
        parts = line.split(" ")
        if parts[0] != "X" and int(parts[1], 16) == slot and int(parts[0], 16) >= 2:
            continue
        keep.append(line)
    case.expect = keep


def case_slots(rng):
    case = MuxCase("record_mux_slots", rng)

    # Sixteen slots in flight, each waiting for a late field record
    pending = []
    for _ in range(18):
        case.send_slot(data_length=int(rng.integers(0, 200)), present=False, words=3,
                       fields={"ack": FieldConfig(code=CODE_ONE), "csi1": FieldConfig(),
                               "csi2": FieldConfig()})
        pending.append(case.pending)
        if len(pending) == 14:
            for slot, records in pending:
                case.present(slot, records, delay=400)
            pending = []
    for slot, records in pending:
        case.present(slot, records, delay=50)
    return case


CASES = (case_basic, case_packing, case_priority, case_abort, case_flush, case_slots)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the record multiplexer cases.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    command = "python3 tb/unit/record_mux/record_mux_cases.py " + " ".join(
        shlex.quote(a) for a in (argv if argv is not None else sys.argv[1:]))
    for number, build in enumerate(CASES):
        build(np.random.default_rng(args.seed * 100 + number)).write(args.out, command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
