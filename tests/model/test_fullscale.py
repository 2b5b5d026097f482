# ============================================================================
# test_fullscale.py : small-block folds at full scale
# ============================================================================

import numpy as np

from helpers import slot_config
from ucimodel.config import ACK_RESERVED, CODE_ONE, CODE_RM, CODE_TWO, FieldConfig
from ucimodel.rx import SMALL_ACC_BITS, fold_small, receive, wrap
from ucimodel.tx import transmit

FULL_SYMBOL = 3276            # 273 PRBs


def test_one_bit_on_three_full_symbols():
    # 3 symbols x 3276 REs x 4 layers x QPSK = 78,624 LLRs, all into c0
    values = np.full(78624, 127)
    accumulators, out = fold_small(CODE_ONE, 2, values)
    assert accumulators[0] == 9985248
    assert out[0] == 127
    accumulators, out = fold_small(CODE_ONE, 2, np.full(78624, -128))
    assert accumulators[0] == -10063872
    assert out[0] == -128


def test_largest_one_bit_fold_fits_27_bits():
    # 13 symbols without DMRS x 3276 REs x 8 LLRs per RE, all folding into c0
    count = 13 * FULL_SYMBOL * 8
    for value, total in ((127, 43610112 * 127 // 128), (-128, -43610112)):
        accumulators, out = fold_small(CODE_ONE, 2, np.full(count, value))
        assert accumulators[0] == total
        assert out[0] == (127 if value > 0 else -128)
    assert wrap(43610112, 24) != 43610112
    assert wrap(-43610112, SMALL_ACC_BITS) == -43610112


def test_two_bit_and_reed_muller_above_half_buffer():
    # 2-bit on 16QAM, E = 17,280: each of c0, c1, c2 takes 2 of every 12 LLRs
    accumulators, out = fold_small(CODE_TWO, 4, np.full(17280, 127))
    assert list(accumulators) == [2880 * 127] * 3 and list(out) == [127] * 3
    accumulators, out = fold_small(CODE_TWO, 4, np.full(17280, -128))
    assert list(out) == [-128] * 3

    # Reed-Muller, E = 20,640: 645 folds per position pass 16 bits
    accumulators, out = fold_small(CODE_RM, 2, np.full(20640, 127))
    assert accumulators[0] == 645 * 127 > 32767
    assert list(out) == [127] * 32
    accumulators, out = fold_small(CODE_RM, 2, np.full(20640, -128))
    assert list(out) == [-128] * 32


def _three_symbol_slot():
    # DMRS alone in symbol 0, then 3 full symbols that the reserved REs fill
    return slot_config(
        qm=2, layers=4, symbols=4, re_count=[0] + [FULL_SYMBOL] * 3, dmrs=[True],
        ack_start=[1, 0], csi_start=[1, 0], ack_mode=ACK_RESERVED,
        g_rvd=[78624, 0], g_ack=[78624, 0], ack=FieldConfig(code=CODE_ONE),
        c_init=0x1234567)


def test_one_bit_slot_end_to_end():
    cfg = _three_symbol_slot()
    rng = np.random.default_rng(1)

    tx = transmit(cfg, rng, amplitude=127, bits="zeros")
    rx = receive(cfg, tx.llr)
    assert rx.accumulators["ack"][0] == 9985248
    assert rx.outputs["ack"][0] == 127
    assert np.all(rx.data == 0) and len(rx.data) == 78624

    # Coded bit 1 at full scale: -128 where c(i) = 0, -127 after a saturated negation
    tx = transmit(cfg, rng, amplitude=128, bits="ones")
    rx = receive(cfg, tx.llr)
    assert rx.accumulators["ack"][0] == tx.sums["ack"][0]
    assert -10063872 <= rx.accumulators["ack"][0] <= -9985248
    assert rx.outputs["ack"][0] == -128
