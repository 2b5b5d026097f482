#!/usr/bin/env python3
# ============================================================================
# check_reset_records.py : records of a run with one domain reset
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_records import (ABORT, DATA, FIELDS, HEADER, NAMES, SEGMENT,  # noqa: E402
                           check_slot, flushed_slot_errors, group, packing_errors,
                           read_records)

INPUT_CAUSES = (1, 2, 3, 4)
RULES = ("exact", "abort", "abort_or_exact", "flushed", "cut")


def read_rules(path):
    rules = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            try:
                if fields[0] not in RULES or len(fields) not in (2, 3):
                    raise ValueError
                slot = int(fields[1], 16)
                argument = int(fields[2], 16) if len(fields) == 3 else None
                if fields[0] in ("abort", "abort_or_exact", "cut") and argument is None:
                    raise ValueError
            except (ValueError, IndexError):
                sys.exit(f"check_reset_records: {path}:{number}: cannot parse '{text}'")
            if slot in rules:
                sys.exit(f"check_reset_records: {path}:{number}: slot {slot:02x} has two rules")
            rules[slot] = (fields[0], argument)
    return rules


def only(records, kind):
    return [record for record in records if record.kind == kind]


def order_errors(seen):
    errors = [error for record in seen for error in packing_errors(record)]
    kinds = [record.kind for record in seen]
    if HEADER in kinds and kinds[0] != HEADER:
        errors.append("HEADER is not the first record of the slot")
    for kind in (HEADER, ABORT) + FIELDS:
        if kinds.count(kind) > 1:
            errors.append(f"{kinds.count(kind)} {NAMES[kind]} records")
    if ABORT in kinds and kinds[-1] != ABORT:
        errors.append("ABORT is not the last record of the slot")
    return errors


def prefix_errors(expect, seen):
    """Every record seen is the model's own, and the DATA is a prefix."""
    errors = []
    for kind in (HEADER,) + FIELDS:
        have = only(seen, kind)
        want = only(expect, kind)
        if have and (not want or want[0].words != have[0].words):
            errors.append(f"{NAMES[kind]} record differs from the model's")
    data_want = sum((record.llrs() for record in only(expect, DATA)), [])
    data_have = sum((record.llrs() for record in only(seen, DATA)), [])
    if data_have != data_want[:len(data_have)]:
        errors.append("DATA is not a prefix of the model's")
    for record in only(seen, DATA)[:-1]:
        if len(record.llrs()) != SEGMENT:
            errors.append("DATA record before the last is not 1,024 LLRs")
    if only(seen, DATA) and not only(seen, HEADER):
        errors.append("DATA without HEADER")
    return errors


def abort_errors(expect, seen, cause):
    if not seen or seen[-1].kind != ABORT:
        return [f"no ABORT record, cause {cause} required"]
    errors = order_errors(seen)
    if cause in INPUT_CAUSES:
        abort = seen[-1].words[0][1]
        if abort[0] != cause or any(abort[1:]):
            errors.append(f"ABORT with cause {abort[0]}, required {cause}")
        for kind in FIELDS:
            if only(seen, kind):
                errors.append(f"slot aborted at the input has a {NAMES[kind]} record")
        return errors + prefix_errors(expect, seen[:-1])
    return errors + flushed_slot_errors(expect, seen, cause)


def cut_errors(expect, seen, kind):
    """Exact, except that at most one record of the given type is missing."""
    errors = order_errors(seen)
    if only(seen, ABORT):
        errors.append("unexpected ABORT")
    for other in (HEADER,) + FIELDS:
        want = only(expect, other)
        have = only(seen, other)
        if other == kind and not have:
            continue
        if len(want) != len(have) or (want and want[0].words != have[0].words):
            errors.append(f"{NAMES[other]} differs")
    want = [record.words for record in only(expect, DATA)]
    have = [record.words for record in only(seen, DATA)]
    if kind == DATA:
        if have != want and not any(have == want[:i] + want[i + 1:] for i in range(len(want))):
            errors.append("DATA records are not the model's with at most one missing")
    elif have != want:
        errors.append("DATA differs")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("expected")
    parser.add_argument("got")
    parser.add_argument("rules", help="slot rules written by the bench")
    arguments = parser.parse_args()
    expected = group(read_records(arguments.expected))
    got = group(read_records(arguments.got))
    rules = read_rules(arguments.rules)
    for slot in rules:
        if slot not in expected:
            sys.exit(f"check_reset_records: rule for slot {slot:02x}, which the model does not have")

    passed = failed = 0
    for slot in sorted(set(expected) | set(got)):
        rule, argument = rules.get(slot, ("exact", None))
        seen = got[slot]["order"] if slot in got else []
        expect = expected[slot]["order"] if slot in expected else []
        if slot not in expected:
            errors = ["records for a slot the model did not send"]
        elif rule == "exact":
            errors = check_slot(slot, expected[slot], got[slot]) if seen else ["no records"]
        elif rule == "abort":
            errors = abort_errors(expect, seen, argument)
        elif rule == "abort_or_exact":
            if seen and seen[-1].kind == ABORT:
                errors = abort_errors(expect, seen, argument)
            else:
                errors = check_slot(slot, expected[slot], got[slot]) if seen else ["no records"]
        elif rule == "flushed":
            errors = order_errors(seen) + prefix_errors(expect, seen)
            if only(seen, ABORT):
                errors.append("flushed slot has an ABORT record")
        else:
            errors = cut_errors(expect, seen, argument)
        label = rule if argument is None else f"{rule} {argument}"
        if errors:
            failed += 1
            for error in errors:
                print(f"slot {slot:02x} ({label}): {error}")
        else:
            passed += 1
            if rule != "exact":
                kinds = " ".join(NAMES[record.kind] for record in seen) or "no records"
                print(f"slot {slot:02x} ({label}): {kinds}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
