#!/usr/bin/env python3
# ============================================================================
# check_records.py : compares a record stream with the model's
# ============================================================================

import argparse
import sys
from collections import defaultdict

HEADER, DATA, ACK, CSI1, CSI2, ABORT = range(6)
FIELDS = (ACK, CSI1, CSI2)
NAMES = {HEADER: "HEADER", DATA: "DATA", ACK: "ACK", CSI1: "CSI1", CSI2: "CSI2", ABORT: "ABORT"}
SEGMENT = 1024


class Record:
    def __init__(self, kind, slot):
        self.kind = kind
        self.slot = slot
        self.words = []

    def llrs(self):
        values = []
        for count, lanes in self.words:
            values += lanes[:count]
        return values


def read_records(path):
    records = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 5:
                sys.exit(f"check_records: {path}:{number}: cannot parse '{text}'")
            try:
                kind, slot, last, count = (int(value, 16) for value in fields[:4])
                word = int(fields[4], 16)
            except ValueError:
                sys.exit(f"check_records: {path}:{number}: cannot parse '{text}'")
            if len(fields[4]) != 32 or not 1 <= count <= 16 or kind > 6 or last > 1:
                sys.exit(f"check_records: {path}:{number}: field out of range '{text}'")
            lanes = [(word >> (8 * lane)) & 0xFF for lane in range(16)]
            if current is None:
                current = Record(kind, slot)
            elif (current.kind, current.slot) != (kind, slot):
                sys.exit(f"check_records: {path}:{number}: record of type {kind} slot {slot:02x} "
                         f"starts inside an open {NAMES.get(current.kind)} record")
            current.words.append((count, lanes))
            if last:
                records.append(current)
                current = None
    if current is not None:
        sys.exit(f"check_records: {path}: last record has no last flag")
    return records


def packing_errors(record):
    errors = []
    for index, (count, _) in enumerate(record.words[:-1]):
        if count != 16:
            errors.append(f"word {index} of a {NAMES[record.kind]} record carries {count} LLRs")
    if record.kind in (HEADER, ABORT) and record.words[-1][0] != 16:
        errors.append(f"{NAMES[record.kind]} record has count {record.words[-1][0]}")
    if record.kind == DATA and len(record.llrs()) > SEGMENT:
        errors.append(f"DATA record of {len(record.llrs())} LLRs")
    return errors


def group(records):
    slots = defaultdict(lambda: {"order": []})
    for record in records:
        slots[record.slot]["order"].append(record)
    return slots


def flushed_slot_errors(expect, seen, cause):
    """A slot that the model completes but a flush ended: HEADER, a DATA prefix,
    exact copies of the field records that had left, then ABORT with cause."""
    errors = []
    abort = seen[-1]
    if abort.words[0][1][0] != cause or any(abort.words[0][1][1:]):
        errors.append(f"ABORT with cause {abort.words[0][1][0]}, allowed {cause}")
    for record in seen[:-1]:
        if record.kind in FIELDS:
            want = [other for other in expect if other.kind == record.kind]
            if not want or want[0].words != record.words:
                errors.append(f"{NAMES[record.kind]} record of a flushed slot differs")
        elif record.kind == HEADER:
            want = [other for other in expect if other.kind == HEADER]
            if not want or want[0].words != record.words:
                errors.append("HEADER of a flushed slot differs")
    data_want = sum((record.llrs() for record in expect if record.kind == DATA), [])
    data_have = sum((record.llrs() for record in seen if record.kind == DATA), [])
    if data_have != data_want[:len(data_have)]:
        errors.append("DATA of a flushed slot is not a prefix of the model's")
    return errors


def check_slot(slot, expected, got, allow_abort=None):
    errors = []
    expect = expected["order"]
    seen = got["order"]
    aborted = any(record.kind == ABORT for record in expect)

    if (allow_abort is not None and not aborted and seen and seen[-1].kind == ABORT):
        errors += [error for record in seen for error in packing_errors(record)]
        kinds = [record.kind for record in seen]
        if HEADER in kinds and kinds[0] != HEADER:
            errors.append("HEADER is not the first record of the slot")
        if kinds.count(ABORT) > 1:
            errors.append("more than one ABORT")
        return errors + flushed_slot_errors(expect, seen, allow_abort)

    for record in seen:
        errors += packing_errors(record)

    kinds = [record.kind for record in seen]
    if HEADER in kinds and kinds[0] != HEADER:
        errors.append("HEADER is not the first record of the slot")
    if ABORT in kinds and kinds[-1] != ABORT:
        errors.append("ABORT is not the last record of the slot")
    for kind in (HEADER, ABORT) + FIELDS:
        if kinds.count(kind) > 1:
            errors.append(f"{kinds.count(kind)} {NAMES[kind]} records")

    def only(records, kind):
        return [record for record in records if record.kind == kind]

    if not aborted:
        for kind in (HEADER,) + FIELDS:
            want = only(expect, kind)
            have = only(seen, kind)
            if len(want) != len(have):
                errors.append(f"{NAMES[kind]}: expected {len(want)} records, got {len(have)}")
            elif want and want[0].words != have[0].words:
                errors.append(f"{NAMES[kind]}: contents differ")
        want = only(expect, DATA)
        have = only(seen, DATA)
        if len(want) != len(have):
            errors.append(f"DATA: expected {len(want)} records, got {len(have)}")
        for index, (left, right) in enumerate(zip(want, have)):
            if left.words != right.words:
                errors.append(f"DATA record {index} differs")
                break
        if ABORT in kinds:
            errors.append("unexpected ABORT")
    else:
        want_abort = only(expect, ABORT)[0]
        have_abort = only(seen, ABORT)
        if not have_abort:
            errors.append("missing ABORT")
        elif have_abort[0].words != want_abort.words:
            errors.append("ABORT cause differs")
        for kind in FIELDS:
            if only(seen, kind):
                errors.append(f"aborted slot has a {NAMES[kind]} record")
        if only(seen, HEADER):
            want_header = only(expect, HEADER)
            if not want_header or want_header[0].words != only(seen, HEADER)[0].words:
                errors.append("HEADER of aborted slot differs")
        elif only(seen, DATA):
            errors.append("DATA without HEADER")
        data_want = sum((record.llrs() for record in only(expect, DATA)), [])
        data_have = sum((record.llrs() for record in only(seen, DATA)), [])
        if data_have != data_want[:len(data_have)]:
            errors.append("DATA of aborted slot is not a prefix of the model's")
        for record in only(seen, DATA)[:-1]:
            if len(record.llrs()) != SEGMENT:
                errors.append("DATA record before the last is not 1,024 LLRs")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("expected")
    parser.add_argument("got")
    parser.add_argument("--allow-abort", type=int, metavar="CAUSE",
                        help="accept a slot ended by a flush with this abort cause")
    parser.add_argument("--require-abort", type=int, default=0, metavar="COUNT",
                        help="fail unless at least COUNT slots were ended that way")
    arguments = parser.parse_args()
    expected = group(read_records(arguments.expected))
    got = group(read_records(arguments.got))
    passed = failed = flushed = 0
    for slot in sorted(set(expected) | set(got)):
        if slot not in got:
            errors = ["no records"]
        elif slot not in expected:
            errors = ["records for a slot the model did not send"]
        else:
            errors = check_slot(slot, expected[slot], got[slot], arguments.allow_abort)
            order = got[slot]["order"]
            if (arguments.allow_abort is not None and order and order[-1].kind == ABORT
                    and order[-1].words[0][1][0] == arguments.allow_abort
                    and not any(r.kind == ABORT for r in expected[slot]["order"])):
                flushed += 1
        if errors:
            failed += 1
            for error in errors:
                print(f"slot {slot:02x}: {error}")
        else:
            passed += 1
    if flushed < arguments.require_abort:
        print(f"only {flushed} slots ended by a flush, {arguments.require_abort} required")
        failed += 1
    elif arguments.allow_abort is not None:
        print(f"{flushed} slots ended by a flush with cause {arguments.allow_abort}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
