#!/usr/bin/env python3
# ============================================================================
# check_slot_rules.py : record order rules of each slot after a flush
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tools"))

from check_records import (ABORT, DATA, HEADER, NAMES, Record, check_slot,  # noqa: E402
                           group, read_records)

FLUSH = 6


def read_rules(path):
    rules = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "exact" and len(fields) == 2:
                rules[int(fields[1], 16)] = None
            elif fields[0] == "abort_or_exact" and len(fields) == 3:
                rules[int(fields[1], 16)] = int(fields[2])
            else:
                sys.exit(f"check_slot_rules: {path}:{number}: cannot parse '{line.strip()}'")
    return rules


def order_errors(expect, seen, allow_abort):
    errors = []
    kinds = [record.kind for record in seen]

    if HEADER in kinds and kinds[0] != HEADER:
        errors.append(f"header first: {NAMES[kinds[0]]} record before the HEADER")
    if DATA in kinds and not any(record.kind == DATA for record in expect):
        errors.append(f"no data: {kinds.count(DATA)} DATA records for a slot of data length 0")
    if ABORT in kinds:
        if kinds.count(ABORT) != 1:
            errors.append(f"one abort: {kinds.count(ABORT)} ABORT records")
        if kinds[-1] != ABORT:
            errors.append(f"abort last: {NAMES[kinds[-1]]} record after the ABORT")
        if allow_abort is None and not any(record.kind == ABORT for record in expect):
            errors.append("no abort when done: ABORT for a slot whose records had all left "
                          "before the flush")
    return errors


def check(expected, got, rules):
    passed = failed = 0
    for slot in sorted(set(expected) | set(got) | set(rules)):
        if slot not in rules:
            errors = ["no rule for the slot"]
        elif slot not in got:
            errors = ["no records"]
        elif slot not in expected:
            errors = ["records for a slot the model did not send"]
        else:
            expect, seen = expected[slot]["order"], got[slot]["order"]
            errors = order_errors(expect, seen, rules[slot])
            errors += [f"model: {error}" for error in
                       check_slot(slot, expected[slot], got[slot], rules[slot])]
        if errors:
            failed += 1
            for error in errors:
                print(f"slot {slot:02x}: {error}")
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return passed, failed


# ============================================================================
# Self-test
# ============================================================================
# Each bad stream is built from the model's own records of a two-slot case
# whose second slot has no data, and must trip the named rule.
def abort_record(slot):
    record = Record(ABORT, slot)
    record.words = [(16, [FLUSH] + [0] * 15)]
    return record


def selftest(expected_path):
    expected = group(read_records(expected_path))
    first, second = sorted(expected)
    one = expected[first]["order"]
    two = expected[second]["order"]
    data = [record for record in one if record.kind == DATA]
    aborted_one = one[:2] + [abort_record(first)]

    def extra_data(slot):
        record = Record(DATA, slot)
        record.words = data[0].words
        return record

    bad = {
        "header first": (aborted_one, [abort_record(second)] + two[:1], FLUSH),
        "no data": (one, two[:1] + [extra_data(second)] + two[1:], None),
        "one abort": (one[:2] + [abort_record(first), abort_record(first)], two, FLUSH),
        "abort last": (one[:1] + [abort_record(first)] + one[1:2], two, FLUSH),
        "no abort when done": (aborted_one, two + [abort_record(second)], None),
    }
    failures = 0
    for rule, (stream_one, stream_two, allow) in bad.items():
        got = {first: {"order": stream_one}, second: {"order": stream_two}}
        rules = {first: FLUSH, second: allow}
        errors = [error for slot in (first, second) if slot in got
                  for error in order_errors(expected[slot]["order"], got[slot]["order"],
                                            rules[slot])]
        caught = any(error.startswith(rule + ":") for error in errors)
        print(f"selftest {rule}: {'caught' if caught else 'not caught'}")
        failures += not caught

    good = {first: {"order": aborted_one}, second: {"order": two}}
    _, failed = check(expected, good, {first: FLUSH, second: None})
    print(f"selftest good stream: {'clean' if not failed else 'flagged'}")
    return failures + failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("expected")
    parser.add_argument("got", nargs="?")
    parser.add_argument("--rules", help="rule file written by the subsystem bench")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 1 if selftest(arguments.expected) else 0
    if not arguments.got or not arguments.rules:
        parser.error("give the record file and --rules")
    passed, failed = check(group(read_records(arguments.expected)),
                           group(read_records(arguments.got)), read_rules(arguments.rules))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
