# ============================================================================
# rx.py : receive model as the RTL computes it
# ============================================================================

import numpy as np

from .config import (CODE_NONE, CODE_ONE, CODE_POLAR, CODE_RM, CODE_TWO,
                     FIELD_NAMES, MODE_PUNCT, MODE_REPEAT)
from .mux import (DEST_DATA, DEST_OF_FIELD, PH_NONE, PH_X, classify,
                  coded_bit_pattern)
from .polar import SUBBLOCK_PATTERN, subblock_indices, triangular_order
from .scrambling import descramble, gold_sequence

SMALL_ACC_BITS = 27
POLAR_ACC_BITS = 16
SHORTENED = 127


def wrap(value, bits):
    """Two's complement wrap of an accumulator of the given width."""
    half = 1 << (bits - 1)
    return ((np.asarray(value, dtype=np.int64) + half) % (2 * half)) - half


def saturate(value):
    return np.clip(value, -128, 127).astype(np.int8)


# ----------------------------------------------------------------------------
# Small-block fold
# ----------------------------------------------------------------------------
def fold_small(code, qm, values, ph=None, start=0):
    """Fold a one-bit, two-bit or Reed-Muller field into its N outputs.

    values are descrambled field LLRs from field index start on. Returns the
    raw accumulators (wrapped to 27 bits) and the saturated outputs."""
    values = np.asarray(values, dtype=np.int64)
    pattern = coded_bit_pattern(code, qm)
    slots = pattern[(start + np.arange(len(values))) % len(pattern)]
    if ph is not None:
        slots = np.where(np.asarray(ph) == PH_X, -1, slots)
    size = {CODE_ONE: 1, CODE_TWO: 3, CODE_RM: 32}[code]
    keep = slots >= 0
    sums = np.bincount(slots[keep], weights=values[keep], minlength=size)
    accumulators = wrap(np.round(sums).astype(np.int64), SMALL_ACC_BITS)
    return accumulators, saturate(accumulators)


# ----------------------------------------------------------------------------
# Polar de-rate matching
# ----------------------------------------------------------------------------
def fold_polar(field, values, pattern=SUBBLOCK_PATTERN):
    """Mother-code LLRs of every code block, block 0 first."""
    n, e_block = field.n, field.e_block
    jn = subblock_indices(n, pattern)
    order = triangular_order(e_block)
    out = np.zeros(field.blocks * n, dtype=np.int8)
    for block in range(field.blocks):
        f = np.asarray(values[block * e_block:(block + 1) * e_block], dtype=np.int64)
        e = np.empty(e_block, dtype=np.int64)
        e[order] = f

        # Fold into the interleaved mother code y
        y = np.zeros(n, dtype=np.int64)
        if field.mode == MODE_REPEAT:
            y = np.round(np.bincount(np.arange(e_block) % n, weights=e,
                                     minlength=n)).astype(np.int64)
        elif field.mode == MODE_PUNCT:
            y[n - e_block:] = e
        else:
            y[:e_block] = e
        y = saturate(wrap(y, POLAR_ACC_BITS))
        if field.mode not in (MODE_REPEAT, MODE_PUNCT):
            y[e_block:] = SHORTENED

        # Undo the sub-block interleaver with the loaded pattern
        d = np.empty(n, dtype=np.int8)
        d[jn] = y
        out[block * n:(block + 1) * n] = d
    return out


# ----------------------------------------------------------------------------
# Slot receiver
# ----------------------------------------------------------------------------
class RxSlot:
    pass


def receive(cfg, llr, pattern=SUBBLOCK_PATTERN, slot_map=None):
    """Engine tags, crossbar streams and field outputs of one slot."""
    slot_map = slot_map or classify(cfg)
    tags = slot_map.llr_tags()
    llr = np.asarray(llr, dtype=np.int8)
    if len(llr) != cfg.total_llrs:
        raise ValueError(f"slot has {cfg.total_llrs} LLRs, got {len(llr)}")

    c = gold_sequence(cfg.c_init, len(llr))
    descrambled = descramble(llr, tags["ph"], c)

    rx = RxSlot()
    rx.map = slot_map
    rx.tags = tags
    rx.descrambled = descrambled

    # Crossbar destinations, with zero LLRs at punctured positions
    lanes = tags["dest"] == DEST_DATA
    rx.data = np.zeros(slot_map.data_length, dtype=np.int8)
    rx.data[tags["index"][lanes]] = descrambled[lanes]
    punct = tags["punct"] & (tags["punct_dest"] == DEST_DATA)
    rx.data[tags["punct_index"][punct]] = 0

    rx.streams, rx.stream_ph, rx.outputs, rx.accumulators = {}, {}, {}, {}
    for name in FIELD_NAMES:
        field = cfg.field(name)
        length = cfg.field_length(name)
        if field.code == CODE_NONE:
            continue
        dest = DEST_OF_FIELD[name]
        lanes = tags["dest"] == dest
        values = np.zeros(length, dtype=np.int8)
        values[tags["index"][lanes]] = descrambled[lanes]
        ph = np.full(length, PH_NONE, dtype=np.uint8)
        ph[tags["index"][lanes]] = tags["ph"][lanes]
        punct = tags["punct"] & (tags["punct_dest"] == dest)
        values[tags["punct_index"][punct]] = 0
        ph[tags["punct_index"][punct]] = tags["punct_ph"][punct]
        rx.streams[name] = values
        rx.stream_ph[name] = ph

        if field.code == CODE_POLAR:
            rx.outputs[name] = fold_polar(field, values, pattern)
        else:
            rx.accumulators[name], rx.outputs[name] = fold_small(field.code, cfg.qm,
                                                                 values, ph)
    return rx
