# ============================================================================
# test_trace.py : trace streams of the model and the trace cases
# ============================================================================

import os
import shlex

import numpy as np
import pytest

from conftest import ROOT
from gen_vectors import main as generate
from ucimodel.config import FIELD_NAMES
from ucimodel.mux import DEST_CSI2, DEST_DATA
from ucimodel.records import slot_records
from ucimodel.rx import receive
from ucimodel.slotgen import random_slot
from ucimodel.trace import (IN_STREAM, MARK_QUOTA, PAGE_WORDS, POS_CLOSE, STREAM_MARK,
                            STREAM_POS, TAG_PRESENT, Entry, position_fields, position_value,
                            quota_cut, sdram_words, slot_quota, slot_trace, start_abort_trace)
from ucimodel.tx import transmit
from ucimodel.vectors import (TraceEntry, VectorFormatError, input_words, read_trace,
                              read_trace_dropped, write_trace)

CASES = os.path.join(ROOT, "tests", "cases", "top")
TRACE_CASES = sorted(name for name in os.listdir(CASES) if name.startswith("trace_"))
LLR = "00112233445566778899aabbccddeeff"


def draw(seed, count, **choices):
    rng = np.random.default_rng(seed)
    for index in range(count):
        cfg = random_slot(rng, index, max_prb=24, **choices)
        tx = transmit(cfg, rng)
        yield cfg, receive(cfg, tx.llr), tx


def stream_values(entries, stream):
    chosen = [e for e in entries if e.stream == stream]
    return np.concatenate([e.lanes[:e.count] for e in chosen]).view(np.int8) if chosen \
        else np.zeros(0, dtype=np.int8)


def positions(trace):
    return [position_fields(e.value) for e in trace.entries if e.stream == STREAM_POS]


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def test_position_record_layout():
    value = position_value(0xA5, 3, 12, [0xFFFFF, 1, 2, 3, 4], True, True)
    assert value & 0xFF == 0xA5
    assert (value >> 8) & 0xF == 3 and (value >> 12) & 0xF == 12
    assert (value >> 16) & 0xFFFFF == 0xFFFFF
    assert [(value >> bit) & 0xFFFFF for bit in (36, 56, 76, 96)] == [1, 2, 3, 4]
    assert (value >> 116) & 3 == 3 and value >> 118 == 0


def test_tag_and_groups_keep_to_pages():
    entry = Entry(3, 0x42, 5, np.arange(16, dtype=np.uint8) * (np.arange(16) < 5))
    assert entry.tag == TAG_PRESENT | 3 << 12 | 4 << 8 | 0x42
    groups = [(entry, entry)] * 56 + [(entry,)] * 3
    words = sdram_words(groups, start=PAGE_WORDS - 20)
    address = PAGE_WORDS - 20
    for word_address, _ in words:
        assert word_address == address
        address += 1
    headers = [i for i, (a, w) in enumerate(words) if w >> 16 == entry.tag]
    for index in headers:
        offset = words[index][0] % PAGE_WORDS
        assert offset + 9 <= PAGE_WORDS
    # The first page keeps two pairs, then 2 words of filler
    assert [w for _, w in words[18:20]] == [0, 0]


# ----------------------------------------------------------------------------
# Quota order
# ----------------------------------------------------------------------------
def test_quota_counts_words_then_ack_csi1_csi2():
    per_word = {"ack": np.array([4, 4, 4]), "csi1": np.array([4, 0, 4]),
                "csi2": np.array([0, 8, 8])}
    assert quota_cut(per_word, 10) == {"ack": 6, "csi1": 4, "csi2": 0}
    assert quota_cut(per_word, 16) == {"ack": 8, "csi1": 4, "csi2": 4}
    assert quota_cut(per_word, 0) == {"ack": 0, "csi1": 0, "csi2": 0}
    assert quota_cut(per_word, 100) == {"ack": 12, "csi1": 8, "csi2": 16}


# ----------------------------------------------------------------------------
# Invariants of whole slots
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("share", [0.1, None])
def test_whole_slot_invariants(share):
    for cfg, rx, _ in draw(71 if share else 72, 100, uci_share=share):
        _, spans = input_words(cfg, np.zeros(cfg.total_llrs, dtype=np.int8))
        records = slot_records(cfg, rx)
        trace = slot_trace(cfg, rx, spans, records=records)
        uci = sum(cfg.field_length(name) for name in FIELD_NAMES)
        quota = slot_quota(cfg)
        assert quota == cfg.total_llrs // 10

        # Field inputs in field order, cut to a prefix after the quota
        for name in FIELD_NAMES:
            full = rx.streams.get(name, np.zeros(0, dtype=np.int8))
            assert trace.inputs[name] == cfg.field_length(name) == len(full)
            kept = stream_values(trace.entries, IN_STREAM[name])
            assert np.array_equal(kept, full[:len(kept)])
            assert trace.kept[name] == len(kept)
        cut = uci - sum(trace.kept.values())
        assert cut == max(0, uci - quota)
        if share is not None:
            assert cut == 0

        # One quota MARK per stream that lost LLRs, ACK first
        marks = [e.value for e in trace.entries if e.stream == STREAM_MARK]
        lost = [(v >> 32 & 7, v & 0xFFFFFFFF) for v in marks]
        assert lost == [(IN_STREAM[n], trace.inputs[n] - trace.kept[n]) for n in FIELD_NAMES
                        if trace.inputs[n] > trace.kept[n]]
        assert all((v >> 35) & 1 == MARK_QUOTA and (v >> 40) & 0xFF == cfg.slot for v in marks)
        assert sum(trace.dropped) == cut

        # Position records add up to the slot and close as the rule says
        records = positions(trace)
        tags = rx.tags
        lanes = [sum(r[k] for k in ("data", "ack", "csi1", "csi2")) for r in records]
        assert sum(lanes) == cfg.total_llrs
        assert sum(r["ack"] for r in records) == cfg.field_length("ack")
        assert sum(r["csi1"] for r in records) == cfg.field_length("csi1")
        assert sum(r["reserved"] for r in records) == int(tags["punct"].sum())
        punct_csi2 = int((tags["punct"] & (tags["punct_dest"] == DEST_CSI2)).sum())
        assert sum(r["csi2"] for r in records) + punct_csi2 == cfg.field_length("csi2")
        punct_data = int((tags["punct"] & (tags["punct_dest"] == DEST_DATA)).sum())
        assert sum(r["data"] for r in records) + punct_data == cfg.data_length
        assert all(n >= POS_CLOSE for n in lanes[:-1])
        assert [r["final"] for r in records] == [0] * (len(records) - 1) + [1]
        assert not any(r["aborted"] or r["spare"] for r in records)
        for before, after in zip(records, records[1:]):
            assert before["first"] <= before["last"] < after["first"]
        assert len(records) <= cfg.total_llrs // POS_CLOSE + 1


def test_aborted_slot_keeps_a_prefix():
    for cfg, rx, _ in draw(73, 40, uci_share=0.1):
        _, spans = input_words(cfg, np.zeros(cfg.total_llrs, dtype=np.int8))
        whole = slot_trace(cfg, rx, spans)
        passed = spans[:len(spans) // 2 + 1]
        trace = slot_trace(cfg, rx, passed, aborted=True)
        for name in FIELD_NAMES:
            values = stream_values(trace.entries, IN_STREAM[name])
            assert np.array_equal(values, stream_values(whole.entries,
                                                        IN_STREAM[name])[:len(values)])
        records = positions(trace)
        assert sum(r["data"] + r["ack"] + r["csi1"] + r["csi2"] for r in records) \
            == passed[-1][1]
        assert records[-1]["final"] == records[-1]["aborted"] == 1
        assert not any(r["final"] or r["aborted"] for r in records[:-1])
        assert not any(e.stream >= 4 and e.stream != STREAM_MARK for e in trace.entries)


def test_slot_refused_at_start():
    trace = start_abort_trace(0x1F)
    assert len(trace.entries) == 1
    fields = position_fields(trace.entries[0].value)
    assert fields["slot"] == 0x1F and fields["final"] == fields["aborted"] == 1
    assert not any(fields[k] for k in ("first", "last", "data", "ack", "csi1", "csi2",
                                       "reserved"))


def test_ack_on_reserved_res_puts_zeros_into_csi2():
    found = 0
    for cfg, rx, _ in draw(74, 200, ack_bits=1, ack_mode=1, uci_share=0.1):
        tags = rx.tags
        punct = tags["punct"] & (tags["punct_dest"] == DEST_CSI2)
        if not punct.any():
            continue
        _, spans = input_words(cfg, np.zeros(cfg.total_llrs, dtype=np.int8))
        trace = slot_trace(cfg, rx, spans)
        values = stream_values(trace.entries, IN_STREAM["csi2"])
        assert np.count_nonzero(values[tags["punct_index"][punct]]) == 0
        found += 1
        if found == 5:
            break
    assert found == 5


# ----------------------------------------------------------------------------
# trace.hex and the committed cases
# ----------------------------------------------------------------------------
def test_trace_file_round_trip_and_refusals(tmp_path):
    lanes = np.array([1, 2, 3] + [0] * 13, dtype=np.uint8)
    write_trace(tmp_path / "trace.hex", [[], [TraceEntry(1, 0x2A, 3, lanes)]], ["test"])
    assert (tmp_path / "trace.hex").read_text() == \
        "# test\n1 2a 03 00000000000000000000000000030201\n"
    entry = read_trace(tmp_path / "trace.hex")[0]
    assert (entry.stream, entry.slot, entry.count, list(entry.lanes)) == (1, 0x2A, 3, list(lanes))
    for line in (f"8 00 10 {LLR}", f"1 00 00 {LLR}", f"1 00 11 {LLR}", "1 00 01 " + "1" * 32,
                 f"1 000 10 {LLR}", f"1 00 10 {LLR[:-1]}", ""):
        (tmp_path / "bad.hex").write_text(line + "\n")
        with pytest.raises(VectorFormatError):
            read_trace(tmp_path / "bad.hex")
    (tmp_path / "dropped.hex").write_text("".join(f"{s} 00000000\n" for s in range(7)))
    with pytest.raises(VectorFormatError):
        read_trace_dropped(tmp_path / "dropped.hex")


@pytest.mark.parametrize("case", TRACE_CASES)
def test_trace_cases_are_current(tmp_path, case):
    folder = os.path.join(CASES, case)
    line = open(os.path.join(folder, "README")).read().strip()
    command = shlex.split(line.split(": ", 1)[1])
    assert command[:2] == ["python3", "model/gen_vectors.py"]
    arguments = command[2:]
    arguments[arguments.index("--out") + 1] = str(tmp_path / case)
    assert generate(arguments) == 0
    names = sorted(os.listdir(folder))
    assert names == ["README", "apb.hex", "llr_in.hex", "pe_out.hex", "records.hex",
                     "trace.hex", "trace_dropped.hex"]
    for name in names[1:]:
        fresh = open(tmp_path / case / name).read().splitlines()
        committed = open(os.path.join(folder, name)).read().splitlines()
        strip = lambda lines: [l for l in lines if not l.startswith("# generated")]
        assert strip(fresh) == strip(committed), name
    read_trace(os.path.join(folder, "trace.hex"))
    read_trace_dropped(os.path.join(folder, "trace_dropped.hex"))


def test_trace_cases_hold_what_they_are_for():
    content = read_trace(os.path.join(CASES, "trace_content", "trace.hex"))
    pos = [position_fields(int.from_bytes(bytes(e.lanes), "little"))
           for e in content if e.stream == STREAM_POS]
    assert sum(1 for r in pos if r["aborted"]) == 2
    assert any(r["aborted"] and r["data"] for r in pos)
    text = open(os.path.join(CASES, "trace_content", "trace.hex")).read()
    assert "ack code 1" in text and "csi2 code 4" in text and "LENGTH abort" in text

    dropped = read_trace_dropped(os.path.join(CASES, "trace_overflow", "trace_dropped.hex"))
    assert dropped[STREAM_POS] == 0 and sum(dropped) > 0
    overflow = read_trace(os.path.join(CASES, "trace_overflow", "trace.hex"))
    marks = [int.from_bytes(bytes(e.lanes), "little") for e in overflow
             if e.stream == STREAM_MARK]
    assert sum(m & 0xFFFFFFFF for m in marks) == sum(dropped)
    assert read_trace(os.path.join(CASES, "trace_overflow_off", "trace.hex")) == []
    for name in ("llr_in.hex", "records.hex"):
        assert open(os.path.join(CASES, "trace_overflow", name)).read().splitlines()[1:] == \
            open(os.path.join(CASES, "trace_overflow_off", name)).read().splitlines()[1:]


def test_drop_counts_run_on_across_batches(tmp_path):
    assert generate(["--seed", "5", "--slots", "18", "--max-prb", "2", "--out",
                     str(tmp_path)]) == 0
    first = read_trace_dropped(tmp_path / "batch00" / "trace_dropped.hex")
    second = read_trace_dropped(tmp_path / "batch01" / "trace_dropped.hex")
    marks = [int.from_bytes(bytes(e.lanes), "little")
             for e in read_trace(tmp_path / "batch01" / "trace.hex") if e.stream == STREAM_MARK]
    added = [0] * 8
    for mark in marks:
        added[(mark >> 32) & 7] += mark & 0xFFFFFFFF
    assert sum(first) > 0
    assert second == [a + b for a, b in zip(first, added)]
