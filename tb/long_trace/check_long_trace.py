#!/usr/bin/env python3
# ============================================================================
# check_long_trace.py : wrapped SDRAM ring against the replayed model trace
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tools"))

from check_trace import (MARK, NAMES, PAGE_WORDS, POS, PRESENT, STREAMS,  # noqa: E402
                         CheckError, read_dropped, read_trace)

LINE_BYTES = 16
SHOWN = 5


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_info(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    info, dropped = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            try:
                if len(parts) == 3 and parts[0] == "dropped":
                    dropped[int(parts[1])] = int(parts[2])
                elif len(parts) == 2:
                    info[parts[0]] = float(parts[1])
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot parse '{line.rstrip()}'") from None
    for key in ("passes", "slots", "ring", "wrapped", "pointer", "overflow"):
        if key not in info:
            raise CheckError(f"{path}: no '{key}' line")
    if sorted(dropped) != list(range(STREAMS)):
        raise CheckError(f"{path}: TRACE_DROPPED of streams {sorted(dropped)}, want 0 to 7")
    return info, [dropped[stream] for stream in range(STREAMS)]


def read_dump(path, ring):
    """Addresses and words of a dump in the 'address word' format. The lines
    have a fixed width, so the file is parsed as one byte array."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    raw = np.fromfile(path, dtype=np.uint8)
    if raw.size == 0 or raw.size % LINE_BYTES:
        raise CheckError(f"{path}: {raw.size} bytes, not whole lines of {LINE_BYTES}")
    lines = raw.reshape(-1, LINE_BYTES)
    layout_ok = (lines[:, 6] == ord(" ")) & (lines[:, 15] == ord("\n"))

    digits = np.full(256, 255, dtype=np.uint8)
    for value, char in enumerate("0123456789abcdef"):
        digits[ord(char)] = value
        digits[ord(char.upper())] = value
    nibbles = digits[lines[:, np.r_[0:6, 7:15]]]
    bad = ~layout_ok | (nibbles == 255).any(axis=1)
    if bad.any():
        number = int(np.flatnonzero(bad)[0])
        text = bytes(lines[number]).decode(errors="replace").rstrip("\n")
        raise CheckError(f"{path}:{number + 1}: cannot parse '{text}'")

    weights = 1 << (4 * np.arange(5, -1, -1, dtype=np.uint32))
    addresses = (nibbles[:, :6].astype(np.uint32) * weights).sum(axis=1, dtype=np.uint32)
    weights = 1 << (4 * np.arange(7, -1, -1, dtype=np.uint64))
    words = (nibbles[:, 6:].astype(np.uint64) * weights).sum(axis=1).astype(np.uint32)

    steps = (np.diff(addresses.astype(np.int64)) - 1) % ring
    if steps.any():
        number = int(np.flatnonzero(steps)[0]) + 1
        raise CheckError(f"{path}:{number + 1}: address {addresses[number]:06x} does not "
                         f"follow {addresses[number - 1]:06x}")
    return addresses, words


# ----------------------------------------------------------------------------
# Group walk
# ----------------------------------------------------------------------------
def parse_groups(addresses, words, errors):
    """Entries of the dump from its first page boundary, as index arrays:
    tag, and the dump index of the first payload word."""
    starts = np.flatnonzero(addresses % PAGE_WORDS == 0)
    if starts.size == 0:
        errors.append("the dump holds no page boundary")
        return np.zeros(0, np.uint32), np.zeros(0, np.int64), 0, 0
    tags, firsts = [], []
    groups = paired = 0
    index = int(starts[0])
    count = len(words)
    word_list = words.tolist()
    address_list = addresses.tolist()
    while index < count:
        header = word_list[index]
        page_left = PAGE_WORDS - address_list[index] % PAGE_WORDS
        where = f"word {address_list[index]:06x}"

        # Filler runs to the end of the page
        if header == 0:
            rest = word_list[index + 1:min(index + page_left, count)]
            if any(rest):
                errors.append(f"{where}: filler is followed by a nonzero word in the page")
            index += page_left
            continue

        tag_a, tag_b = header & 0xFFFF, header >> 16
        size = 9 if tag_b else 5
        problem = None
        if not tag_a & PRESENT:
            problem = f"header {header:08x} has no entry A"
        elif tag_b and not tag_b & PRESENT:
            problem = f"header {header:08x}: tag B has bits set but no present bit"
        elif size > page_left:
            problem = f"group of {size} words crosses the page end {page_left} words on"
        elif index + size > count:
            problem = f"group of {size} words runs past the end of the dump"
        if problem is not None:
            errors.append(f"{where}: {problem}")
            index += page_left
            continue

        groups += 1
        tags.append(tag_a)
        firsts.append(index + 1)
        if tag_b:
            paired += 1
            tags.append(tag_b)
            firsts.append(index + 5)
        index += size
    return np.array(tags, np.uint32), np.array(firsts, np.int64), groups, paired


# ----------------------------------------------------------------------------
# Expected streams
# ----------------------------------------------------------------------------
def expected_streams(case_streams, passes, slots):
    """Per stream, slot, count and the four payload words of every entry of
    every pass, with the slot numbers that the bench gives each pass."""
    expected = []
    for stream, entries in enumerate(case_streams):
        if not entries:
            expected.append((np.zeros(0, np.int64), np.zeros(0, np.int64),
                             np.zeros((0, 4), np.uint32)))
            continue
        slot = np.array([entry[0] for entry in entries], np.int64)
        count = np.array([entry[1] for entry in entries], np.int64)
        value = np.array([[(entry[2] >> (32 * k)) & 0xFFFFFFFF for k in range(4)]
                          for entry in entries], np.uint32)
        renumbered = (slot[None, :] + slots * np.arange(passes)[:, None]) % 256
        all_value = np.tile(value, (passes, 1))
        if stream == POS:
            all_value[:, 0] = (all_value[:, 0] & 0xFFFFFF00) | renumbered.reshape(-1)
        expected.append((renumbered.reshape(-1), np.tile(count, passes), all_value))
    return expected


def compare_suffix(stream, expected, got, errors):
    """The entries of a stream in a wrapped ring are the last ones that the
    stream wrote, so they must equal the end of the expected stream."""
    name = NAMES[stream]
    slot, count, value = got
    number = len(slot)
    if number > len(expected[0]):
        errors.append(f"{name}: the dump holds {number} entries, more than the "
                      f"{len(expected[0])} fed")
        return False
    tail = [part[len(part) - number:] for part in expected]
    differ = (tail[0] != slot) | (tail[1] != count) | (tail[2] != value).any(axis=1)
    for index in np.flatnonzero(differ)[:SHOWN]:
        words = " ".join(f"{word:08x}" for word in value[index])
        want = " ".join(f"{word:08x}" for word in tail[2][index])
        errors.append(f"{name} dump entry {index}: slot {slot[index]:02x} count {count[index]} "
                      f"{words}, expected slot {tail[0][index]:02x} count {tail[1][index]} {want}")
    if differ.sum() > SHOWN:
        errors.append(f"{name}: {int(differ.sum()) - SHOWN} more entries differ")
    return not differ.any()


def check(case, dump, info_path):
    errors = []
    info, dropped = read_info(info_path)
    passes, slots, ring = int(info["passes"]), int(info["slots"]), int(info["ring"])
    case_streams = read_trace(os.path.join(case, "trace.hex"))
    case_dropped = read_dropped(os.path.join(case, "trace_dropped.hex"))
    if case_streams[MARK] or any(case_dropped):
        raise CheckError(f"{case}: the case loses LLRs, which the replay cannot repeat")
    if not info["wrapped"]:
        errors.append("the ring did not wrap, so the dump does not test the wrap")

    addresses, words = read_dump(dump, ring)
    if len(words) != ring:
        errors.append(f"the dump holds {len(words)} words, the ring {ring}")
    if addresses[0] != int(info["pointer"]) % ring:
        errors.append(f"the dump starts at {addresses[0]:06x}, the writer's pointer is "
                      f"{int(info['pointer']):06x}")

    tags, firsts, groups, paired = parse_groups(addresses, words, errors)
    streams = ((tags >> 12) & 7).astype(np.int64)
    counts = (((tags >> 8) & 0xF) + 1).astype(np.int64)
    entry_slots = (tags & 0xFF).astype(np.int64)
    payload = words[firsts[:, None] + np.arange(4)[None, :]] if len(firsts) else \
        np.zeros((0, 4), np.uint32)
    lane_bits = 8 * counts
    for k in range(4):
        keep = np.clip(lane_bits - 32 * k, 0, 32)
        mask = np.where(keep >= 32, 0xFFFFFFFF, (1 << keep) - 1).astype(np.uint64)
        padded = (payload[:, k].astype(np.uint64) & ~mask & 0xFFFFFFFF) != 0
        for index in np.flatnonzero(padded)[:SHOWN]:
            errors.append(f"entry {index} ({NAMES[streams[index]]}): lanes at and above "
                          f"count {counts[index]} are not 0")
    fixed = ((streams == POS) | (streams == MARK)) & (counts != 16)
    if fixed.any():
        errors.append(f"{int(fixed.sum())} POS or MARK entries without count 16")

    entries = len(tags)
    print(f"check_long_trace: {len(words)} ring words from {addresses[0]:06x}, {groups} groups "
          f"from the first page boundary, {paired} of them with two entries "
          f"({100.0 * paired / max(groups, 1):.1f}%), {entries} entries, "
          f"{(len(words) - int(np.flatnonzero(addresses % PAGE_WORDS == 0)[0])) / max(entries, 1):.2f} "
          f"ring words an entry")

    expected = expected_streams(case_streams, passes, slots)
    for stream in range(STREAMS):
        select = streams == stream
        got = (entry_slots[select], counts[select], payload[select])
        same = compare_suffix(stream, expected[stream], got, errors)
        if len(expected[stream][0]) and not select.any():
            errors.append(f"{NAMES[stream]}: fed {len(expected[stream][0])} entries, none in "
                          f"the ring")
            same = False
        print(f"  {NAMES[stream]:9s} {len(expected[stream][0]):9d} fed {int(select.sum()):9d} "
              f"in the ring  {'the last ones fed' if same else 'DIFFER'}")

    if any(dropped) or info["overflow"]:
        errors.append(f"TRACE_DROPPED {dropped} and TRACE_OVERFLOW {int(info['overflow'])}, "
                      f"the model expects none")
    print(f"  TRACE_DROPPED {' '.join(str(value) for value in dropped)}, TRACE_OVERFLOW "
          f"{int(info['overflow'])}")
    return errors


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a wrapped SDRAM trace ring against "
                                                 "the replayed trace of a model case.")
    parser.add_argument("case", help="case folder with trace.hex and trace_dropped.hex")
    parser.add_argument("dump", help="SDRAM dump of the whole ring, oldest word first")
    parser.add_argument("info", help="run figures written by tb_long_trace")
    arguments = parser.parse_args(argv)
    try:
        errors = check(arguments.case, arguments.dump, arguments.info)
    except CheckError as error:
        print(f"check_long_trace: {error}")
        print("FAIL check_long_trace: cannot check")
        return 1
    for error in errors[:40]:
        print(f"check_long_trace: {error}")
    if errors:
        print(f"FAIL check_long_trace: {len(errors)} errors")
        return 1
    print("PASS check_long_trace")
    return 0


if __name__ == "__main__":
    sys.exit(main())
