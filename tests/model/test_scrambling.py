# ============================================================================
# test_scrambling.py : Gold sequence and descrambler
# ============================================================================

import numpy as np

from ucimodel.mux import PH_NONE, PH_X, PH_Y
from ucimodel.scrambling import descramble, gold_sequence, pusch_c_init, scramble


def literal_gold(c_init, length):
    # TS 38.211 clause 5.2.1 bit by bit
    total = 1600 + length + 31
    x1 = [1] + [0] * (total - 1)
    x2 = [(c_init >> n) & 1 for n in range(31)] + [0] * (total - 31)
    for n in range(total - 31):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def test_gold_sequence_matches_the_recursion():
    for c_init in (0, 1, 0x7FFFFFFF, pusch_c_init(0x4601, 511), 0x2AAAAAAA):
        assert list(gold_sequence(c_init, 3000)) == literal_gold(c_init, 3000)


def test_descrambler_flips_and_saturates():
    llr = np.array([10, -128, -128, 5, 7], dtype=np.int8)
    c = np.array([1, 1, 0, 0, 1], dtype=np.uint8)
    ph = np.zeros(5, dtype=np.uint8)
    assert list(descramble(llr, ph, c)) == [-10, 127, -128, 5, -7]


def test_y_placeholder_takes_the_bit_before():
    # 1-bit on QPSK: [c0 y]. With c0 = 1, b~(0) = 1 ^ c(0) and y repeats it.
    c = np.array([0, 1, 1, 0], dtype=np.uint8)
    bits = np.array([1, 0, 1, 0], dtype=np.uint8)
    ph = np.array([PH_NONE, PH_Y, PH_NONE, PH_Y], dtype=np.uint8)
    sent = scramble(bits, ph, c)
    assert list(sent) == [1, 1, 0, 0]
    llr = np.where(sent == 0, 50, -50).astype(np.int8)
    assert list(descramble(llr, ph, c)) == [-50, -50, -50, -50]


def test_x_placeholder_sends_one():
    c = np.array([0, 0, 0, 1], dtype=np.uint8)
    ph = np.array([PH_NONE, PH_NONE, PH_X, PH_X], dtype=np.uint8)
    assert list(scramble(np.zeros(4, dtype=np.uint8), ph, c)) == [0, 0, 1, 1]
