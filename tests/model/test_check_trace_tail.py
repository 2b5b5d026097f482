# ============================================================================
# test_check_trace_tail.py : trace checker on small rings and drop registers
# ============================================================================

import os
import sys

import numpy as np

from conftest import ROOT
from ucimodel.trace import PAGE_WORDS, Entry, sdram_words
from ucimodel.vectors import read_trace, read_trace_dropped

sys.path.insert(0, os.path.join(ROOT, "tools"))
import check_trace  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "top")
RING = 2048


def entries_of(case):
    return [Entry(e.stream, e.slot, e.count, e.lanes)
            for e in read_trace(os.path.join(CASES, case, "trace.hex"))]


def groups_of(entries, seed, pair=0.5):
    """Streams interleaved at random in their own order, paired at random."""
    rng = np.random.default_rng(seed)
    queues = {}
    for entry in entries:
        queues.setdefault(entry.stream, []).append(entry)
    order = []
    while queues:
        stream = list(queues)[int(rng.integers(len(queues)))]
        order.append(queues[stream].pop(0))
        if not queues[stream]:
            del queues[stream]
    groups = []
    while order:
        take = 2 if len(order) > 1 and rng.random() < pair else 1
        groups.append(tuple(order[:take]))
        order = order[take:]
    return groups


def ring_tail(case, seed, ring=RING):
    """The last ring's worth from the pointer on, as a bench reads it back."""
    words = sdram_words(groups_of(entries_of(case), seed))
    memory = {}
    for address, word in words:
        memory[address % ring] = word
    pointer = len(words) % ring
    return [((pointer + k) % ring, memory.get((pointer + k) % ring, 0)) for k in range(ring)]


def write_dump(path, words):
    path.write_text("".join(f"{a:06x} {w:08x}\n" for a, w in words))
    return str(path)


def dropped(case):
    values = read_trace_dropped(os.path.join(CASES, case, "trace_dropped.hex"))
    return ["--dropped-values", ",".join(str(v) for v in values)]


def run(case, dump, extra):
    return check_trace.main([os.path.join(CASES, case), dump] + dropped(case) + extra)


TAIL = ["--ring-words", str(RING), "--tail"]


# ----------------------------------------------------------------------------
# Wrapped ring
# ----------------------------------------------------------------------------
def test_tail_of_a_wrapped_ring_passes(tmp_path, capsys):
    words = ring_tail("trace_wrap", 1)
    assert run("trace_wrap", write_dump(tmp_path / "dump.hex", words), TAIL) == 0
    assert "PASS check_trace" in capsys.readouterr().out


def test_tail_with_a_changed_word_fails(tmp_path, capsys):
    words = ring_tail("trace_wrap", 2)
    index = next(i for i, (address, _) in enumerate(words) if address % PAGE_WORDS == 0) + 3
    words[index] = (words[index][0], words[index][1] ^ 0x100)
    assert run("trace_wrap", write_dump(tmp_path / "dump.hex", words), TAIL) == 1
    assert "DIFFER" in capsys.readouterr().out


def test_tail_short_of_the_ring_fails(tmp_path, capsys):
    words = ring_tail("trace_wrap", 3)[:RING - PAGE_WORDS]
    assert run("trace_wrap", write_dump(tmp_path / "dump.hex", words), TAIL) == 1
    assert f"the tail holds {RING - PAGE_WORDS} words" in capsys.readouterr().out


def test_tail_of_a_ring_that_did_not_wrap_fails(tmp_path, capsys):
    words = sdram_words(groups_of(entries_of("trace_content"), 4))
    words += [(len(words) + k, 0) for k in range(RING - len(words))]
    assert run("trace_content", write_dump(tmp_path / "dump.hex", words), TAIL) == 1
    assert "the ring did not wrap" in capsys.readouterr().out


def test_tail_without_a_stream_of_the_last_slot_fails(tmp_path, capsys):
    # A writer that never wrote one stream passes the suffix comparison
    entries = entries_of("trace_wrap")
    last_slot = [e.slot for e in entries if e.stream == 0][-1]
    stream = next(e.stream for e in entries if e.slot == last_slot and e.stream != 0)
    words = sdram_words(groups_of([e for e in entries if e.stream != stream], 5))
    memory = {address % RING: word for address, word in words}
    pointer = len(words) % RING
    tail = [((pointer + k) % RING, memory[(pointer + k) % RING]) for k in range(RING)]
    assert run("trace_wrap", write_dump(tmp_path / "dump.hex", tail), TAIL) == 1
    out = capsys.readouterr().out
    assert f"no entry in the tail, the model has some of the last slot {last_slot:02x}" in out


def test_address_outside_the_ring_fails(tmp_path, capsys):
    words = [(RING + k, 0) for k in range(4)]
    assert run("trace_wrap", write_dump(tmp_path / "dump.hex", words), TAIL) == 1
    assert "outside a ring of 2048 words" in capsys.readouterr().out


def test_ring_size_not_a_power_of_two_fails(tmp_path, capsys):
    dump = write_dump(tmp_path / "dump.hex", ring_tail("trace_wrap", 6))
    assert run("trace_wrap", dump, ["--ring-words", "3000", "--tail"]) == 1
    assert "is not a power of two" in capsys.readouterr().out


# ----------------------------------------------------------------------------
# TRACE_DROP_LAST
# ----------------------------------------------------------------------------
def overflow_dump(tmp_path):
    words = sdram_words(groups_of(entries_of("trace_overflow"), 7))
    return write_dump(tmp_path / "dump.hex", words)


def test_drop_last_of_the_model_passes(tmp_path, capsys):
    # Slot 00 lost CSI1_IN and CSI2_IN LLRs to its quota
    assert run("trace_overflow", overflow_dump(tmp_path), ["--drop-last", "0x80000c00"]) == 0
    assert "TRACE_DROP_LAST 80000c00 (model 80000c00)" in capsys.readouterr().out


def test_drop_last_without_losses_is_zero(tmp_path, capsys):
    words = sdram_words(groups_of(entries_of("trace_content"), 8))
    dump = write_dump(tmp_path / "dump.hex", words)
    assert run("trace_content", dump, ["--drop-last", "0"]) == 0
    assert run("trace_content", dump, ["--drop-last", "0x80000000"]) == 1
    assert "the model expects 00000000" in capsys.readouterr().out


def test_wrong_drop_last_fails(tmp_path, capsys):
    assert run("trace_overflow", overflow_dump(tmp_path), ["--drop-last", "0x80008c00"]) == 1
    assert "TRACE_DROP_LAST is 80008c00, the model expects 80000c00" in capsys.readouterr().out


def test_unparsable_drop_last_fails(tmp_path, capsys):
    assert run("trace_overflow", overflow_dump(tmp_path), ["--drop-last", "c00x"]) == 1
    assert "cannot parse" in capsys.readouterr().out


# ----------------------------------------------------------------------------
# Field records in another slot order
# ----------------------------------------------------------------------------
def swapped_outputs(case, stream):
    """The case's entries with the first two records of one output stream
    swapped, as a polar record that overtook a small-block one."""
    entries = entries_of(case)
    outputs = [e for e in entries if e.stream == stream]
    slots = list(dict.fromkeys(e.slot for e in outputs))
    first = [e for e in outputs if e.slot == slots[0]]
    second = [e for e in outputs if e.slot == slots[1]]
    rest = [e for e in outputs if e.slot not in slots[:2]]
    others = [e for e in entries if e.stream != stream]
    return others + second + first + rest, slots


def records_file(path, case, stream, slots):
    """A received record file with the case's field records, those of one
    stream in the given slot order."""
    entries = entries_of(case)
    order = {kind: list(dict.fromkeys(e.slot for e in entries if e.stream == kind))
             for kind in (4, 5, 6)}
    order[stream] = slots
    lines = ["# records received by a bench"]
    for kind in (4, 5, 6):
        for slot in order[kind]:
            lines.append(f"{kind - 2:x} {slot:02x} 0 10 {0:032x}")
            lines.append(f"{kind - 2:x} {slot:02x} 1 01 {0:032x}")
    path.write_text("".join(line + "\n" for line in lines))
    return str(path)


def test_records_in_another_slot_order_pass(tmp_path, capsys):
    entries, slots = swapped_outputs("trace_content", 6)
    dump = write_dump(tmp_path / "dump.hex", sdram_words(groups_of(entries, 9)))
    assert run("trace_content", dump, []) == 0
    assert "records left in another slot order" in capsys.readouterr().out


def test_records_in_the_received_order_pass(tmp_path, capsys):
    entries, slots = swapped_outputs("trace_content", 6)
    dump = write_dump(tmp_path / "dump.hex", sdram_words(groups_of(entries, 10)))
    received = [slots[1], slots[0]] + slots[2:]
    records = records_file(tmp_path / "records.hex", "trace_content", 6, received)
    assert run("trace_content", dump, ["--records", records]) == 0


def test_records_against_another_received_order_fail(tmp_path, capsys):
    entries, slots = swapped_outputs("trace_content", 6)
    dump = write_dump(tmp_path / "dump.hex", sdram_words(groups_of(entries, 11)))
    records = records_file(tmp_path / "records.hex", "trace_content", 6, slots)
    assert run("trace_content", dump, ["--records", records]) == 1
    assert "CSI2_OUT entry 0: expected" in capsys.readouterr().out


def test_changed_record_fails_in_any_order(tmp_path, capsys):
    entries, _ = swapped_outputs("trace_content", 5)
    index = next(i for i, e in enumerate(entries) if e.stream == 5)
    lanes = entries[index].lanes.copy()
    lanes[0] ^= 1
    entries[index] = Entry(5, entries[index].slot, entries[index].count, lanes)
    dump = write_dump(tmp_path / "dump.hex", sdram_words(groups_of(entries, 12)))
    assert run("trace_content", dump, []) == 1
    assert "CSI1_OUT: record of slot" in capsys.readouterr().out


def test_unparsable_records_file_fails(tmp_path, capsys):
    dump = write_dump(tmp_path / "dump.hex", sdram_words(groups_of(entries_of("trace_content"), 13)))
    path = tmp_path / "records.hex"
    path.write_text("2 00 1 10 zz\n")
    assert run("trace_content", dump, ["--records", str(path)]) == 1
    assert "cannot parse" in capsys.readouterr().out
