#!/usr/bin/env python3
# ============================================================================
# check_trace.py : compares an SDRAM trace dump with the model's
# ============================================================================

import argparse
import os
import re
import sys

STREAMS = 8
NAMES = ("POS", "ACK_IN", "CSI1_IN", "CSI2_IN", "ACK_OUT", "CSI1_OUT", "CSI2_OUT", "MARK")
POS, MARK = 0, 7
OUTPUTS = (4, 5, 6)
PAGE_WORDS = 512
RING_WORDS = 1 << 24
PRESENT = 1 << 15
SHOWN = 5

DUMP_LINE = re.compile(r"[0-9a-fA-F]{6} [0-9a-fA-F]{8}")
TRACE_LINE = re.compile(r"[0-7] [0-9a-fA-F]{2} [0-9a-fA-F]{2} [0-9a-fA-F]{32}")
DROPPED_LINE = re.compile(r"[0-7] [0-9a-fA-F]{8}")


class CheckError(Exception):
    pass


def lines_of(path):
    """Numbered lines that are not comments. A missing file fails."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.startswith("#"):
                yield number, text


# ----------------------------------------------------------------------------
# Model files
# ----------------------------------------------------------------------------
def read_trace(path):
    streams = [[] for _ in range(STREAMS)]
    for number, text in lines_of(path):
        if not TRACE_LINE.fullmatch(text):
            raise CheckError(f"{path}:{number}: cannot parse '{text}'")
        stream, slot, count, lanes = text.split(" ")
        count = int(count, 16)
        value = int(lanes, 16)
        if not 1 <= count <= 16 or value >> (8 * count):
            raise CheckError(f"{path}:{number}: count or padding lanes out of range '{text}'")
        streams[int(stream)].append((int(slot, 16), count, value))
    return streams


def read_dropped(path):
    values = {}
    for number, text in lines_of(path):
        if not DROPPED_LINE.fullmatch(text):
            raise CheckError(f"{path}:{number}: cannot parse '{text}'")
        stream, value = text.split(" ")
        if int(stream) in values:
            raise CheckError(f"{path}:{number}: stream {stream} given twice")
        values[int(stream)] = int(value, 16)
    if sorted(values) != list(range(STREAMS)):
        raise CheckError(f"{path}: TRACE_DROPPED of streams {sorted(values)}, want 0 to 7")
    return [values[stream] for stream in range(STREAMS)]


def parse_values(text):
    parts = text.split(",")
    if len(parts) != STREAMS:
        raise CheckError(f"--dropped-values wants {STREAMS} values, got {len(parts)}")
    try:
        values = [int(part, 0) for part in parts]
    except ValueError:
        raise CheckError(f"--dropped-values: cannot parse '{text}'") from None
    if any(not 0 <= value < (1 << 32) for value in values):
        raise CheckError(f"--dropped-values: value out of 32 bits in '{text}'")
    return values


# ----------------------------------------------------------------------------
# SDRAM dump
# ----------------------------------------------------------------------------
def read_dump(path):
    """(address, word) pairs on consecutive ring addresses."""
    words = []
    for number, text in lines_of(path):
        if not DUMP_LINE.fullmatch(text):
            raise CheckError(f"{path}:{number}: cannot parse '{text}'")
        address, word = (int(part, 16) for part in text.split(" "))
        if words and address != (words[-1][0] + 1) % RING_WORDS:
            raise CheckError(f"{path}:{number}: address {address:06x} does not follow "
                             f"{words[-1][0]:06x}")
        words.append((address, word))
    return words


def tag_fields(tag):
    return (tag >> 12) & 7, ((tag >> 8) & 0xF) + 1, tag & 0xFF


def parse_groups(words, errors):
    """Entries of every group from the first page boundary on. A broken page
    is reported and the walk goes on at the next page boundary."""
    streams = [[] for _ in range(STREAMS)]
    start = next((index for index, (address, _) in enumerate(words)
                  if address % PAGE_WORDS == 0), None)
    if start is None:
        if words:
            errors.append("the dump holds no page boundary")
        return streams, 0, 0
    groups = 0
    index = start
    while index < len(words):
        address, header = words[index]
        page_left = PAGE_WORDS - address % PAGE_WORDS
        where = f"word {address:06x}"

        # Filler runs to the end of the page
        if header == 0:
            for offset in range(1, min(page_left, len(words) - index)):
                if words[index + offset][1]:
                    errors.append(f"{where}: filler is followed by word "
                                  f"{words[index + offset][1]:08x} at "
                                  f"{words[index + offset][0]:06x} in the same page")
                    break
            index += page_left
            continue

        tags = [header & 0xFFFF, header >> 16]
        problem = None
        if not tags[0] & PRESENT:
            problem = f"header {header:08x} has no entry A"
        elif tags[1] and not tags[1] & PRESENT:
            problem = f"header {header:08x}: tag B has bits set but no present bit"
        size = 5 if not tags[1] else 9
        if problem is None and size > page_left:
            problem = f"group of {size} words crosses the page end {page_left} words on"
        if problem is None and index + size > len(words):
            problem = f"group of {size} words runs past the end of the dump"
        if problem is not None:
            errors.append(f"{where}: {problem}")
            index += page_left
            continue

        # Entries A and B, payload word k holding lanes 4k to 4k+3
        groups += 1
        for number, tag in enumerate(tags[:1 + (size == 9)]):
            stream, count, slot = tag_fields(tag)
            first = index + 1 + 4 * number
            value = sum(words[first + k][1] << (32 * k) for k in range(4))
            label = f"{where}: entry {'AB'[number]} ({NAMES[stream]}, slot {slot:02x})"
            if value >> (8 * count):
                errors.append(f"{label}: lanes at and above count {count} are not 0")
            if stream in (POS, MARK) and count != 16:
                errors.append(f"{label}: count {count}, a {NAMES[stream]} entry has 16")
            streams[stream].append((slot, count, value))
        index += size
    return streams, groups, start


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def describe(entry):
    slot, count, value = entry
    return f"slot {slot:02x} count {count:2d} {value:032x}"


def compare_stream(stream, expected, got, errors, name=None):
    name = name or NAMES[stream]
    differences = [index for index, (left, right) in enumerate(zip(expected, got))
                   if left != right]
    for index in differences[:SHOWN]:
        errors.append(f"{name} entry {index}: expected {describe(expected[index])}")
        errors.append(f"{name} entry {index}:      got {describe(got[index])}")
    if len(differences) > SHOWN:
        errors.append(f"{name}: {len(differences) - SHOWN} more entries differ")
    if len(expected) != len(got):
        errors.append(f"{name}: expected {len(expected)} entries, the dump holds {len(got)}")
        for entry in got[len(expected):len(expected) + SHOWN]:
            errors.append(f"{name}: extra entry {describe(entry)}")
    return not differences and len(expected) == len(got)


def by_slot(entries):
    groups = {}
    for entry in entries:
        groups.setdefault(entry[0], []).append(entry)
    return groups


def compare_outputs(stream, expected, got, errors):
    """Output entries slot by slot. Records of one type but different slots
    leave in the order their fields finish, not in slot order (Interface
    Specification, section 7.2), so only the order within a slot is fixed."""
    expected_slots, got_slots = by_slot(expected), by_slot(got)
    same = True
    for slot in sorted(set(expected_slots) | set(got_slots)):
        same &= compare_stream(stream, expected_slots.get(slot, []), got_slots.get(slot, []),
                               errors, f"{NAMES[stream]} slot {slot:02x}")
    return same


def mark_losses(marks, errors):
    """LLRs lost per stream from the MARK entries of the dump."""
    lost = [0] * STREAMS
    for slot, _, value in marks:
        stream = (value >> 32) & 7
        cause = (value >> 35) & 1
        if value >> 48 or (value >> 36) & 0xF or (value >> 40) & 0xFF != slot:
            errors.append(f"MARK entry {value:032x} of slot {slot:02x} has bad reserved "
                          f"bits or slot")
        if cause:
            errors.append(f"MARK: slot {slot:02x} lost {value & 0xFFFFFFFF} LLRs of "
                          f"{NAMES[stream]} to a full FIFO or an SDRAM reset")
        lost[stream] += value & 0xFFFFFFFF
    return lost


def check(case, dump, dropped, outputs_by_slot=False):
    errors = []
    expected = read_trace(os.path.join(case, "trace.hex"))
    expected_dropped = read_dropped(os.path.join(case, "trace_dropped.hex"))
    words = read_dump(dump)
    if not words and any(expected):
        raise CheckError(f"{dump}: no words, and the model expects "
                         f"{sum(len(s) for s in expected)} entries")

    got, groups, start = parse_groups(words, errors)
    print(f"check_trace: {len(words)} dump words from {words[0][0] if words else 0:06x}, "
          f"{groups} groups from word {words[start][0] if words else 0:06x}")
    for stream in range(STREAMS):
        if outputs_by_slot and stream in OUTPUTS:
            same = compare_outputs(stream, expected[stream], got[stream], errors)
        else:
            same = compare_stream(stream, expected[stream], got[stream], errors)
        print(f"  {NAMES[stream]:9s} {len(expected[stream]):6d} expected {len(got[stream]):6d} "
              f"in the dump  {'match' if same else 'DIFFER'}")

    # TRACE_DROPPED against the model and against the dump's markers
    marked = mark_losses(got[MARK], errors)
    for stream in range(STREAMS):
        if dropped[stream] != expected_dropped[stream]:
            errors.append(f"TRACE_DROPPED[{stream}] ({NAMES[stream]}) is {dropped[stream]}, "
                          f"the model expects {expected_dropped[stream]}")
        if stream != MARK and marked[stream] != dropped[stream]:
            errors.append(f"TRACE_DROPPED[{stream}] ({NAMES[stream]}) is {dropped[stream]}, "
                          f"the MARK entries of the dump add up to {marked[stream]}")
    print(f"  TRACE_DROPPED {' '.join(str(value) for value in dropped)} "
          f"(model {' '.join(str(value) for value in expected_dropped)})")
    return errors


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check an SDRAM trace dump against the "
                                                 "trace.hex and trace_dropped.hex of a case.")
    parser.add_argument("case", help="case folder with trace.hex and trace_dropped.hex")
    parser.add_argument("dump", help="SDRAM dump, 'address word' per line")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--dropped", metavar="FILE",
                        help="TRACE_DROPPED as read, in the trace_dropped.hex format")
    source.add_argument("--dropped-values", metavar="V0,...,V7",
                        help="TRACE_DROPPED as read, eight values (decimal or 0x hex)")
    parser.add_argument("--outputs-by-slot", action="store_true",
                        help="compare the field output streams slot by slot, for runs whose "
                             "records of one type leave out of slot order")
    arguments = parser.parse_args(argv)
    try:
        dropped = read_dropped(arguments.dropped) if arguments.dropped \
            else parse_values(arguments.dropped_values)
        errors = check(arguments.case, arguments.dump, dropped, arguments.outputs_by_slot)
    except CheckError as error:
        print(f"check_trace: {error}")
        print("FAIL check_trace: cannot check")
        return 1
    for error in errors:
        print(f"check_trace: {error}")
    if errors:
        print(f"FAIL check_trace: {len(errors)} errors")
        return 1
    print("PASS check_trace")
    return 0


if __name__ == "__main__":
    sys.exit(main())
