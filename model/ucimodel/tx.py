# ============================================================================
# tx.py : transmit reference for the round trip
# ============================================================================

import numpy as np

from .config import (ACK_NORMAL, ACK_RESERVED, CODE_NONE, CODE_ONE, CODE_POLAR,
                     CODE_RM, CODE_TWO, FIELD_NAMES, MODE_PUNCT, MODE_REPEAT)
from .mux import PH_X, PH_Y, coded_bit_pattern, placeholder_pattern
from .polar import subblock_indices, triangular_order
from .scrambling import gold_sequence, scramble

SHORTENED = 127


class TransmitError(ValueError):
    pass


# ----------------------------------------------------------------------------
# RE map, written out as the clause 6.2.7 steps with plain lists
# ----------------------------------------------------------------------------
def _place(cfg, targets, starts, available, put):
    llrs_per_re = cfg.llrs_per_re
    for hop in range(cfg.hops):
        count = 0
        symbol = starts[hop]
        while count < targets[hop]:
            if symbol >= cfg.symbols:
                raise TransmitError("field runs past the last symbol")
            candidates = available(symbol)
            if candidates:
                remaining = targets[hop] - count
                if remaining >= len(candidates) * llrs_per_re:
                    step, res = 1, len(candidates)
                else:
                    step = len(candidates) * llrs_per_re // remaining
                    res = -(-remaining // llrs_per_re)
                taken = [candidates[j * step] for j in range(res)]
                put(symbol, taken)
                count += res * llrs_per_re
            symbol += 1


def re_map(cfg):
    """Per symbol, a list over REs of (kind, first index, punctured kind, index)."""
    llrs_per_re = cfg.llrs_per_re
    ulsch = [list(range(cfg.re_count[l])) for l in range(cfg.symbols)]
    uci = [[] if cfg.dmrs[l] else list(range(cfg.re_count[l])) for l in range(cfg.symbols)]
    reserved = [[] for _ in range(cfg.symbols)]
    owner = [[None] * cfg.re_count[l] for l in range(cfg.symbols)]
    counts = {name: 0 for name in FIELD_NAMES + ("data",)}

    def assign(name, remove):
        def put(symbol, taken):
            for k in taken:
                owner[symbol][k] = [name, counts[name], None, None]
                counts[name] += llrs_per_re
            if remove:
                gone = set(taken)
                uci[symbol] = [k for k in uci[symbol] if k not in gone]
                ulsch[symbol] = [k for k in ulsch[symbol] if k not in gone]
        return put

    if cfg.ack_mode == ACK_RESERVED:
        _place(cfg, cfg.g_rvd, cfg.ack_start, lambda l: uci[l],
               lambda l, taken: reserved[l].extend(taken))
    if cfg.ack_mode == ACK_NORMAL:
        _place(cfg, cfg.g_ack, cfg.ack_start, lambda l: list(uci[l]), assign("ack", True))
    def without_reserved(symbol):
        skip = set(reserved[symbol])
        return [k for k in uci[symbol] if k not in skip]

    _place(cfg, cfg.g_csi1, cfg.csi_start, without_reserved, assign("csi1", True))
    _place(cfg, cfg.g_csi2, cfg.csi_start, lambda l: list(uci[l]), assign("csi2", True))
    for symbol in range(cfg.symbols):
        assign("data", False)(symbol, ulsch[symbol])

    if cfg.ack_mode == ACK_RESERVED:
        def put_ack(symbol, taken):
            for k in taken:
                under = owner[symbol][k]
                owner[symbol][k] = ["ack", counts["ack"], under[0], under[1]]
                counts["ack"] += llrs_per_re
        _place(cfg, cfg.g_ack, cfg.ack_start, lambda l: reserved[l], put_ack)
    return owner, counts


# ----------------------------------------------------------------------------
# Field encoders: coded bits, placeholders and mother-code position per bit
# ----------------------------------------------------------------------------
class FieldStream:
    def __init__(self, bits, ph, position, mother):
        self.bits = bits           # coded bit per field LLR (0 at x)
        self.ph = ph               # placeholder type per field LLR
        self.position = position   # output position it lands on, -1 if none
        self.mother = mother       # the C x N output bits (for shortened fill)


def encode_field(cfg, field, e_total, rng):
    if field.code in (CODE_ONE, CODE_TWO, CODE_RM):
        info = rng.integers(0, 2, field.n).astype(np.uint8)
        if field.code == CODE_TWO:
            info[2] = info[0] ^ info[1]
        accumulator = coded_bit_pattern(field.code, cfg.qm)
        ph = placeholder_pattern(field.code, cfg.qm) if field.code != CODE_RM \
            else np.zeros(32, dtype=np.uint8)
        period = len(accumulator)
        k = np.arange(e_total)
        position = accumulator[k % period]
        bits = np.where(position >= 0, info[np.maximum(position, 0)], 0).astype(np.uint8)
        return FieldStream(bits, ph[k % period], position, info)

    # Polar: random mother code per block, sub-block interleave, select, interleave
    blocks, e_block, n = field.blocks, field.e_block, field.n
    jn = subblock_indices(n)
    bits = rng.integers(0, 2, e_total).astype(np.uint8)
    position = np.full(e_total, -1)
    mother = np.zeros(blocks * n, dtype=np.uint8)
    for block in range(blocks):
        d = rng.integers(0, 2, n).astype(np.uint8)
        if field.mode == MODE_REPEAT:
            selected = np.arange(e_block) % n
        elif field.mode == MODE_PUNCT:
            selected = np.arange(e_block) + n - e_block
        else:
            selected = np.arange(e_block)
            d[jn[e_block:]] = 0
        mother[block * n:(block + 1) * n] = d
        y = d[jn]
        e = y[selected]
        order = triangular_order(e_block)
        span = slice(block * e_block, (block + 1) * e_block)
        bits[span] = e[order]
        position[span] = block * n + jn[selected[order]]
    return FieldStream(bits, np.zeros(e_total, dtype=np.uint8), position, mother)


# ----------------------------------------------------------------------------
# Slot transmitter
# ----------------------------------------------------------------------------
class TxSlot:
    pass


def _negate_saturated(value):
    return np.minimum(-value.astype(np.int64), 127)


def transmit(cfg, rng, amplitude=None, noise=0.0, bits=None, magnitude_max=127):
    """LLRs of one slot and the outputs that the receiver must return.

    amplitude None draws a magnitude from 0 to magnitude_max for every LLR.
    bits 'zeros' or 'ones' fixes every coded bit, for full-scale cases."""
    owner, counts = re_map(cfg)
    llrs_per_re = cfg.llrs_per_re
    total = cfg.total_llrs

    # Codeword layout from the RE map
    kind = np.empty(total, dtype=object)
    index = np.zeros(total, dtype=np.int64)
    under_kind = np.full(total, None, dtype=object)
    under_index = np.full(total, -1, dtype=np.int64)
    position = 0
    for symbol in range(cfg.symbols):
        for entry in owner[symbol]:
            span = slice(position, position + llrs_per_re)
            kind[span] = entry[0]
            index[span] = entry[1] + np.arange(llrs_per_re)
            if entry[2] is not None:
                under_kind[span] = entry[2]
                under_index[span] = entry[3] + np.arange(llrs_per_re)
            position += llrs_per_re

    streams = {}
    for name in FIELD_NAMES:
        field = cfg.field(name)
        e_total = cfg.field_length(name)
        if counts[name] != e_total:
            raise TransmitError(f"{name}: placed {counts[name]} of {e_total} LLRs")
        if field.code == CODE_NONE:
            if e_total:
                raise TransmitError(f"{name}: G without a code")
            continue
        streams[name] = encode_field(cfg, field, e_total, rng)
        if bits is not None:
            forced = 0 if bits == "zeros" else 1
            stream = streams[name]
            stream.bits[:] = np.where(stream.ph == PH_X, 0, forced)
            stream.mother[:] = forced
            if field.code == CODE_POLAR and field.mode not in (MODE_REPEAT, MODE_PUNCT):
                for block in range(field.blocks):
                    jn = subblock_indices(field.n)
                    stream.mother[block * field.n + jn[field.e_block:]] = 0
    data_bits = rng.integers(0, 2, counts["data"]).astype(np.uint8)
    if bits is not None:
        data_bits[:] = 0 if bits == "zeros" else 1

    # Codeword bits and placeholders
    coded = np.zeros(total, dtype=np.uint8)
    ph = np.zeros(total, dtype=np.uint8)
    is_data = kind == "data"
    coded[is_data] = data_bits[index[is_data]]
    for name, stream in streams.items():
        lanes = kind == name
        coded[lanes] = stream.bits[index[lanes]]
        ph[lanes] = stream.ph[index[lanes]]

    c = gold_sequence(cfg.c_init, total)
    sent = scramble(coded, ph, c)

    # The bit that each LLR carries: c0 at y, nothing at x
    meant = coded.copy()
    y_positions = np.flatnonzero(ph == PH_Y)
    meant[y_positions] = coded[y_positions - 1]

    # Channel LLRs
    if amplitude is None:
        magnitude = rng.integers(0, magnitude_max + 1, total)
    else:
        magnitude = np.full(total, amplitude)
    value = np.where(sent == 0, magnitude, -magnitude).astype(np.float64)
    if noise:
        value += rng.normal(0.0, noise, total)
    llr = np.clip(np.round(value), -128, 127).astype(np.int64)

    # What the receiver sees after descrambling, known here from sent and meant
    contribution = np.where(sent == meant, llr, _negate_saturated(llr))

    slot = TxSlot()
    slot.llr = llr.astype(np.int8)
    slot.data = np.zeros(counts["data"], dtype=np.int64)
    slot.data[index[is_data]] = contribution[is_data]
    slot.outputs = {}
    slot.mother = {}
    slot.sums = {}
    slot.ph = {name: stream.ph for name, stream in streams.items()}
    for name, stream in streams.items():
        field = cfg.field(name)
        e_values = np.zeros(len(stream.bits), dtype=np.int64)
        lanes = kind == name
        e_values[index[lanes]] = contribution[lanes]
        e_values[stream.ph == PH_X] = 0

        # LLRs that HARQ-ACK overwrote carry nothing for this field
        lost = (under_kind == name)
        e_values[under_index[lost]] = 0

        sums = np.zeros(field.blocks * field.n if field.code == CODE_POLAR else field.n,
                        dtype=np.int64)
        hit = stream.position >= 0
        np.add.at(sums, stream.position[hit], e_values[hit])
        slot.sums[name] = sums
        out = np.clip(sums, -128, 127)
        if field.code == CODE_POLAR and field.mode not in (MODE_REPEAT, MODE_PUNCT):
            for block in range(field.blocks):
                jn = subblock_indices(field.n)
                out[block * field.n + jn[field.e_block:]] = SHORTENED
        slot.outputs[name] = out.astype(np.int8)
        slot.mother[name] = stream.mother

    lost_data = under_kind == "data"
    slot.data[under_index[lost_data]] = 0
    slot.data = slot.data.astype(np.int8)
    slot.kind = kind
    return slot
