# ============================================================================
# link.py : link characters, beats and credit messages
# ============================================================================

from dataclasses import dataclass
from typing import List

import numpy as np

INGRESS_LANES = 10
EGRESS_LANES = 11

KIND_IDLE = 0
KIND_PAYLOAD = 1
KIND_CONTROL = 2
KIND_TRAINING = 3

MARK_SLOT = 0xC5
MARK_RECORD = 0xC6
MARK_CREDIT = 0xA5

STATE_DOWN = 0
STATE_ALIGNING = 1
STATE_UP = 2

CONSUMED_MOD = 1 << 24


class LinkError(ValueError):
    pass


# ----------------------------------------------------------------------------
# CRCs
# ----------------------------------------------------------------------------
def crc16_ccitt(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) if crc & 0x80 else crc << 1
            crc &= 0xFF
    return crc


# ----------------------------------------------------------------------------
# Beat header
# ----------------------------------------------------------------------------
def _parity_bit(value):
    return 1 - (bin(value).count("1") & 1)


def make_header(lanes, toggle, kind, boundary=0, offset=0, slot_end=0):
    header = toggle | kind << 1 | boundary << 3 | offset << 4 | slot_end << 8
    if lanes == INGRESS_LANES:
        return header | _parity_bit(header) << 9
    return header | _parity_bit(header) << 10


@dataclass
class Beat:
    header: int
    payload: List[int]

    def field(self, name):
        shift, width = {"toggle": (0, 1), "kind": (1, 2), "boundary": (3, 1),
                        "offset": (4, 4), "slot_end": (8, 1)}[name]
        return (self.header >> shift) & ((1 << width) - 1)

    def characters(self):
        """9-bit character per lane: framing bit 8, payload byte 7:0."""
        return [((self.header >> lane) & 1) << 8 | byte
                for lane, byte in enumerate(self.payload)]

    @classmethod
    def from_characters(cls, characters):
        header = sum(((c >> 8) & 1) << lane for lane, c in enumerate(characters))
        return cls(header, [c & 0xFF for c in characters])


def control_word(lanes, mark, slot, length, detail):
    word = [mark, slot & 0xFF] + list(length.to_bytes(3, "little")) + [detail, 0, 0]
    word += list(crc16_ccitt(word).to_bytes(2, "little"))
    return word + [0] * (lanes - len(word))


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------
class LinkEncoder:
    def __init__(self, lanes=INGRESS_LANES, toggle=0):
        self.lanes = lanes
        self.toggle = toggle
        self.beats = []

    def _emit(self, kind, payload, boundary=0, offset=0, slot_end=0):
        header = make_header(self.lanes, self.toggle, kind, boundary, offset, slot_end)
        self.beats.append(Beat(header, list(payload)))
        self.toggle ^= 1

    def training(self, count, counter=0):
        for step in range(count):
            self._emit(KIND_TRAINING, [(counter + step) & 0xFF] * self.lanes)

    def idle(self, count=1):
        for _ in range(count):
            self._emit(KIND_IDLE, [0] * self.lanes)

    def _payload(self, units, end_flag):
        """Pack units back to back, one boundary per unit end, filler after the last."""
        stream = np.concatenate([np.asarray(u, dtype=np.int8).view(np.uint8) for u in units])
        ends = np.cumsum([len(u) for u in units]) - 1
        for start in range(0, len(stream), self.lanes):
            stop = start + self.lanes
            inside = ends[(ends >= start) & (ends < stop)]
            if len(inside) > 1:
                raise LinkError("two boundaries in one beat")
            payload = [int(b) for b in stream[start:stop]] + [0] * max(0, stop - len(stream))
            if len(inside):
                last = bool(inside[0] == ends[-1])
                self._emit(KIND_PAYLOAD, payload, 1, int(inside[0] - start),
                           int(last and end_flag))
            else:
                self._emit(KIND_PAYLOAD, payload)

    def slot(self, slot, symbols):
        """Ingress slot: control beat, then the LLRs of its non-empty symbols."""
        symbols = [s for s in symbols if len(s)]
        length = sum(len(s) for s in symbols)
        self._emit(KIND_CONTROL, control_word(self.lanes, MARK_SLOT, slot, length, len(symbols)))
        self._payload(symbols, end_flag=True)

    def record(self, record):
        """Egress record: control beat, then its LLRs or bytes."""
        values = np.asarray(record.values, dtype=np.int8)
        self._emit(KIND_CONTROL, control_word(self.lanes, MARK_RECORD, record.slot,
                                              len(values), record.type))
        self._payload([values], end_flag=False)


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------
def decode(beats, lanes=INGRESS_LANES):
    """Slots (ingress) or records (egress) from a beat list.

    Ingress gives (slot, [symbol LLRs]); egress gives (slot, type, LLRs)."""
    units, toggle, open_unit, counter = [], None, None, None
    for number, beat in enumerate(beats):
        where = f"beat {number}"
        if len(beat.payload) != lanes:
            raise LinkError(f"{where}: {len(beat.payload)} lanes")
        if bin(beat.header & ((1 << lanes) - 1)).count("1") % 2 != 1:
            raise LinkError(f"{where}: parity")
        if lanes == EGRESS_LANES and (beat.header >> 9) & 1:
            raise LinkError(f"{where}: header bit 9 set on the egress")
        if toggle is not None and beat.field("toggle") == toggle:
            raise LinkError(f"{where}: toggle did not invert")
        toggle = beat.field("toggle")
        kind = beat.field("kind")

        if kind == KIND_TRAINING:
            if open_unit is not None:
                raise LinkError(f"{where}: training inside a slot")
            if len(set(beat.payload)) != 1:
                raise LinkError(f"{where}: training lanes differ")
            if counter is not None and beat.payload[0] != (counter + 1) & 0xFF:
                raise LinkError(f"{where}: training counter skipped")
            counter = beat.payload[0]
            continue
        counter = None

        if kind == KIND_IDLE:
            if open_unit is not None:
                raise LinkError(f"{where}: idle inside a slot")
            continue

        if kind == KIND_CONTROL:
            if open_unit is not None:
                raise LinkError(f"{where}: control beat inside a slot")
            word = beat.payload
            if crc16_ccitt(word[:8]) != word[8] | word[9] << 8:
                raise LinkError(f"{where}: control word CRC")
            mark = MARK_SLOT if lanes == INGRESS_LANES else MARK_RECORD
            if word[0] != mark:
                raise LinkError(f"{where}: control mark {word[0]:#x}")
            length = word[2] | word[3] << 8 | word[4] << 16
            open_unit = {"slot": word[1], "length": length, "detail": word[5],
                         "parts": [], "current": []}
            continue

        if open_unit is None:
            raise LinkError(f"{where}: payload without a control beat")
        payload = beat.payload
        if beat.field("boundary"):
            offset = beat.field("offset")
            if offset >= lanes:
                raise LinkError(f"{where}: offset {offset}")
            open_unit["current"] += payload[:offset + 1]
            open_unit["parts"].append(open_unit["current"])
            open_unit["current"] = []
            ends_unit = beat.field("slot_end") if lanes == INGRESS_LANES else 1
            if ends_unit:
                units.append(_close(open_unit, lanes, where))
                open_unit = None
            else:
                open_unit["current"] = list(payload[offset + 1:])
        else:
            open_unit["current"] += payload
        if open_unit is not None and sum(map(len, open_unit["parts"])) \
                + len(open_unit["current"]) > open_unit["length"]:
            raise LinkError(f"{where}: slot longer than its control word")
    if open_unit is not None:
        raise LinkError("beats end inside a slot")
    return units


def _close(unit, lanes, where):
    parts = [np.array(p, dtype=np.uint8).view(np.int8) for p in unit["parts"]]
    length = sum(len(p) for p in parts)
    if length != unit["length"]:
        raise LinkError(f"{where}: {length} LLRs against {unit['length']} in the control word")
    if lanes == INGRESS_LANES:
        if len(parts) != unit["detail"]:
            raise LinkError(f"{where}: {len(parts)} symbols against {unit['detail']}")
        return unit["slot"], parts
    return unit["slot"], unit["detail"], parts[0]


# ----------------------------------------------------------------------------
# Serial lanes, most significant bit first
# ----------------------------------------------------------------------------
def serialize(beats, lanes):
    bits = np.zeros((lanes, 9 * len(beats)), dtype=np.uint8)
    for number, beat in enumerate(beats):
        for lane, character in enumerate(beat.characters()):
            bits[lane, 9 * number:9 * number + 9] = [(character >> (8 - b)) & 1 for b in range(9)]
    return bits


def deserialize(bits, offsets=None):
    lanes = bits.shape[0]
    offsets = offsets or [0] * lanes
    count = min((bits.shape[1] - o) // 9 for o in offsets)
    beats = []
    for number in range(count):
        characters = []
        for lane in range(lanes):
            start = offsets[lane] + 9 * number
            characters.append(int("".join(map(str, bits[lane, start:start + 9])), 2))
        beats.append(Beat.from_characters(characters))
    return beats


# ----------------------------------------------------------------------------
# Credit messages
# ----------------------------------------------------------------------------
def credit_message(state, consumed):
    body = [MARK_CREDIT, state & 3] + list((consumed % CONSUMED_MOD).to_bytes(3, "little"))
    return bytes(body + [crc8(body)])


def parse_credit(message):
    message = bytes(message)
    if len(message) != 6:
        raise LinkError(f"credit message of {len(message)} bytes")
    if crc8(message[:5]) != message[5]:
        raise LinkError("credit message CRC")
    if message[0] != MARK_CREDIT or message[1] & 0xFC or message[1] == 3:
        raise LinkError("credit message header")
    return message[1], int.from_bytes(message[2:5], "little")


def first_up_consumed(queued):
    """CONSUMED of the first UP message with queued beats still in the FIFO."""
    return (-queued) % CONSUMED_MOD


def uart_bits(message):
    bits = []
    for byte in bytes(message):
        bits += [0] + [(byte >> b) & 1 for b in range(8)] + [1]
    return bits


def uart_bytes(bits):
    out, position = [], 0
    while position < len(bits):
        if bits[position] == 1:
            position += 1
            continue
        frame = bits[position:position + 10]
        if len(frame) < 10 or frame[9] != 1:
            raise LinkError(f"credit line framing at bit {position}")
        out.append(sum(bit << b for b, bit in enumerate(frame[1:9])))
        position += 10
    return bytes(out)
