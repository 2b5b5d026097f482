# ============================================================================
# scrambling.py : PUSCH Gold sequence, scrambler and descrambler
# ============================================================================

import numpy as np

from .mux import PH_X, PH_Y

NC = 1600
C_INIT_BITS = 31
STEP = 28              # the x1 and x2 recursions look back at least 28 bits

_basis = None          # row 0 is x1, row 1 + b is x2 for c_init = 1 << b


def _build_basis(length):
    rows = np.zeros((1 + C_INIT_BITS, length), dtype=np.uint8)
    rows[0, 0] = 1
    for bit in range(C_INIT_BITS):
        rows[1 + bit, bit] = 1

    x1, x2 = rows[0], rows[1:]
    for start in range(31, length, STEP):
        stop = min(start + STEP, length)
        x1[start:stop] = x1[start - 28:stop - 28] ^ x1[start - 31:stop - 31]
        x2[:, start:stop] = (x2[:, start - 28:stop - 28] ^ x2[:, start - 29:stop - 29]
                             ^ x2[:, start - 30:stop - 30] ^ x2[:, start - 31:stop - 31])
    return np.packbits(rows[:, NC:], axis=1), length - NC


def gold_sequence(c_init, length):
    """c(0) to c(length - 1) of TS 38.211 clause 5.2.1."""
    global _basis
    if not 0 <= c_init < (1 << C_INIT_BITS):
        raise ValueError(f"c_init {c_init:#x} is wider than 31 bits")
    if _basis is None or _basis[1] < length:
        size = max(length, 1 << 16, 0 if _basis is None else 2 * _basis[1])
        _basis = _build_basis(NC + size)
    packed = _basis[0]

    words = -(-length // 8)
    sequence = packed[0, :words].copy()
    for bit in range(C_INIT_BITS):
        if (c_init >> bit) & 1:
            sequence ^= packed[1 + bit, :words]
    return np.unpackbits(sequence)[:length]


def pusch_c_init(rnti, n_id):
    """c_init of TS 38.211 clause 6.3.1.1."""
    return (rnti << 15) + n_id


# ----------------------------------------------------------------------------
# Bit scrambler of the transmitter
# ----------------------------------------------------------------------------
def scramble(bits, ph, c):
    """Scrambled codeword: x placeholders send 1, y repeat the bit before."""
    out = (bits ^ c).astype(np.uint8)
    out[ph == PH_X] = 1
    y_positions = np.flatnonzero(ph == PH_Y)
    if len(y_positions) and (y_positions[0] == 0 or np.any(ph[y_positions - 1] != 0)):
        raise ValueError("y placeholder without a coded bit before it")
    out[y_positions] = out[y_positions - 1]
    return out


# ----------------------------------------------------------------------------
# LLR descrambler of the receiver
# ----------------------------------------------------------------------------
def descramble(llr, ph, c):
    """Flip each LLR by c(i), or by c(i-1) at a y placeholder."""
    flip = c.astype(bool)
    y_positions = np.flatnonzero(ph == PH_Y)
    if len(y_positions) and y_positions[0] == 0:
        raise ValueError("y placeholder at codeword index 0")
    flip[y_positions] = c[y_positions - 1].astype(bool)

    # The negation of -128 saturates to +127, as the RTL does.
    value = llr.astype(np.int16)
    value = np.where(flip, -value, value)
    return np.minimum(value, 127).astype(np.int8)
