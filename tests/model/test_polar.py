# ============================================================================
# test_polar.py : polar code length, selection and interleavers
# ============================================================================

import numpy as np

from ucimodel.config import CODE_POLAR, MODE_PUNCT, MODE_REPEAT, MODE_SHORTEN, FieldConfig
from ucimodel.polar import (SUBBLOCK_PATTERN, mother_code_log2, segmented, selection_mode,
                            subblock_indices, triangular_order)
from ucimodel.rx import fold_polar


def test_triangular_interleaver_by_hand():
    # E = 7, T = 4. Rows hold 0 1 2 3 / 4 5 6 / - - / -, read by columns.
    assert list(triangular_order(7)) == [0, 4, 1, 5, 2, 6, 3]
    # E = 6, T = 3: rows 0 1 2 / 3 4 / 5
    assert list(triangular_order(6)) == [0, 3, 5, 1, 4, 2]
    assert sorted(triangular_order(8192)) == list(range(8192))


def test_subblock_indices():
    assert list(subblock_indices(32)) == list(SUBBLOCK_PATTERN)
    # N = 64: blocks of two, block i taken from block P(i)
    assert list(subblock_indices(64)[6:10]) == [8, 9, 6, 7]


def test_code_length_and_mode():
    # K = 18, E = 36: 36 <= 9/8 x 32 and 18/36 < 9/16, so n1 = 5, N = 32, repetition
    assert mother_code_log2(18, 36) == 5 and selection_mode(18, 36, 32) == MODE_REPEAT
    # K = 18, E = 50: n1 = 6, n2 = ceil(log2 144) = 8, N = 64; 18/50 <= 7/16, puncturing
    assert mother_code_log2(18, 50) == 6 and selection_mode(18, 50, 64) == MODE_PUNCT
    # K = 31, E = 60: N = 64 and 31/60 > 7/16, shortening
    assert mother_code_log2(31, 60) == 6 and selection_mode(31, 60, 64) == MODE_SHORTEN
    # K = 18, E = 8192: n2 = 8 caps N at 256, 32 folds per position
    assert mother_code_log2(18, 8192) == 8
    assert segmented(360, 1088) and not segmented(359, 5000) and segmented(1013, 100)


def test_fold_polar_fill_values():
    # Puncturing: the first N - E positions of y stay 0. Shortening: the last get +127.
    field = FieldConfig(code=CODE_POLAR, log2_n=5, e_block=24, mode=MODE_PUNCT)
    out = fold_polar(field, np.full(24, 5))
    y = np.empty(32, dtype=np.int64)
    y[:] = out[subblock_indices(32)]
    assert list(y[:8]) == [0] * 8 and list(y[8:]) == [5] * 24
    field.mode = MODE_SHORTEN
    out = fold_polar(field, np.full(24, 5))
    y[:] = out[subblock_indices(32)]
    assert list(y[:24]) == [5] * 24 and list(y[24:]) == [127] * 8

    # Repetition at full scale: 256 folds of -128 fit 16 bits and saturate
    field = FieldConfig(code=CODE_POLAR, log2_n=5, e_block=8192, mode=MODE_REPEAT)
    assert list(fold_polar(field, np.full(8192, -128))) == [-128] * 32
