# ============================================================================
# test_csi2_punct_fold.py : two-bit CSI part 2 under reserved-RE HARQ-ACK
# ============================================================================

import numpy as np
import pytest

from ucimodel.config import ACK_RESERVED
from ucimodel.mux import PH_X
from ucimodel.rx import receive
from ucimodel.slotgen import random_slot
from ucimodel.tx import re_map, transmit

X = -1

# ----------------------------------------------------------------------------
# Reference pieces written from the standard
# ----------------------------------------------------------------------------
# Coded bits of a two-bit payload per modulation order, TS 38.212 clause
# 5.3.3.2, with X for the x placeholder.
TWO_BIT_PATTERN = {
    1: [0, 1, 2],
    2: [0, 1, 2, 0, 1, 2],
    4: [0, 1, X, X, 2, 0, X, X, 1, 2, X, X],
    6: [0, 1, X, X, X, X, 2, 0, X, X, X, X, 1, 2, X, X, X, X],
    8: [0, 1, X, X, X, X, X, X, 2, 0, X, X, X, X, X, X, 1, 2, X, X, X, X, X, X],
}


def gold(c_init, length):
    """c(n) of TS 38.211 clause 5.2.1."""
    nc = 1600
    x1 = np.zeros(nc + length + 31, dtype=np.uint8)
    x2 = np.zeros(nc + length + 31, dtype=np.uint8)
    x1[0] = 1
    for bit in range(31):
        x2[bit] = (c_init >> bit) & 1
    for n in range(nc + length):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return x1[nc:nc + length] ^ x2[nc:nc + length]


def csi2_positions(cfg):
    """Codeword position of every CSI part 2 index and whether HARQ-ACK
    punctured it, from the RE map of clause 6.2.7."""
    owner, _ = re_map(cfg)
    length = cfg.field_length("csi2")
    position = np.full(length, -1)
    punctured = np.zeros(length, dtype=bool)
    first = 0
    for symbol in range(cfg.symbols):
        for entry in owner[symbol]:
            lanes = np.arange(cfg.llrs_per_re)
            if entry[0] == "csi2":
                position[entry[1] + lanes] = first + lanes
            elif entry[2] == "csi2":
                position[entry[3] + lanes] = first + lanes
                punctured[entry[3] + lanes] = True
            first += cfg.llrs_per_re
    assert (position >= 0).all()
    return position, punctured


def two_bit_fold(cfg, llr, keep_index=True):
    """c0, c1, c2 folded over the CSI part 2 index. With keep_index False the
    punctured positions are left out of the index instead of read as zero."""
    position, punctured = csi2_positions(cfg)
    c = gold(cfg.c_init, cfg.total_llrs)
    values = np.asarray(llr, dtype=np.int64)[position]
    values = np.where(c[position] == 1, np.minimum(-values, 127), values)
    values[punctured] = 0
    if not keep_index:
        values = values[~punctured]
    pattern = TWO_BIT_PATTERN[cfg.qm]
    sums = [0, 0, 0]
    for index, value in enumerate(values):
        bit = pattern[index % len(pattern)]
        if bit != X:
            sums[bit] += int(value)
    return [max(-128, min(127, value)) for value in sums]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def draw_cases():
    rng = np.random.default_rng(2112)
    cases = []
    for qm in (4, 6):
        for layers in (1, 2):
            for ack_bits in (1, 2):
                found = 0
                while found < 2:
                    cfg = random_slot(rng, 0, None, 16, 0.6, qm=qm, layers=layers,
                                      ack_bits=ack_bits, ack_mode=ACK_RESERVED,
                                      csi1_bits=int(rng.integers(3, 40)), csi2_bits=2)
                    if csi2_positions(cfg)[1].any():
                        cases.append((cfg, transmit(cfg, rng)))
                        found += 1

    # Qm 4, CSI part 2 E = 712
    cfg = random_slot(rng, 0, None, 273, None, qm=4, layers=1, prb=12, symbols=14,
                      hopping=False, ack_bits=2, ack_mode=ACK_RESERVED, ack_res=40, rvd_res=60,
                      csi1_bits=6, csi1_res=60, csi2_bits=2, csi2_res=178)
    assert cfg.field_length("csi2") == 712 and csi2_positions(cfg)[1].any()
    cases.append((cfg, transmit(cfg, rng)))
    return cases


CASES = draw_cases()
NAMES = [f"qm{cfg.qm}-layers{cfg.layers}-E{cfg.field_length('csi2')}" for cfg, _ in CASES]


@pytest.mark.parametrize("cfg, tx", CASES, ids=NAMES)
def test_two_bit_csi2_folds_over_whole_index(cfg, tx):
    expected = two_bit_fold(cfg, tx.llr)
    assert list(receive(cfg, tx.llr).outputs["csi2"]) == expected


@pytest.mark.parametrize("cfg, tx", CASES, ids=NAMES)
def test_punctured_csi2_position_keeps_its_placeholder(cfg, tx):
    pattern = np.array(TWO_BIT_PATTERN[cfg.qm])
    length = cfg.field_length("csi2")
    expected = pattern[np.arange(length) % len(pattern)] == X
    assert np.array_equal(receive(cfg, tx.llr).stream_ph["csi2"] == PH_X, expected)


def test_cases_tell_the_shifted_fold_apart():
    # The set must hold slots on which leaving the punctured positions out of
    # the index gives another record, or the fold check above proves nothing.
    shifted = [two_bit_fold(cfg, tx.llr) != two_bit_fold(cfg, tx.llr, keep_index=False)
               for cfg, tx in CASES]
    assert sum(shifted) >= len(CASES) // 2
    assert shifted[-1]
