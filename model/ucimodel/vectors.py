# ============================================================================
# vectors.py : test vector files, writers and strict readers
# ============================================================================

from dataclasses import dataclass

import numpy as np

from .records import ABORT_LINK

LANES = 16

FLAG_SOS = 1
FLAG_EOSYM = 2
FLAG_ABORT = 4

PE_SOS = 1
PE_EOS = 2
PE_ABORT = 4
PE_VALID = 8


class VectorFormatError(ValueError):
    pass


@dataclass
class ApbOp:
    op: str
    addr: int
    data: int
    mask: int = 0xFFFFFFFF


@dataclass
class LlrWord:
    flags: int
    slot: int
    count: int
    lanes: np.ndarray


@dataclass
class RecordWord:
    type: int
    slot: int
    last: int
    count: int
    lanes: np.ndarray


@dataclass
class TraceEntry:
    stream: int
    slot: int
    count: int
    lanes: np.ndarray


@dataclass
class EngineWord:
    flags: int
    count: int
    lanes: np.ndarray
    dest: int = 0
    punct: int = 0
    punct_dest: int = 0
    ph: int = 0
    punct_ph: int = 0
    cause: int = 0


def _lanes_hex(lanes):
    return bytes(np.asarray(lanes, dtype=np.uint8)[::-1]).hex()


def _hex_lanes(text):
    if len(text) != 2 * LANES:
        raise ValueError(f"LLR field of {len(text)} digits")
    return np.frombuffer(bytes.fromhex(text), dtype=np.uint8)[::-1].copy()


# ----------------------------------------------------------------------------
# Word builders
# ----------------------------------------------------------------------------
def input_words(cfg, llr, abort_after=None):
    """LLR input words of one slot: 16 lanes, one symbol per word."""
    raw = np.asarray(llr, dtype=np.int8).view(np.uint8)
    words, spans = [], []
    start = 0
    for symbol in range(cfg.symbols):
        stop = start + cfg.re_count[symbol] * cfg.llrs_per_re
        for first in range(start, stop, LANES):
            last = min(first + LANES, stop)
            lanes = np.zeros(LANES, dtype=np.uint8)
            lanes[:last - first] = raw[first:last]
            flags = FLAG_EOSYM if last == stop else 0
            words.append(LlrWord(flags, cfg.slot, last - first, lanes))
            spans.append((first, last))
        start = stop
    if words:
        words[0].flags |= FLAG_SOS
    if abort_after is not None:
        words = words[:abort_after + 1]
        spans = spans[:abort_after + 1]
        words[-1].flags |= FLAG_ABORT
    return words, spans


def _gather(values, spans):
    """(words, 16) matrix of values per lane, zero past each word's count."""
    first = np.array([span[0] for span in spans], dtype=np.int64)
    count = np.array([span[1] - span[0] for span in spans], dtype=np.int64)
    lane = np.arange(LANES)
    valid = lane[None, :] < count[:, None]
    index = np.where(valid, first[:, None] + lane[None, :], 0)
    return np.where(valid, np.asarray(values)[index], 0), count


def _pack(matrix, bits):
    shifts = (bits * np.arange(LANES)).astype(np.uint64)
    return (matrix.astype(np.uint64) << shifts[None, :]).sum(axis=1, dtype=np.uint64)


def engine_words(rx, spans, aborted=False, cause=ABORT_LINK):
    """Engine output words for the accepted input words of one slot."""
    tags = rx.tags
    words = []
    if spans:
        lanes, count = _gather(rx.descrambled.view(np.uint8), spans)
        punct, _ = _gather(tags["punct"], spans)
        dest = _pack(_gather(tags["dest"], spans)[0], 2)
        punct_dest = _pack(np.where(punct, _gather(tags["punct_dest"], spans)[0], 0), 2)
        ph = _pack(_gather(tags["ph"], spans)[0], 2)
        punct_ph = _pack(np.where(punct, _gather(tags["punct_ph"], spans)[0], 0), 2)
        punct = _pack(punct, 1)
        for number in range(len(spans)):
            words.append(EngineWord(
                flags=PE_VALID | (PE_SOS if number == 0 else 0), count=int(count[number]),
                lanes=lanes[number].astype(np.uint8), dest=int(dest[number]),
                punct=int(punct[number]), punct_dest=int(punct_dest[number]),
                ph=int(ph[number]), punct_ph=int(punct_ph[number])))
    if aborted:
        words.append(EngineWord(flags=PE_ABORT, count=0, lanes=np.zeros(LANES, np.uint8),
                                cause=cause))
    elif words:
        words[-1].flags |= PE_EOS
    return words


def start_abort_word(cause):
    """pe_sos and pe_abort together, for a slot refused at its start."""
    return EngineWord(flags=PE_SOS | PE_ABORT, count=0, lanes=np.zeros(LANES, np.uint8),
                      cause=cause)


def record_words(records):
    words = []
    for record in records:
        for count, last, lanes in record.words():
            words.append(RecordWord(record.type, record.slot, int(last), count, lanes))
    return words


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------
def _write(path, header, lines):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        for line in lines:
            handle.write(line + "\n")


def write_apb(path, ops, header=()):
    lines = []
    for op in ops:
        if op.op == "W":
            lines.append(f"W {op.addr:04x} {op.data:08x}")
        else:
            lines.append(f"R {op.addr:04x} {op.data:08x} {op.mask:08x}")
    _write(path, header, lines)


def write_llr_in(path, words, header=()):
    _write(path, header, (f"{w.flags:x} {w.slot:02x} {w.count:02x} {_lanes_hex(w.lanes)}"
                          for w in words))


def write_records(path, words, header=()):
    """Words may be interleaved with comment strings, written as they are."""
    _write(path, header, (w if isinstance(w, str) else
                          f"{w.type:x} {w.slot:02x} {w.last:x} {w.count:02x} "
                          f"{_lanes_hex(w.lanes)}" for w in words))


def write_pe_out(path, words, header=()):
    _write(path, header, (f"{w.flags:x} {w.count:02x} {_lanes_hex(w.lanes)} {w.dest:08x} "
                          f"{w.punct:04x} {w.punct_dest:08x} {w.ph:08x} {w.punct_ph:08x} "
                          f"{w.cause:02x}"
                          for w in words))


def write_trace(path, streams, header=()):
    """streams holds the entries of each stream in stream order."""
    _write(path, header, (f"{e.stream:x} {e.slot:02x} {e.count:02x} {_lanes_hex(e.lanes)}"
                          for entries in streams for e in entries))


def write_trace_dropped(path, dropped, header=()):
    _write(path, header, (f"{stream:x} {value:08x}" for stream, value in enumerate(dropped)))


# ----------------------------------------------------------------------------
# Readers, which refuse any line they cannot parse
# ----------------------------------------------------------------------------
def _number(text, limit, name):
    if not text or any(c not in "0123456789abcdefABCDEF" for c in text):
        raise ValueError(f"{name} '{text}' is not hexadecimal")
    value = int(text, 16)
    if value > limit:
        raise ValueError(f"{name} {value:#x} is above {limit:#x}")
    return value


def _read(path, fields, parse):
    items = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("#"):
                continue
            parts = text.split(" ")
            try:
                if len(parts) not in fields or text != text.strip():
                    raise ValueError(f"{len(parts)} fields")
                items.append(parse(parts))
            except ValueError as error:
                raise VectorFormatError(f"{path}:{number}: {error}: '{text}'") from None
    return items


def read_apb(path):
    def parse(parts):
        op = parts[0]
        if op == "W" and len(parts) == 3:
            return ApbOp("W", _number(parts[1], 0xFFFF, "addr"),
                         _number(parts[2], 0xFFFFFFFF, "data"))
        if op == "R" and len(parts) == 4:
            return ApbOp("R", _number(parts[1], 0xFFFF, "addr"),
                         _number(parts[2], 0xFFFFFFFF, "data"),
                         _number(parts[3], 0xFFFFFFFF, "mask"))
        raise ValueError(f"operation '{op}' with {len(parts) - 1} operands")
    return _read(path, (3, 4), parse)


def read_llr_in(path):
    def parse(parts):
        count = _number(parts[2], LANES, "count")
        if count == 0:
            raise ValueError("count 0")
        return LlrWord(_number(parts[0], 7, "flags"), _number(parts[1], 0xFF, "slot"),
                       count, _hex_lanes(parts[3]))
    return _read(path, (4,), parse)


def read_records(path):
    def parse(parts):
        count = _number(parts[3], LANES, "count")
        if count == 0:
            raise ValueError("count 0")
        return RecordWord(_number(parts[0], 6, "type"), _number(parts[1], 0xFF, "slot"),
                          _number(parts[2], 1, "last"), count, _hex_lanes(parts[4]))
    return _read(path, (5,), parse)


def read_pe_out(path):
    def parse(parts):
        if len(parts[3]) != 8 or len(parts[4]) != 4 or len(parts[5]) != 8 \
                or len(parts[6]) != 8 or len(parts[7]) != 8 or len(parts[8]) != 2:
            raise ValueError("bus field width")
        return EngineWord(_number(parts[0], 0xF, "flags"), _number(parts[1], LANES, "count"),
                          _hex_lanes(parts[2]), _number(parts[3], 0xFFFFFFFF, "dest"),
                          _number(parts[4], 0xFFFF, "punct"),
                          _number(parts[5], 0xFFFFFFFF, "punct_dest"),
                          _number(parts[6], 0xFFFFFFFF, "ph"),
                          _number(parts[7], 0xFFFFFFFF, "punct_ph"),
                          _number(parts[8], 0xFF, "cause"))
    return _read(path, (9,), parse)


def read_trace(path):
    def parse(parts):
        if len(parts[0]) != 1 or len(parts[1]) != 2 or len(parts[2]) != 2:
            raise ValueError("field width")
        count = _number(parts[2], LANES, "count")
        if count == 0:
            raise ValueError("count 0")
        lanes = _hex_lanes(parts[3])
        if lanes[count:].any():
            raise ValueError("lanes at and above the count are not 0")
        return TraceEntry(_number(parts[0], 7, "stream"), _number(parts[1], 0xFF, "slot"),
                          count, lanes)
    return _read(path, (4,), parse)


def read_trace_dropped(path):
    def parse(parts):
        if len(parts[0]) != 1 or len(parts[1]) != 8:
            raise ValueError("field width")
        return _number(parts[0], 7, "stream"), _number(parts[1], 0xFFFFFFFF, "dropped")
    items = _read(path, (2,), parse)
    if [stream for stream, _ in items] != list(range(8)):
        raise VectorFormatError(f"{path}: streams {[s for s, _ in items]}, want 0 to 7 in order")
    return [value for _, value in items]
