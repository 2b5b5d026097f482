# ============================================================================
# polar.py : polar and small-block rate-matching primitives
# ============================================================================

import math

import numpy as np

from .config import MODE_PUNCT, MODE_REPEAT, MODE_SHORTEN

# TS 38.212 Table 5.4.1.1-1
SUBBLOCK_PATTERN = (0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
                    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31)

N_MIN_LOG2 = 5
N_MAX_LOG2 = 10        # uplink
MAX_E_BLOCK = 8192


# ----------------------------------------------------------------------------
# Segmentation and code length
# ----------------------------------------------------------------------------
def crc_length(payload_bits):
    """CRC length L of a polar-coded UCI payload."""
    if payload_bits < 12:
        return 0
    return 6 if payload_bits <= 19 else 11


def segmented(payload_bits, e_total):
    """True when the payload is split into two code blocks."""
    return payload_bits >= 1013 or (payload_bits >= 360 and e_total >= 1088)


def mother_code_log2(k, e):
    """n of TS 38.212 clause 5.3.1 for an uplink code block."""
    ceil_log2_e = math.ceil(math.log2(e))
    if e <= (9 / 8) * 2 ** (ceil_log2_e - 1) and k / e < 9 / 16:
        n1 = ceil_log2_e - 1
    else:
        n1 = ceil_log2_e
    n2 = math.ceil(math.log2(8 * k))
    return max(min(n1, n2, N_MAX_LOG2), N_MIN_LOG2)


def selection_mode(k, e, n):
    if e >= n:
        return MODE_REPEAT
    if 16 * k <= 7 * e:
        return MODE_PUNCT
    return MODE_SHORTEN


# ----------------------------------------------------------------------------
# Interleavers
# ----------------------------------------------------------------------------
def subblock_indices(n, pattern=SUBBLOCK_PATTERN):
    """J(n): the interleaver output y_n is d_J(n)."""
    size = n // 32
    position = np.arange(n)
    return np.asarray(pattern)[position // size] * size + position % size


def triangle_size(e):
    t = int(math.isqrt(2 * e))
    while t * (t + 1) // 2 < e:
        t += 1
    while t > 0 and (t - 1) * t // 2 >= e:
        t -= 1
    return t


def triangular_order(e):
    """Coded-bit interleaver with I_BIL = 1: output f_k is input e_order[k]."""
    t = triangle_size(e)
    column, row = np.meshgrid(np.arange(t), np.arange(t), indexing="ij")
    keep = row + column <= t - 1
    row, column = row[keep], column[keep]
    written = row * t - row * (row - 1) // 2 + column
    return written[written < e]
