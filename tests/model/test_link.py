# ============================================================================
# test_link.py : link beats, control words and credit messages
# ============================================================================

import numpy as np
import pytest

from ucimodel.link import (EGRESS_LANES, INGRESS_LANES, STATE_ALIGNING, STATE_UP, Beat,
                           LinkEncoder, LinkError, control_word, crc8, crc16_ccitt,
                           credit_message, decode, deserialize, first_up_consumed,
                           parse_credit, serialize, uart_bits, uart_bytes)
from ucimodel.records import REC_ACK, REC_DATA, REC_HEADER, Record


def _ingress_slots(rng):
    slots = []
    for slot in range(5):
        sizes = rng.choice([0, 12, 22, 24, 96, 144], size=int(rng.integers(1, 8)))
        if not np.any(sizes):
            sizes[0] = 24
        slots.append((slot, [rng.integers(-128, 128, s).astype(np.int8) for s in sizes]))
    return slots


def _ingress_beats(slots):
    encoder = LinkEncoder(INGRESS_LANES)
    encoder.training(20)
    encoder.idle(3)
    for slot, symbols in slots:
        encoder.slot(slot, symbols)
        encoder.idle(1)
    return encoder.beats


def test_ingress_round_trip_through_serial_lanes():
    rng = np.random.default_rng(4)
    slots = _ingress_slots(rng)
    beats = deserialize(serialize(_ingress_beats(slots), INGRESS_LANES))
    decoded = decode(beats, INGRESS_LANES)
    assert len(decoded) == len(slots)
    for (slot, symbols), (got_slot, got_symbols) in zip(slots, decoded):
        assert got_slot == slot
        expected = [s for s in symbols if len(s)]
        assert len(got_symbols) == len(expected)
        for want, got in zip(expected, got_symbols):
            assert np.array_equal(want, got)


def test_egress_records_without_padding():
    # Lengths that are not multiples of 11 or 16
    records = [Record(REC_HEADER, 3, np.arange(16, dtype=np.int8)),
               Record(REC_DATA, 3, np.full(1021, -5, dtype=np.int8)),
               Record(REC_ACK, 3, np.array([127, -128, 0], dtype=np.int8))]
    encoder = LinkEncoder(EGRESS_LANES, toggle=1)
    for record in records:
        encoder.record(record)
    beats = encoder.beats
    assert len(beats) == 3 + 2 + 93 + 1
    decoded = decode(beats, EGRESS_LANES)
    for record, (slot, kind, values) in zip(records, decoded):
        assert (slot, kind) == (record.slot, record.type)
        assert np.array_equal(values, record.values)
    assert beats[-1].field("offset") == 2 and beats[-1].payload[3:] == [0] * 8


def test_crc_check_values():
    assert crc16_ccitt(b"123456789") == 0x29B1
    assert crc8(b"123456789") == 0xF4


def test_control_word_layout():
    word = control_word(INGRESS_LANES, 0xC5, 0x12, 0x0ABCDE, 14)
    assert word[:8] == [0xC5, 0x12, 0xDE, 0xBC, 0x0A, 14, 0, 0]
    assert word[8] | word[9] << 8 == crc16_ccitt(bytes(word[:8]))


def _corrupt(beats, number, header=None, lane=None):
    beats = [Beat(b.header, list(b.payload)) for b in beats]
    if header is not None:
        beats[number].header ^= header
    if lane is not None:
        beats[number].payload[lane] ^= 0x01
    return beats


def test_decoder_refuses_bad_beats():
    rng = np.random.default_rng(5)
    beats = _ingress_beats(_ingress_slots(rng))
    control = next(i for i, b in enumerate(beats) if b.field("kind") == 2)
    payload = control + 1
    assert decode(beats, INGRESS_LANES)
    cases = {
        "control CRC": _corrupt(beats, control, lane=3),
        "parity": _corrupt(beats, payload, header=1 << 5),
        "toggle": _corrupt(beats, payload, header=0b1000000001),
        "length": _corrupt(beats, control, lane=2),
    }
    for name, bad in cases.items():
        if name == "length":
            word = bad[control].payload
            crc = crc16_ccitt(bytes(word[:8]))
            word[8], word[9] = crc & 0xFF, crc >> 8
        with pytest.raises(LinkError):
            decode(bad, INGRESS_LANES)


def test_credit_messages():
    message = credit_message(STATE_UP, 0x123456)
    assert list(message[:5]) == [0xA5, 2, 0x56, 0x34, 0x12]
    assert parse_credit(message) == (STATE_UP, 0x123456)
    assert parse_credit(uart_bytes([1, 1, 1] + uart_bits(message) + [1, 1])) == (STATE_UP, 0x123456)
    bad = bytearray(message)
    bad[3] ^= 0x10
    with pytest.raises(LinkError):
        parse_credit(bad)
    with pytest.raises(LinkError):
        parse_credit(credit_message(3, 0))

    # At link-up with Q beats queued, SENT = 0 and CONSUMED = -Q give Q beats less credit
    consumed = first_up_consumed(40)
    assert parse_credit(credit_message(STATE_ALIGNING, consumed))[1] == (1 << 24) - 40
    assert (0 - consumed) % (1 << 24) == 40
