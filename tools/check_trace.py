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
REORDER_SLOTS = 2
PAGE_WORDS = 512
RING_WORDS = 1 << 24
PRESENT = 1 << 15
SHOWN = 5

DUMP_LINE = re.compile(r"[0-9a-fA-F]{6} [0-9a-fA-F]{8}")
TRACE_LINE = re.compile(r"[0-7] [0-9a-fA-F]{2} [0-9a-fA-F]{2} [0-9a-fA-F]{32}")
DROPPED_LINE = re.compile(r"[0-7] [0-9a-fA-F]{8}")
RECORD_LINE = re.compile(r"[0-7] [0-9a-fA-F]{2} [01] [0-9a-fA-F]{1,2} [0-9a-fA-F]{32}")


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
def read_dump(path, ring_words=RING_WORDS):
    """(address, word) pairs on consecutive ring addresses."""
    words = []
    for number, text in lines_of(path):
        if not DUMP_LINE.fullmatch(text):
            raise CheckError(f"{path}:{number}: cannot parse '{text}'")
        address, word = (int(part, 16) for part in text.split(" "))
        if address >= ring_words:
            raise CheckError(f"{path}:{number}: address {address:06x} outside a ring of "
                             f"{ring_words} words")
        if words and address != (words[-1][0] + 1) % ring_words:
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


def compare_stream(stream, expected, got, errors):
    name = NAMES[stream]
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


def compare_tail(stream, expected, got, errors):
    """The entries of a wrapped ring are the last ones of each stream."""
    name = NAMES[stream]
    if len(got) > len(expected):
        errors.append(f"{name}: the tail holds {len(got)} entries, the model has "
                      f"{len(expected)}")
        return False
    return compare_stream(stream, expected[len(expected) - len(got):], got, errors)


def record_runs(entries):
    """Consecutive entries of one slot, which make up one field record."""
    runs = []
    for entry in entries:
        if runs and runs[-1][0] == entry[0]:
            runs[-1][1].append(entry)
        else:
            runs.append((entry[0], [entry]))
    return runs


def compare_records(stream, expected, got, errors, order, tail=False):
    """Field records of one type leave in an order that depends on timing
    (polar before small-block), so an output stream is compared record by
    record. In a tail the oldest record may have lost its start, and records
    of the slots just after the oldest one may have been overwritten."""
    name = NAMES[stream]
    wanted = dict(record_runs(expected))
    if len(wanted) != len(record_runs(expected)):
        return (compare_tail if tail else compare_stream)(stream, expected, got, errors)
    runs = record_runs(got)
    same = True
    seen = set()
    for number, (slot, entries) in enumerate(runs):
        model = wanted.get(slot)
        if slot in seen:
            errors.append(f"{name}: slot {slot:02x} has a second record")
            same = False
        seen.add(slot)
        if model is None:
            errors.append(f"{name}: record of slot {slot:02x}, which the model does not have")
            same = False
        elif entries != model and not (tail and number == 0 and len(entries) < len(model)
                                       and entries == model[len(model) - len(entries):]):
            index = next((k for k, (left, right) in enumerate(zip(model, entries))
                          if left != right), min(len(model), len(entries)))
            errors.append(f"{name}: record of slot {slot:02x} differs at entry {index} of "
                          f"{len(model)} ({len(entries)} in the dump)")
            same = False
    oldest = min((order.get(slot, 0) for slot, _ in runs), default=len(order))
    for slot in wanted:
        if slot in seen or (tail and order.get(slot, 0) <= oldest + REORDER_SLOTS):
            continue
        errors.append(f"{name}: no record of slot {slot:02x} in the dump")
        same = False
    shuffled = [slot for slot, _ in runs] != [slot for slot, _ in record_runs(expected)
                                              if slot in seen]
    if same and shuffled:
        print(f"  {name}: records left in another slot order than the model lists them")
    return same


def read_record_order(path):
    """Slot order of the ACK, CSI1 and CSI2 records in a record file written
    by a bench, 'type slot last count llr' per line."""
    order = {stream: [] for stream in OUTPUTS}
    opened = False
    for number, text in lines_of(path):
        if not RECORD_LINE.fullmatch(text):
            raise CheckError(f"{path}:{number}: cannot parse '{text}'")
        kind, slot, last = (int(part, 16) for part in text.split(" ")[:3])
        if kind + 2 in OUTPUTS and not opened:
            order[kind + 2].append(slot)
        opened = not last
    return order


def in_record_order(stream, expected, slots, errors):
    """The model's entries of an output stream in the order of the records
    that the bench received. With the trace off the model has none."""
    runs = dict(record_runs(expected))
    if not expected:
        return expected
    if len(runs) != len(record_runs(expected)) or sorted(runs) != sorted(slots):
        errors.append(f"{NAMES[stream]}: the bench received records of slots "
                      f"{' '.join(f'{slot:02x}' for slot in slots)}, the model has "
                      f"{' '.join(f'{slot:02x}' for slot, _ in record_runs(expected))}")
        return expected
    model = [slot for slot, _ in record_runs(expected)]
    if slots != model:
        print(f"  {NAMES[stream]}: records received in slot order "
              f"{' '.join(f'{slot:02x}' for slot in slots)}, the model lists "
              f"{' '.join(f'{slot:02x}' for slot in model)}")
    return [entry for slot in slots for entry in runs[slot]]


def expected_drop_last(marks):
    """TRACE_DROP_LAST after the model's losses: the slot of the last MARK
    entry, the streams of every MARK entry of that slot, and the cause."""
    if not marks:
        return 0
    slot = marks[-1][0]
    streams, full = 0, 0
    for mark_slot, _, value in marks:
        if mark_slot == slot:
            streams |= 1 << ((value >> 32) & 7)
            full |= (value >> 35) & 1
    return 1 << 31 | full << 15 | streams << 8 | slot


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


def check(case, dump, dropped, ring_words=RING_WORDS, tail=False, drop_last=None,
          record_order=None):
    errors = []
    expected = read_trace(os.path.join(case, "trace.hex"))
    if record_order is not None:
        for stream in OUTPUTS:
            expected[stream] = in_record_order(stream, expected[stream], record_order[stream],
                                               errors)
    expected_dropped = read_dropped(os.path.join(case, "trace_dropped.hex"))
    words = read_dump(dump, ring_words)
    if not words and any(expected):
        raise CheckError(f"{dump}: no words, and the model expects "
                         f"{sum(len(s) for s in expected)} entries")
    if tail and len(words) != ring_words:
        errors.append(f"the tail holds {len(words)} words, the ring {ring_words}")

    got, groups, start = parse_groups(words, errors)
    print(f"check_trace: {len(words)} dump words from {words[0][0] if words else 0:06x}, "
          f"{groups} groups from word {words[start][0] if words else 0:06x}"
          + (f", compared as the tail of a {ring_words}-word ring" if tail else ""))
    order = {}
    for slot, _, _ in expected[POS]:
        order.setdefault(slot, len(order))
    for stream in range(STREAMS):
        if stream in OUTPUTS and record_order is None:
            same = compare_records(stream, expected[stream], got[stream], errors, order, tail)
        elif tail:
            same = compare_tail(stream, expected[stream], got[stream], errors)
        else:
            same = compare_stream(stream, expected[stream], got[stream], errors)
        print(f"  {NAMES[stream]:9s} {len(expected[stream]):6d} expected {len(got[stream]):6d} "
              f"in the dump  {'match' if same else 'DIFFER'}")

    # A wrapped ring must have lost old entries and kept those of the last slot
    if tail:
        if sum(map(len, got)) >= sum(map(len, expected)):
            errors.append("the tail holds every entry of the model, so the ring did not wrap")
        last_slot = expected[POS][-1][0] if expected[POS] else None
        for stream in range(STREAMS):
            if any(entry[0] == last_slot for entry in expected[stream]) and not got[stream]:
                errors.append(f"{NAMES[stream]}: no entry in the tail, the model has some "
                              f"of the last slot {last_slot:02x}")

    # TRACE_DROPPED against the model and against the dump's markers. The
    # markers of a tail can be overwritten, so only their cause is checked.
    marked = mark_losses(got[MARK], errors)
    for stream in range(STREAMS):
        if dropped[stream] != expected_dropped[stream]:
            errors.append(f"TRACE_DROPPED[{stream}] ({NAMES[stream]}) is {dropped[stream]}, "
                          f"the model expects {expected_dropped[stream]}")
        if not tail and stream != MARK and marked[stream] != dropped[stream]:
            errors.append(f"TRACE_DROPPED[{stream}] ({NAMES[stream]}) is {dropped[stream]}, "
                          f"the MARK entries of the dump add up to {marked[stream]}")
    print(f"  TRACE_DROPPED {' '.join(str(value) for value in dropped)} "
          f"(model {' '.join(str(value) for value in expected_dropped)})")

    if drop_last is not None:
        want = expected_drop_last(expected[MARK])
        print(f"  TRACE_DROP_LAST {drop_last:08x} (model {want:08x})")
        if drop_last != want:
            errors.append(f"TRACE_DROP_LAST is {drop_last:08x}, the model expects {want:08x}")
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
    parser.add_argument("--drop-last", metavar="VALUE",
                        help="TRACE_DROP_LAST as read (decimal or 0x hex)")
    parser.add_argument("--ring-words", type=int, default=RING_WORDS,
                        help="ring size in words, a power of two from 512 (default 2^24)")
    parser.add_argument("--tail", action="store_true",
                        help="the dump is the last ring's worth of a wrapped ring")
    parser.add_argument("--records", metavar="FILE",
                        help="records received by the bench, whose ACK, CSI1 and CSI2 order "
                             "the output streams must follow")
    arguments = parser.parse_args(argv)
    try:
        ring = arguments.ring_words
        if ring < PAGE_WORDS or ring > RING_WORDS or ring & (ring - 1):
            raise CheckError(f"--ring-words {ring} is not a power of two from "
                             f"{PAGE_WORDS} to {RING_WORDS}")
        drop_last = None
        if arguments.drop_last is not None:
            try:
                drop_last = int(arguments.drop_last, 0)
            except ValueError:
                raise CheckError(f"--drop-last: cannot parse '{arguments.drop_last}'") from None
            if not 0 <= drop_last < 1 << 32:
                raise CheckError(f"--drop-last: {arguments.drop_last} is out of 32 bits")
        dropped = read_dropped(arguments.dropped) if arguments.dropped \
            else parse_values(arguments.dropped_values)
        order = read_record_order(arguments.records) if arguments.records else None
        errors = check(arguments.case, arguments.dump, dropped, ring, arguments.tail, drop_last,
                       order)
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
