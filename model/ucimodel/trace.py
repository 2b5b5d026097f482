# ============================================================================
# trace.py : trace capture streams and SDRAM groups
# ============================================================================

from dataclasses import dataclass, field
from typing import Dict, List

import numpy as np

from .config import FIELD_NAMES
from .mux import DEST_ACK, DEST_CSI1, DEST_CSI2, DEST_DATA, DEST_OF_FIELD
from .records import REC_ACK, REC_CSI1, REC_CSI2

# ----------------------------------------------------------------------------
# Streams, tags and layouts
# ----------------------------------------------------------------------------
STREAM_POS = 0
STREAM_ACK_IN = 1
STREAM_CSI1_IN = 2
STREAM_CSI2_IN = 3
STREAM_ACK_OUT = 4
STREAM_CSI1_OUT = 5
STREAM_CSI2_OUT = 6
STREAM_MARK = 7

STREAMS = 8
STREAM_NAMES = ("POS", "ACK_IN", "CSI1_IN", "CSI2_IN", "ACK_OUT", "CSI1_OUT", "CSI2_OUT",
                "MARK")
IN_STREAM = {"ack": STREAM_ACK_IN, "csi1": STREAM_CSI1_IN, "csi2": STREAM_CSI2_IN}
OUT_STREAM = {REC_ACK: STREAM_ACK_OUT, REC_CSI1: STREAM_CSI1_OUT, REC_CSI2: STREAM_CSI2_OUT}

LANES = 16
POS_CLOSE = 512
QUOTA_DIVISOR = 10
MARK_QUOTA = 0

PAGE_WORDS = 512
RING_WORDS = 1 << 24
TAG_PRESENT = 1 << 15

REG_TRACE_CTRL = 0x054


@dataclass
class Entry:
    stream: int
    slot: int
    count: int
    lanes: np.ndarray          # 16 bytes, lanes at and above count 0

    @property
    def value(self):
        return int.from_bytes(bytes(np.asarray(self.lanes, dtype=np.uint8)), "little")

    @property
    def tag(self):
        return TAG_PRESENT | self.stream << 12 | (self.count - 1) << 8 | self.slot


def value_entry(stream, slot, value, count=LANES):
    lanes = np.frombuffer(value.to_bytes(LANES, "little"), dtype=np.uint8).copy()
    return Entry(stream, slot & 0xFF, count, lanes)


def slot_quota(cfg):
    return cfg.total_llrs // QUOTA_DIVISOR


# ----------------------------------------------------------------------------
# Position records
# ----------------------------------------------------------------------------
def position_value(slot, first, last, counts, final, aborted):
    data, ack, csi1, csi2, reserved = counts
    return (slot & 0xFF | first << 8 | last << 12 | data << 16 | ack << 36 | csi1 << 56
            | csi2 << 76 | reserved << 96 | int(final) << 116 | int(aborted) << 117)


def position_fields(value):
    """Position record back from its 128-bit value, for tests and notes."""
    return dict(slot=value & 0xFF, first=(value >> 8) & 0xF, last=(value >> 12) & 0xF,
                data=(value >> 16) & 0xFFFFF, ack=(value >> 36) & 0xFFFFF,
                csi1=(value >> 56) & 0xFFFFF, csi2=(value >> 76) & 0xFFFFF,
                reserved=(value >> 96) & 0xFFFFF, final=(value >> 116) & 1,
                aborted=(value >> 117) & 1, spare=value >> 118)


def _word_symbols(cfg, spans):
    ends = np.cumsum([cfg.re_count[s] * cfg.llrs_per_re for s in range(cfg.symbols)])
    first = np.array([span[0] for span in spans], dtype=np.int64)
    last = np.array([span[1] for span in spans], dtype=np.int64)
    symbol = np.searchsorted(ends, first, side="right")
    return symbol, last == ends[np.minimum(symbol, len(ends) - 1)]


def position_records(cfg, rx, spans, aborted):
    """Position records of the engine words in spans, closed at symbol ends
    from 512 lanes on and at the end or abort of the slot."""
    tags = rx.tags
    symbols, symbol_end = _word_symbols(cfg, spans)
    end = spans[-1][1] if spans else 0
    word = np.repeat(np.arange(len(spans)), [stop - start for start, stop in spans])
    dest = tags["dest"][:end]
    per_word = np.stack([np.bincount(word, weights=dest == d, minlength=len(spans))
                         for d in (DEST_DATA, DEST_ACK, DEST_CSI1, DEST_CSI2)]
                        + [np.bincount(word, weights=tags["punct"][:end],
                                       minlength=len(spans))], axis=1).astype(np.int64)

    values = []
    counts = np.zeros(5, dtype=np.int64)
    first = None
    for number in range(len(spans)):
        counts += per_word[number]
        if first is None:
            first = int(symbols[number])
        final = number == len(spans) - 1 and not aborted
        if final or (symbol_end[number] and counts[:4].sum() >= POS_CLOSE):
            values.append(position_value(cfg.slot, first, int(symbols[number]),
                                         [int(c) for c in counts], final, False))
            counts[:] = 0
            first = None

    # An abort closes the open record, empty when no word came since the last close
    if aborted:
        if first is None:
            values.append(position_value(cfg.slot, 0, 0, [0] * 5, True, True))
        else:
            values.append(position_value(cfg.slot, first, int(symbols[len(spans) - 1]),
                                         [int(c) for c in counts], True, True))
    return values


# ----------------------------------------------------------------------------
# Field input streams and the quota
# ----------------------------------------------------------------------------
def field_inputs(rx, spans):
    """Per field, the tap stream of the engine words in spans and its LLRs
    per word. CSI part 2 takes a zero at every lane that HARQ-ACK punctures."""
    tags = rx.tags
    end = spans[-1][1] if spans else 0
    sizes = [stop - start for start, stop in spans]
    word = np.repeat(np.arange(len(spans)), sizes)
    dest = tags["dest"][:end]
    punct = tags["punct"][:end] & (tags["punct_dest"][:end] == DEST_CSI2)
    values = rx.descrambled[:end]

    streams, per_word = {}, {}
    for name in FIELD_NAMES:
        member = dest == DEST_OF_FIELD[name]
        if name == "csi2":
            member = member | punct
        streams[name] = np.where(dest == DEST_OF_FIELD[name], values, 0)[member].astype(np.int8)
        per_word[name] = np.bincount(word[member], minlength=len(spans))
    return streams, per_word


def quota_cut(per_word, quota):
    """LLRs kept per field when the slot's field input is counted word by
    word, ACK, CSI1 and CSI2 within a word, and cut after the quota."""
    matrix = np.stack([per_word[name] for name in FIELD_NAMES], axis=1).reshape(-1)
    before = np.cumsum(matrix) - matrix
    kept = np.clip(quota - before, 0, matrix).reshape(-1, len(FIELD_NAMES))
    return {name: int(kept[:, number].sum()) for number, name in enumerate(FIELD_NAMES)}


def pack_entries(stream, slot, values):
    raw = np.asarray(values, dtype=np.int8).view(np.uint8)
    entries = []
    for start in range(0, len(raw), LANES):
        chunk = raw[start:start + LANES]
        lanes = np.zeros(LANES, dtype=np.uint8)
        lanes[:len(chunk)] = chunk
        entries.append(Entry(stream, slot & 0xFF, len(chunk), lanes))
    return entries


def mark_entry(slot, stream, lost, cause=MARK_QUOTA):
    return value_entry(STREAM_MARK, slot, lost | stream << 32 | cause << 35 | (slot & 0xFF) << 40)


# ----------------------------------------------------------------------------
# Trace of one slot and of a case
# ----------------------------------------------------------------------------
@dataclass
class SlotTrace:
    slot: int
    entries: List[Entry] = field(default_factory=list)
    dropped: List[int] = field(default_factory=lambda: [0] * STREAMS)
    quota: int = 0
    inputs: Dict[str, int] = field(default_factory=dict)
    kept: Dict[str, int] = field(default_factory=dict)

    def note(self):
        parts = [f"{name} {self.kept[name]}/{self.inputs[name]}" for name in FIELD_NAMES
                 if self.inputs.get(name)]
        return (f"slot {self.slot:02x} trace: quota {self.quota}, field input kept/passed "
                + (", ".join(parts) if parts else "none")
                + f", position records {sum(1 for e in self.entries if e.stream == STREAM_POS)}")


def slot_trace(cfg, rx, spans, aborted=False, records=()):
    """Trace entries of one slot whose engine passed the words in spans.
    records are the slot's field records on the record output."""
    trace = SlotTrace(cfg.slot, quota=slot_quota(cfg))
    trace.entries += [value_entry(STREAM_POS, cfg.slot, value)
                      for value in position_records(cfg, rx, spans, aborted)]

    streams, per_word = field_inputs(rx, spans)
    trace.kept = quota_cut(per_word, trace.quota)
    for name in FIELD_NAMES:
        trace.inputs[name] = len(streams[name])
        trace.entries += pack_entries(IN_STREAM[name], cfg.slot,
                                      streams[name][:trace.kept[name]])
    for name in FIELD_NAMES:
        lost = trace.inputs[name] - trace.kept[name]
        if lost:
            trace.dropped[IN_STREAM[name]] = lost
            trace.entries.append(mark_entry(cfg.slot, IN_STREAM[name], lost))

    trace.entries += output_entries(records)
    return trace


def start_abort_trace(slot):
    """A slot refused at its start: one empty, last, aborted position record."""
    trace = SlotTrace(slot & 0xFF)
    trace.entries.append(value_entry(STREAM_POS, slot,
                                     position_value(slot, 0, 0, [0] * 5, True, True)))
    return trace


def output_entries(records):
    entries = []
    for record in records:
        if record.type in OUT_STREAM:
            for count, _, lanes in record.words():
                entries.append(Entry(OUT_STREAM[record.type], record.slot, count, lanes))
    return entries


def case_streams(slot_traces):
    """Entries of each stream in stream order, and the drops of each stream."""
    streams = [[] for _ in range(STREAMS)]
    dropped = [0] * STREAMS
    for trace in slot_traces:
        for entry in trace.entries:
            streams[entry.stream].append(entry)
        dropped = [a + b for a, b in zip(dropped, trace.dropped)]
    return streams, dropped


# ----------------------------------------------------------------------------
# SDRAM layout of the writer
# ----------------------------------------------------------------------------
def entry_words(entry):
    value = entry.value
    return [(value >> (32 * k)) & 0xFFFFFFFF for k in range(4)]


def sdram_words(groups, start=0):
    """Ring words of a list of groups, each (entry A,) or (entry A, entry B),
    written from word address start. Returns (address, word) pairs."""
    words = []
    address = start
    for group in groups:
        size = 1 + 4 * len(group)
        room = PAGE_WORDS - address % PAGE_WORDS
        if size > room:
            words += [((address + k) % RING_WORDS, 0) for k in range(room)]
            address += room
        header = group[0].tag | (group[1].tag << 16 if len(group) > 1 else 0)
        body = [header] + sum((entry_words(entry) for entry in group), [])
        words += [((address + k) % RING_WORDS, word) for k, word in enumerate(body)]
        address += size
    return words
